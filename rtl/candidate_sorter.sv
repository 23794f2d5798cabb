// Rank sorter of candidate keys
module candidate_sorter #(
  parameter int INPUTS = 8,
  parameter int OUTPUTS = 8,
  parameter int KEY_BITS = 11,
  parameter bit REGISTERED = 1'b0
) (
  input  logic                             clk,
  input  logic [INPUTS-1:0][KEY_BITS-1:0]  keys,
  output logic [OUTPUTS-1:0][KEY_BITS-1:0] sorted_keys
);

  // Count the ones of a word with a balanced adder tree
  function automatic logic [5:0] count_ones(input logic [31:0] bits);
    logic [15:0][1:0] level_one;
    logic [7:0][2:0]  level_two;
    logic [3:0][3:0]  level_three;
    logic [1:0][4:0]  level_four;
    for (int index = 0; index < 16; index++) begin
      level_one[index] = {1'b0, bits[2 * index]} + {1'b0, bits[2 * index + 1]};
    end
    for (int index = 0; index < 8; index++) begin
      level_two[index] = {1'b0, level_one[2 * index]} + {1'b0, level_one[2 * index + 1]};
    end
    for (int index = 0; index < 4; index++) begin
      level_three[index] = {1'b0, level_two[2 * index]} + {1'b0, level_two[2 * index + 1]};
    end
    for (int index = 0; index < 2; index++) begin
      level_four[index] = {1'b0, level_three[2 * index]} + {1'b0, level_three[2 * index + 1]};
    end
    return {1'b0, level_four[0]} + {1'b0, level_four[1]};
  endfunction

  logic [INPUTS-1:0][INPUTS-1:0]   ordered_next;
  logic [INPUTS-1:0][INPUTS-1:0]   ordered;
  logic [INPUTS-1:0][KEY_BITS-1:0] held_keys;
  logic [INPUTS-1:0][INPUTS-1:0]   precedes;
  logic [INPUTS-1:0][31:0]         predecessors;
  logic [INPUTS-1:0][5:0]          rank;

  // Compare every pair once, the lower index first on a tie
  always_comb begin
    ordered_next = '0;
    for (int first = 0; first < INPUTS; first++) begin
      for (int second = first + 1; second < INPUTS; second++) begin
        ordered_next[second][first] = keys[first] <= keys[second];
      end
    end
  end

  // Register the comparisons and keys in a two-stage sorter
  if (REGISTERED) begin : g_registered
    always_ff @(posedge clk) begin
      ordered <= ordered_next;
      held_keys <= keys;
    end
  end else begin : g_direct
    assign ordered = ordered_next;
    assign held_keys = keys;
  end

  // Mirror the comparisons
  always_comb begin
    precedes = '0;
    for (int first = 0; first < INPUTS; first++) begin
      for (int second = first + 1; second < INPUTS; second++) begin
        precedes[second][first] = ordered[second][first];
        precedes[first][second] = !ordered[second][first];
      end
    end
  end

  // Rank each key by its predecessors
  always_comb begin
    for (int index = 0; index < INPUTS; index++) begin
      predecessors[index] = 32'(precedes[index]);
      rank[index] = count_ones(predecessors[index]);
    end
  end

  // Place each key at its rank
  always_comb begin
    sorted_keys = '0;
    for (int position = 0; position < OUTPUTS; position++) begin
      for (int index = 0; index < INPUTS; index++) begin
        if (rank[index] == 6'(position)) begin
          sorted_keys[position] = sorted_keys[position] | held_keys[index];
        end
      end
    end
  end

endmodule
