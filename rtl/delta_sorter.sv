// Four best deltas of an edge vector
module delta_sorter
  import ldpc_pkg::*;
(
  input  logic                                         clk,
  input  logic [ENTRIES-1:0][CANDIDATE_BITS-1:0]        vector,
  input  logic [SYMBOL_BITS-1:0]                        coefficient,
  input  logic [4:0]                                    column,
  output logic [DELTAS_PER_EDGE-1:0][BASIS_ENTRY_BITS-1:0] deltas,
  output logic [SYMBOL_BITS-1:0]                        hard,
  output logic [SYMBOL_BITS-1:0]                        syndrome_term
);

  logic [DELTAS_PER_EDGE-1:0][CANDIDATE_BITS-1:0] keys;
  logic [DELTAS_PER_EDGE-1:0][CANDIDATE_BITS-1:0] sorted_keys;
  logic [4:0]                                     column_hold;
  logic [SYMBOL_BITS-1:0]                         hard_hold;
  logic [SYMBOL_BITS-1:0]                         syndrome_hold;

  // Scale the symbol differences to entry 0
  always_comb begin
    for (int index = 0; index < DELTAS_PER_EDGE; index++) begin
      keys[index] = {vector[index + 1][CANDIDATE_BITS-1:SYMBOL_BITS],
                     gf_multiply(coefficient, vector[index + 1][SYMBOL_BITS-1:0] ^ vector[0][SYMBOL_BITS-1:0])};
    end
  end

  // Sort by reliability, then delta, comparing in one cycle and placing in the next
  candidate_sorter #(
    .INPUTS     (DELTAS_PER_EDGE),
    .OUTPUTS    (DELTAS_PER_EDGE),
    .KEY_BITS   (CANDIDATE_BITS),
    .REGISTERED (1'b1)
  ) u_sorter (
    .clk         (clk),
    .keys        (keys),
    .sorted_keys (sorted_keys)
  );

  // Hold the edge fields beside the comparisons
  always_ff @(posedge clk) begin
    column_hold <= column;
    hard_hold <= vector[0][SYMBOL_BITS-1:0];
    syndrome_hold <= gf_multiply(coefficient, vector[0][SYMBOL_BITS-1:0]);
  end

  // Register list entries as reliability, edge and delta
  always_ff @(posedge clk) begin
    for (int index = 0; index < DELTAS_PER_EDGE; index++) begin
      deltas[index] <= {sorted_keys[index][CANDIDATE_BITS-1:SYMBOL_BITS], column_hold, sorted_keys[index][SYMBOL_BITS-1:0]};
    end
    hard <= hard_hold;
    syndrome_term <= syndrome_hold;
  end

endmodule
