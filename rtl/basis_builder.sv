// Greedy GF(2) basis of the sorted list
module basis_builder
  import ldpc_pkg::*;
#(
  parameter int ENTRIES_PER_STEP = 2
) (
  input  logic                                      clk,
  input  logic                                      rst,
  input  logic                                      start,
  input  logic [LIST_SIZE-1:0][BASIS_ENTRY_BITS-1:0] list,
  output logic                                      done,
  output logic [BASIS_SIZE-1:0][BASIS_ENTRY_BITS-1:0] basis
);

  localparam int STEPS = (LIST_SIZE + ENTRIES_PER_STEP - 1) / ENTRIES_PER_STEP;
  localparam logic [4:0] INVALID_EDGE = 5'd31;
  localparam logic [BASIS_ENTRY_BITS-1:0] EMPTY_ENTRY = '1;
  localparam int KEY_EDGE = SYMBOL_BITS;
  localparam int KEY_RELIABILITY = SYMBOL_BITS + 5;

  // The test matrix maps a delta to zero exactly when the taken entries span it
  typedef struct packed {
    logic [SYMBOL_BITS-1:0][SYMBOL_BITS-1:0]     matrix;
    logic [BASIS_SIZE-1:0][BASIS_ENTRY_BITS-1:0] slots;
    logic [2:0]                                  count;
  } progress_t;

  localparam progress_t INITIAL = '{
    matrix: '{6'b100000, 6'b010000, 6'b001000, 6'b000100, 6'b000010, 6'b000001},
    slots: {BASIS_SIZE{EMPTY_ENTRY}},
    count: 3'd0
  };

  logic [LIST_SIZE-1:0][BASIS_ENTRY_BITS-1:0] pending;
  progress_t                                  progress;
  progress_t                                  first_progress;
  progress_t                                  later_progress;
  progress_t                                  progress_next;
  logic [3:0]                                 step;
  logic                                       busy;

  // Test and take the entries of one step in list order
  function automatic progress_t take_entries(input progress_t current,
                                             input logic [ENTRIES_PER_STEP-1:0][BASIS_ENTRY_BITS-1:0] entries);
    progress_t                                     result;
    logic [ENTRIES_PER_STEP-1:0][SYMBOL_BITS-1:0] reduced;
    logic [SYMBOL_BITS-1:0]                        pivot;
    logic [SYMBOL_BITS-1:0]                        pivot_row;
    logic                                          higher;
    result = current;

    // Reduce every delta through the starting matrix
    for (int index = 0; index < ENTRIES_PER_STEP; index++) begin
      for (int row = 0; row < SYMBOL_BITS; row++) begin
        reduced[index][row] = ^(current.matrix[row] & entries[index][SYMBOL_BITS-1:0]);
      end
      if (entries[index][KEY_EDGE +: 5] == INVALID_EDGE) begin
        reduced[index] = '0;
      end
    end

    for (int index = 0; index < ENTRIES_PER_STEP; index++) begin

      // Find the highest bit of the remainder
      higher = 1'b0;
      for (int row = SYMBOL_BITS - 1; row >= 0; row--) begin
        pivot[row] = reduced[index][row] && !higher;
        higher = higher | reduced[index][row];
      end
      pivot_row = '0;
      for (int row = 0; row < SYMBOL_BITS; row++) begin
        if (pivot[row]) begin
          pivot_row = pivot_row | result.matrix[row];
        end
      end

      // Remove the new direction from the matrix and from the later remainders
      for (int row = 0; row < SYMBOL_BITS; row++) begin
        if (reduced[index][row]) begin
          result.matrix[row] = result.matrix[row] ^ pivot_row;
        end
      end
      for (int later = index + 1; later < ENTRIES_PER_STEP; later++) begin
        if ((reduced[later] & pivot) != '0) begin
          reduced[later] = reduced[later] ^ reduced[index];
        end
      end

      // Store a taken entry as edge, reliability and delta
      for (int slot = 0; slot < BASIS_SIZE; slot++) begin
        if (reduced[index] != '0 && result.count == 3'(slot)) begin
          result.slots[slot] = {entries[index][KEY_EDGE +: 5], entries[index][KEY_RELIABILITY +: 5],
                                entries[index][SYMBOL_BITS-1:0]};
        end
      end
      if (reduced[index] != '0) begin
        result.count = result.count + 3'd1;
      end
    end
    return result;
  endfunction

  // Take the first entries straight from the list, the others from the held copy
  always_comb begin
    first_progress = take_entries(INITIAL, list[ENTRIES_PER_STEP-1:0]);
    later_progress = take_entries(progress, pending[ENTRIES_PER_STEP-1:0]);
    progress_next = start ? first_progress : later_progress;
  end

  assign done = (STEPS == 1) ? start : busy && step == 4'(STEPS - 1);
  assign basis = progress_next.slots;

  // Step through the list
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      step <= '0;
    end else if (start) begin
      busy <= STEPS > 1;
      step <= 4'd1;
    end else if (busy) begin
      busy <= step != 4'(STEPS - 1);
      step <= step + 4'd1;
    end
  end

  // Hold the rest of the list and the partial basis
  always_ff @(posedge clk) begin
    for (int index = 0; index < LIST_SIZE; index++) begin
      if (start || busy) begin
        pending[index] <= EMPTY_ENTRY;
      end
      if (index + ENTRIES_PER_STEP < LIST_SIZE) begin
        if (start) begin
          pending[index] <= list[index + ENTRIES_PER_STEP];
        end else if (busy) begin
          pending[index] <= pending[index + ENTRIES_PER_STEP];
        end
      end
    end
    if (start || busy) begin
      progress <= progress_next;
    end
  end

endmodule
