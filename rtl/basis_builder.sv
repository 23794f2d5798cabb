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

  // Each waiting entry keeps its residue: its delta reduced by the entries taken so far, zero when they span it.
  // A taken residue clears its highest bit from every later residue, so the taken residues keep distinct pivots.
  typedef struct packed {
    logic [BASIS_ENTRY_BITS-1:0] entry;
    logic [SYMBOL_BITS-1:0]      residue;
  } waiting_t;

  typedef struct packed {
    logic [BASIS_SIZE-1:0][BASIS_ENTRY_BITS-1:0] slots;
    logic [2:0]                                  count;
  } progress_t;

  localparam waiting_t EMPTY_WAITING = '{entry: EMPTY_ENTRY, residue: '0};
  localparam progress_t INITIAL = '{slots: {BASIS_SIZE{EMPTY_ENTRY}}, count: 3'd0};

  waiting_t [LIST_SIZE-1:0]                   pending;
  waiting_t [LIST_SIZE-1:0]                   fresh;
  waiting_t [LIST_SIZE-1:0]                   reduced;
  progress_t                                  progress;
  progress_t                                  progress_next;
  logic [3:0]                                 step;
  logic                                       busy;

  // Load the list, an invalid entry with a zero residue
  always_comb begin
    for (int index = 0; index < LIST_SIZE; index++) begin
      fresh[index].entry = list[index];
      fresh[index].residue = list[index][SYMBOL_BITS-1:0];
      if (list[index][KEY_EDGE +: 5] == INVALID_EDGE) begin
        fresh[index].residue = '0;
      end
    end
  end

  // Test and take the entries of one step in list order
  always_comb begin
    logic [SYMBOL_BITS-1:0] pivot;
    logic                   higher;
    reduced = pending;
    progress_next = progress;
    for (int index = 0; index < ENTRIES_PER_STEP; index++) begin

      // Find the highest bit of the residue
      higher = 1'b0;
      for (int row = SYMBOL_BITS - 1; row >= 0; row--) begin
        pivot[row] = reduced[index].residue[row] && !higher;
        higher = higher | reduced[index].residue[row];
      end

      // Clear the pivot from the later residues
      for (int later = index + 1; later < LIST_SIZE; later++) begin
        if ((reduced[later].residue & pivot) != '0) begin
          reduced[later].residue = reduced[later].residue ^ reduced[index].residue;
        end
      end

      // Store a taken entry as edge, reliability and delta
      for (int slot = 0; slot < BASIS_SIZE; slot++) begin
        if (higher && progress_next.count == 3'(slot)) begin
          progress_next.slots[slot] = {reduced[index].entry[KEY_EDGE +: 5], reduced[index].entry[KEY_RELIABILITY +: 5],
                                       reduced[index].entry[SYMBOL_BITS-1:0]};
        end
      end
      if (higher) begin
        progress_next.count = progress_next.count + 3'd1;
      end
    end
  end

  assign done = busy && step == 4'(STEPS - 1);
  assign basis = progress_next.slots;

  // Step through the list in the cycles after the start
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      step <= '0;
    end else if (start) begin
      busy <= 1'b1;
      step <= '0;
    end else if (busy) begin
      busy <= step != 4'(STEPS - 1);
      step <= step + 4'd1;
    end
  end

  // Hold the rest of the list and the partial basis
  // Outside a build the registers run on freely, since the start reloads them all.
  always_ff @(posedge clk) begin
    for (int index = 0; index < LIST_SIZE; index++) begin
      if (start) begin
        pending[index] <= fresh[index];
      end else if (index + ENTRIES_PER_STEP < LIST_SIZE) begin
        pending[index] <= reduced[index + ENTRIES_PER_STEP];
      end else begin
        pending[index] <= EMPTY_WAITING;
      end
    end
    progress <= start ? INITIAL : progress_next;
  end

endmodule
