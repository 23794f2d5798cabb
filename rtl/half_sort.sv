// Half-symbol candidate sort
module half_sort (
  input  logic [11:0]     llr,
  output logic [7:0][4:0] sorted_cost,
  output logic [7:0][2:0] sorted_value
);

  // Count the bits of a pattern
  function automatic int bit_count(input int pattern);
    int count;
    count = 0;
    for (int b = 0; b < 3; b++) begin
      count = count + ((pattern >> b) & 1);
    end
    return count;
  endfunction

  // Test whether two patterns are ordered by inclusion
  function automatic bit nested(input int first, input int second);
    return (first & second) == first || (first & second) == second;
  endfunction

  logic [2:0]      hard;
  logic [2:0][3:0] magnitude;
  logic [7:0][4:0] cost;
  logic [7:0][2:0] value;
  logic [7:0][7:0] precedes;
  logic [7:0][2:0] rank;

  // Split each bit LLR into hard decision and magnitude
  always_comb begin
    for (int b = 0; b < 3; b++) begin
      hard[b] = llr[4*b+3];
      magnitude[b] = hard[b] ? 4'(-llr[4*b +: 4]) : llr[4*b +: 4];
    end
  end

  // Cost and value of each error pattern
  always_comb begin
    for (int pattern = 0; pattern < 8; pattern++) begin
      cost[pattern] = '0;
      for (int b = 0; b < 3; b++) begin
        if (pattern[b]) begin
          cost[pattern] = cost[pattern] + 5'(magnitude[b]);
        end
      end
      value[pattern] = hard ^ 3'(pattern);
    end
  end

  // Order patterns that are not nested by cost, then value
  // A subset always sorts first: any extra bit of equal cost has magnitude 0, so hard decision 0, and
  // flipping it raises the value.
  for (genvar first = 0; first < 8; first++) begin : g_first
    for (genvar second = 0; second < 8; second++) begin : g_second
      if (nested(first, second)) begin : g_nested
        assign precedes[first][second] = 1'b0;
      end else if (first < second) begin : g_compare
        assign precedes[first][second] = {cost[first], value[first]} < {cost[second], value[second]};
      end else begin : g_mirror
        assign precedes[first][second] = !precedes[second][first];
      end
    end
  end

  // Rank each pattern
  // A pattern with n bits set has 2^n - 1 subsets ahead of it.
  always_comb begin
    for (int pattern = 0; pattern < 8; pattern++) begin
      rank[pattern] = 3'((1 << bit_count(pattern)) - 1);
      for (int other = 0; other < 8; other++) begin
        rank[pattern] = rank[pattern] + 3'(precedes[other][pattern]);
      end
    end
  end

  // Place each pattern at its rank
  // The empty and the full pattern always take the first and the last slot.
  always_comb begin
    sorted_cost = '0;
    sorted_value = '0;
    sorted_cost[0] = cost[0];
    sorted_value[0] = value[0];
    sorted_cost[7] = cost[7];
    sorted_value[7] = value[7];
    for (int slot = 1; slot < 7; slot++) begin
      for (int pattern = 1; pattern < 7; pattern++) begin
        if (rank[pattern] == 3'(slot)) begin
          sorted_cost[slot] = sorted_cost[slot] | cost[pattern];
          sorted_value[slot] = sorted_value[slot] | value[pattern];
        end
      end
    end
  end

endmodule
