// New message merge into the posterior
module vector_merge
  import ldpc_pkg::*;
(
  input  logic                                  clk,
  input  logic [ENTRIES-1:0][CANDIDATE_BITS-1:0] vector,
  input  logic [ENTRIES-1:0][CANDIDATE_BITS:0]   message,
  input  logic [RELIABILITY_BITS-1:0]            message_default,
  output logic [ENTRIES-1:0][CANDIDATE_BITS-1:0] posterior
);

  localparam int CANDIDATES = 2 * ENTRIES;

  logic [CANDIDATES-1:0]                   sum_valid;
  logic [CANDIDATES-1:0][5:0]              sum;
  logic [CANDIDATES-1:0][SYMBOL_BITS-1:0]  sum_symbol;
  logic [CANDIDATES-1:0]                   sum_valid_next;
  logic [CANDIDATES-1:0][5:0]              sum_next;
  logic [CANDIDATES-1:0][SYMBOL_BITS-1:0]  sum_symbol_next;
  logic                                    added_valid;
  logic [5:0]                              added_minimum;
  logic                                    added_valid_next;
  logic [5:0]                              added_minimum_next;
  logic [ENTRIES:0][6:0]                   ordered;
  logic [ENTRIES:0]                        is_minimum;
  logic [5:0]                              minimum_next;
  logic [5:0]                              minimum;
  logic [CANDIDATES-1:0]                   held_valid;
  logic [CANDIDATES-1:0][5:0]              held_sum;
  logic [CANDIDATES-1:0][SYMBOL_BITS-1:0]  held_symbol;
  logic [CANDIDATES-1:0][5:0]              offset;
  logic [CANDIDATES-1:0][CANDIDATE_BITS:0] keys;
  logic [CANDIDATES-1:0][CANDIDATE_BITS:0] keys_next;
  logic [ENTRIES-1:0][CANDIDATE_BITS:0]    sorted_keys;
  logic [ENTRIES-1:0][ENTRIES-1:0]         match;
  logic [RELIABILITY_BITS-1:0]             vector_default;

  // Match vector symbols against message symbols
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      for (int slot = 0; slot < ENTRIES; slot++) begin
        match[entry][slot] = message[slot][CANDIDATE_BITS] && message[slot][SYMBOL_BITS-1:0] == vector[entry][SYMBOL_BITS-1:0];
      end
    end
  end

  // Add the message reliability to each vector entry, and the vector default to each message entry missing from it
  always_comb begin
    vector_default = vector[ENTRIES-1][CANDIDATE_BITS-1:SYMBOL_BITS];
    for (int entry = 0; entry < ENTRIES; entry++) begin
      logic [RELIABILITY_BITS-1:0] matched;
      matched = '0;
      for (int slot = 0; slot < ENTRIES; slot++) begin
        if (match[entry][slot]) begin
          matched = matched | message[slot][CANDIDATE_BITS-1:SYMBOL_BITS];
        end
      end
      if (match[entry] == '0) begin
        matched = message_default;
      end
      sum_valid_next[entry] = 1'b1;
      sum_next[entry] = {1'b0, vector[entry][CANDIDATE_BITS-1:SYMBOL_BITS]} + {1'b0, matched};
      sum_symbol_next[entry] = vector[entry][SYMBOL_BITS-1:0];
    end
    for (int slot = 0; slot < ENTRIES; slot++) begin
      logic present;
      present = 1'b0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        present = present | match[entry][slot];
      end
      sum_valid_next[ENTRIES + slot] = message[slot][CANDIDATE_BITS] && !present;
      sum_next[ENTRIES + slot] = {1'b0, vector_default} + {1'b0, message[slot][CANDIDATE_BITS-1:SYMBOL_BITS]};
      sum_symbol_next[ENTRIES + slot] = message[slot][SYMBOL_BITS-1:0];
    end
  end

  // Take the smallest added message entry from the first one, since message reliabilities never fall with the slot
  always_comb begin
    added_valid_next = 1'b0;
    added_minimum_next = '0;
    for (int slot = ENTRIES - 1; slot >= 0; slot--) begin
      if (sum_valid_next[ENTRIES + slot]) begin
        added_valid_next = 1'b1;
        added_minimum_next = sum_next[ENTRIES + slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    sum_valid <= sum_valid_next;
    sum <= sum_next;
    sum_symbol <= sum_symbol_next;
    added_valid <= added_valid_next;
    added_minimum <= added_minimum_next;
  end

  // Find the smallest sum among the vector entries and the smallest added entry
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      ordered[entry] = {1'b0, sum[entry]};
    end
    ordered[ENTRIES] = {!added_valid, added_minimum};
    is_minimum = '1;
    for (int first = 0; first <= ENTRIES; first++) begin
      for (int second = first + 1; second <= ENTRIES; second++) begin
        if (ordered[first] <= ordered[second]) begin
          is_minimum[second] = 1'b0;
        end else begin
          is_minimum[first] = 1'b0;
        end
      end
    end
    minimum_next = '0;
    for (int index = 0; index <= ENTRIES; index++) begin
      if (is_minimum[index]) begin
        minimum_next = minimum_next | ordered[index][5:0];
      end
    end
  end

  // Hold the sums beside the minimum
  always_ff @(posedge clk) begin
    minimum <= minimum_next;
    held_valid <= sum_valid;
    held_sum <= sum;
    held_symbol <= sum_symbol;
  end

  // Renormalize and saturate, invalid candidates last
  always_comb begin
    for (int index = 0; index < CANDIDATES; index++) begin
      offset[index] = held_sum[index] - minimum;
      if (offset[index] > 6'd31) begin
        keys_next[index] = {!held_valid[index], RELIABILITY_MAX, held_symbol[index]};
      end else begin
        keys_next[index] = {!held_valid[index], offset[index][4:0], held_symbol[index]};
      end
    end
  end

  always_ff @(posedge clk) begin
    keys <= keys_next;
  end

  // Keep the smallest by reliability, then symbol, comparing in one cycle and placing in the next
  candidate_sorter #(
    .INPUTS     (CANDIDATES),
    .OUTPUTS    (ENTRIES),
    .KEY_BITS   (CANDIDATE_BITS + 1),
    .REGISTERED (1'b1)
  ) u_sorter (
    .clk         (clk),
    .keys        (keys),
    .sorted_keys (sorted_keys)
  );

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      posterior[entry] <= sorted_keys[entry][CANDIDATE_BITS-1:0];
    end
  end

endmodule
