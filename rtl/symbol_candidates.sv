// Best candidates of one symbol
module symbol_candidates
  import ldpc_pkg::*;
(
  input  logic                   clk,
  input  logic [23:0]            llr,
  output logic [VECTOR_BITS-1:0] candidates
);

  // Candidate (row, column) pairs index the sorted high and low half lists. A pair can only be among the
  // best ENTRIES if (row + 1) * (column + 1) <= ENTRIES, because every pair at or above and left of it
  // sorts no later.
  function automatic bit in_set(input int row, input int column);
    return (row + 1) * (column + 1) <= ENTRIES;
  endfunction

  function automatic int count_candidates();
    int count;
    count = 0;
    for (int row = 0; row < 8; row++) begin
      for (int column = 0; column < 8; column++) begin
        if (in_set(row, column)) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  localparam int CANDIDATES = count_candidates();

  // Tabulate the pairs
  function automatic logic [CANDIDATES-1:0][2:0] build_rows(input bit column_select);
    logic [CANDIDATES-1:0][2:0] result;
    int count;
    result = '0;
    count = 0;
    for (int row = 0; row < 8; row++) begin
      for (int column = 0; column < 8; column++) begin
        if (in_set(row, column)) begin
          result[count] = column_select ? 3'(column) : 3'(row);
          count++;
        end
      end
    end
    return result;
  endfunction

  localparam logic [CANDIDATES-1:0][2:0] ROW = build_rows(1'b0);
  localparam logic [CANDIDATES-1:0][2:0] COLUMN = build_rows(1'b1);

  // Count the pairs at or above and left of a pair
  function automatic int dominated_size(input int row, input int column);
    return (row + 1) * (column + 1);
  endfunction

  // Tabulate which pairs always sort first
  function automatic logic [CANDIDATES-1:0][CANDIDATES-1:0] build_dominates();
    logic [CANDIDATES-1:0][CANDIDATES-1:0] result;
    for (int first = 0; first < CANDIDATES; first++) begin
      for (int second = 0; second < CANDIDATES; second++) begin
        result[first][second] = first != second && ROW[first] <= ROW[second] && COLUMN[first] <= COLUMN[second];
      end
    end
    return result;
  endfunction

  localparam logic [CANDIDATES-1:0][CANDIDATES-1:0] DOMINATES = build_dominates();

  // Tabulate which pairs need a comparator
  // Only pairs whose dominating sets together hold at most ENTRIES + 1 pairs are compared. That keeps
  // every rank among the best ENTRIES exact and pushes every other rank to ENTRIES or more.
  function automatic logic [CANDIDATES-1:0][CANDIDATES-1:0] build_compared();
    logic [CANDIDATES-1:0][CANDIDATES-1:0] result;
    int shared_row;
    int shared_column;
    int union_size;
    for (int first = 0; first < CANDIDATES; first++) begin
      for (int second = 0; second < CANDIDATES; second++) begin
        shared_row = ROW[first] < ROW[second] ? int'(ROW[first]) : int'(ROW[second]);
        shared_column = COLUMN[first] < COLUMN[second] ? int'(COLUMN[first]) : int'(COLUMN[second]);
        union_size = dominated_size(ROW[first], COLUMN[first]) + dominated_size(ROW[second], COLUMN[second])
            - dominated_size(shared_row, shared_column);
        result[first][second] = first != second && !DOMINATES[first][second] && !DOMINATES[second][first]
            && union_size <= ENTRIES + 1;
      end
    end
    return result;
  endfunction

  localparam logic [CANDIDATES-1:0][CANDIDATES-1:0] COMPARED = build_compared();

  // Tabulate the slot range of each pair
  function automatic logic [CANDIDATES-1:0][4:0] build_slots(input bit last_select);
    logic [CANDIDATES-1:0][4:0] result;
    int slot;
    for (int index = 0; index < CANDIDATES; index++) begin
      slot = dominated_size(ROW[index], COLUMN[index]) - 1;
      if (last_select) begin
        for (int other = 0; other < CANDIDATES; other++) begin
          slot = slot + int'(COMPARED[other][index]);
        end
      end
      result[index] = 5'(slot);
    end
    return result;
  endfunction

  localparam logic [CANDIDATES-1:0][4:0] FIRST_SLOT = build_slots(1'b0);
  localparam logic [CANDIDATES-1:0][4:0] LAST_SLOT = build_slots(1'b1);

  logic [7:0][4:0] high_cost;
  logic [7:0][2:0] high_value;
  logic [7:0][4:0] low_cost;
  logic [7:0][2:0] low_value;
  logic [7:0][4:0] high_cost_q;
  logic [7:0][2:0] high_value_q;
  logic [7:0][4:0] low_cost_q;
  logic [7:0][2:0] low_value_q;

  // Sort both halves
  half_sort u_high (
    .llr          (llr[23:12]),
    .sorted_cost  (high_cost),
    .sorted_value (high_value)
  );

  half_sort u_low (
    .llr          (llr[11:0]),
    .sorted_cost  (low_cost),
    .sorted_value (low_value)
  );

  always_ff @(posedge clk) begin
    high_cost_q <= high_cost;
    high_value_q <= high_value;
    low_cost_q <= low_cost;
    low_value_q <= low_value;
  end

  logic [CANDIDATES-1:0][4:0]            reliability;
  logic [CANDIDATES-1:0][5:0]            symbol;
  logic [7:0][7:0]                       high_lower;
  logic [CANDIDATES-1:0][CANDIDATES-1:0] ordered;
  logic [CANDIDATES-1:0][4:0]            reliability_q;
  logic [CANDIDATES-1:0][5:0]            symbol_q;
  logic [CANDIDATES-1:0][CANDIDATES-1:0] ordered_q;
  logic [CANDIDATES-1:0][CANDIDATES-1:0] precedes;
  logic [CANDIDATES-1:0][4:0]            rank;
  logic [VECTOR_BITS-1:0]                placed;

  // Combine the halves of each candidate
  // The cost saturates at 31. The best ENTRIES never reach it, because at least 42 symbols cost 24 or less.
  for (genvar index = 0; index < CANDIDATES; index++) begin : g_candidate
    logic [5:0] sum;

    assign sum = 6'(high_cost_q[ROW[index]]) + 6'(low_cost_q[COLUMN[index]]);
    assign reliability[index] = sum[5] ? RELIABILITY_MAX : sum[4:0];
    assign symbol[index] = {high_value_q[ROW[index]], low_value_q[COLUMN[index]]};
  end

  // Compare the high values of the rows
  for (genvar first = 0; first < 8; first++) begin : g_high_first
    for (genvar second = 0; second < 8; second++) begin : g_high_second
      assign high_lower[first][second] = high_value_q[first] < high_value_q[second];
    end
  end

  // Compare candidates by reliability, then symbol
  // Two compared candidates lie in different rows, so their high values decide a tie.
  for (genvar first = 0; first < CANDIDATES; first++) begin : g_first
    for (genvar second = 0; second < CANDIDATES; second++) begin : g_second
      if (first < second && COMPARED[first][second]) begin : g_compare
        assign ordered[first][second] = reliability[first] < reliability[second]
            || (reliability[first] == reliability[second] && high_lower[ROW[first]][ROW[second]]);
      end else begin : g_unused
        assign ordered[first][second] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    reliability_q <= reliability;
    symbol_q <= symbol;
    ordered_q <= ordered;
  end

  // Complete the order in both directions
  for (genvar first = 0; first < CANDIDATES; first++) begin : g_order_first
    for (genvar second = 0; second < CANDIDATES; second++) begin : g_order_second
      if (first < second && COMPARED[first][second]) begin : g_forward
        assign precedes[first][second] = ordered_q[first][second];
      end else if (first > second && COMPARED[first][second]) begin : g_mirror
        assign precedes[first][second] = !ordered_q[second][first];
      end else begin : g_fixed
        assign precedes[first][second] = 1'b0;
      end
    end
  end

  // Rank each candidate
  always_comb begin
    for (int index = 0; index < CANDIDATES; index++) begin
      rank[index] = FIRST_SLOT[index];
      for (int other = 0; other < CANDIDATES; other++) begin
        rank[index] = rank[index] + 5'(precedes[other][index]);
      end
    end
  end

  // Place the best candidates at their ranks
  always_comb begin
    placed = '0;
    for (int slot = 0; slot < ENTRIES; slot++) begin
      for (int index = 0; index < CANDIDATES; index++) begin
        if (FIRST_SLOT[index] <= 5'(slot) && LAST_SLOT[index] >= 5'(slot) && rank[index] == 5'(slot)) begin
          placed[CANDIDATE_BITS*slot +: CANDIDATE_BITS] = placed[CANDIDATE_BITS*slot +: CANDIDATE_BITS]
              | {reliability_q[index], symbol_q[index]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    candidates <= placed;
  end

endmodule
