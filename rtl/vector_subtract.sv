// Old message removal and renormalization
module vector_subtract
  import ldpc_pkg::*;
(
  input  logic                                  clk,
  input  logic [ENTRIES-1:0][CANDIDATE_BITS-1:0] posterior,
  input  logic [ENTRIES-1:0][CANDIDATE_BITS:0]   message,
  input  logic [RELIABILITY_BITS-1:0]            message_default,
  output logic [ENTRIES-1:0][CANDIDATE_BITS-1:0] vector
);

  logic [ENTRIES-1:0][5:0]                difference;
  logic [ENTRIES-1:0][SYMBOL_BITS-1:0]    difference_symbol;
  logic [ENTRIES-1:0][5:0]                difference_next;
  logic [ENTRIES-1:0][5:0]                biased;
  logic [ENTRIES-1:0]                     is_minimum;
  logic [5:0]                             minimum;
  logic [ENTRIES-1:0][6:0]                offset;
  logic [ENTRIES-1:0][CANDIDATE_BITS-1:0] keys;
  logic [ENTRIES-1:0][CANDIDATE_BITS-1:0] keys_next;
  logic [ENTRIES-1:0][ENTRIES-1:0]        below;
  logic [ENTRIES-1:0][ENTRIES-1:0]        below_next;
  logic [ENTRIES-1:0][ENTRIES-1:0]        same;
  logic [ENTRIES-1:0][ENTRIES-1:0]        same_next;
  logic [ENTRIES-1:0][ENTRIES-1:0]        symbol_order;
  logic [ENTRIES-1:0][ENTRIES-1:0]        symbol_order_next;
  logic [ENTRIES-1:0]                     full;
  logic [ENTRIES-1:0][ENTRIES-1:0]        precedes;
  logic [ENTRIES-1:0][3:0]                rank;
  logic [ENTRIES-1:0][CANDIDATE_BITS-1:0] sorted_keys;

  // Look up each symbol in the message and subtract its reliability
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      logic                        found;
      logic [RELIABILITY_BITS-1:0] matched;
      found = 1'b0;
      matched = '0;
      for (int slot = 0; slot < ENTRIES; slot++) begin
        if (message[slot][CANDIDATE_BITS] && message[slot][SYMBOL_BITS-1:0] == posterior[entry][SYMBOL_BITS-1:0]) begin
          found = 1'b1;
          matched = matched | message[slot][CANDIDATE_BITS-1:SYMBOL_BITS];
        end
      end
      if (!found) begin
        matched = message_default;
      end
      difference_next[entry] = {1'b0, posterior[entry][CANDIDATE_BITS-1:SYMBOL_BITS]} - {1'b0, matched};
    end
  end

  always_ff @(posedge clk) begin
    difference <= difference_next;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      difference_symbol[entry] <= posterior[entry][SYMBOL_BITS-1:0];
    end
  end

  // Find the smallest signed difference, the first one on a tie
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      biased[entry] = difference[entry] ^ 6'b100000;
    end
    is_minimum = '1;
    for (int first = 0; first < ENTRIES; first++) begin
      for (int second = first + 1; second < ENTRIES; second++) begin
        if (biased[first] <= biased[second]) begin
          is_minimum[second] = 1'b0;
        end else begin
          is_minimum[first] = 1'b0;
        end
      end
    end
    minimum = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (is_minimum[entry]) begin
        minimum = minimum | difference[entry];
      end
    end
  end

  // Renormalize and saturate
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      offset[entry] = {difference[entry][5], difference[entry]} - {minimum[5], minimum};
      if (offset[entry] > 7'd31) begin
        keys_next[entry] = {RELIABILITY_MAX, difference_symbol[entry]};
      end else begin
        keys_next[entry] = {offset[entry][4:0], difference_symbol[entry]};
      end
    end
  end

  // Compare the differences and symbols of every pair beside the minimum
  // The renormalized order follows the differences, except that all saturated entries tie on reliability.
  always_comb begin
    below_next = '0;
    same_next = '0;
    symbol_order_next = '0;
    for (int first = 0; first < ENTRIES; first++) begin
      for (int second = first + 1; second < ENTRIES; second++) begin
        below_next[second][first] = biased[first] < biased[second];
        same_next[second][first] = difference[first] == difference[second];
        symbol_order_next[second][first] = difference_symbol[first] <= difference_symbol[second];
      end
    end
  end

  always_ff @(posedge clk) begin
    keys <= keys_next;
    below <= below_next;
    same <= same_next;
    symbol_order <= symbol_order_next;
  end

  // Order every pair by reliability, then symbol, the lower index first on a tie
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      full[entry] = keys[entry][CANDIDATE_BITS-1:SYMBOL_BITS] == RELIABILITY_MAX;
    end
    precedes = '0;
    for (int first = 0; first < ENTRIES; first++) begin
      for (int second = first + 1; second < ENTRIES; second++) begin
        precedes[second][first] = (below[second][first] && !full[first])
                               || ((same[second][first] || (full[first] && full[second])) && symbol_order[second][first]);
        precedes[first][second] = !precedes[second][first];
      end
    end
  end

  // Rank each key by its predecessors
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      rank[entry] = '0;
      for (int other = 0; other < ENTRIES; other++) begin
        rank[entry] = rank[entry] + 4'(precedes[entry][other]);
      end
    end
  end

  // Place each key at its rank
  always_comb begin
    sorted_keys = '0;
    for (int position = 0; position < ENTRIES; position++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (rank[entry] == 4'(position)) begin
          sorted_keys[position] = sorted_keys[position] | keys[entry];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    vector <= sorted_keys;
  end

endmodule
