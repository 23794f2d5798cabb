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

  always_ff @(posedge clk) begin
    keys <= keys_next;
  end

  // Sort by reliability, then symbol
  candidate_sorter #(
    .INPUTS   (ENTRIES),
    .OUTPUTS  (ENTRIES),
    .KEY_BITS (CANDIDATE_BITS)
  ) u_sorter (
    .keys        (keys),
    .sorted_keys (sorted_keys)
  );

  always_ff @(posedge clk) begin
    vector <= sorted_keys;
  end

endmodule
