// Edge message from a check state
module message_generator
  import ldpc_pkg::*;
#(
  parameter int MIDDLE_STAGES = 1
) (
  input  logic                                  clk,
  input  logic [STATE_BITS-1:0]                 state,
  input  logic [4:0]                            column,
  input  logic                                  empty,
  input  logic [SYMBOL_BITS-1:0]                inverse_coefficient,
  output logic [ENTRIES-1:0][CANDIDATE_BITS:0]   message,
  output logic [RELIABILITY_BITS-1:0]            message_default
);

  localparam int GROUP_SIZE = 1 << (MESSAGE_BASIS - 1);
  localparam int COMBINATIONS = 2 * GROUP_SIZE;
  localparam int KEPT = ENTRIES - GROUP_SIZE;
  localparam logic [4:0] INVALID_EDGE = 5'd31;

  // Selected basis entries, one set per middle stage
  typedef struct packed {
    logic                                        present;
    logic [MESSAGE_BASIS-1:0]                    valid;
    logic [MESSAGE_BASIS-1:0][SYMBOL_BITS-1:0]   delta;
    logic [MESSAGE_BASIS-1:0][RELIABILITY_BITS-1:0] reliability;
    logic [RELIABILITY_BITS-1:0]                 last_reliability;
    logic [SYMBOL_BITS-1:0]                      hard;
    logic [SYMBOL_BITS-1:0]                      syndrome;
  } selection_t;

  selection_t                                   selection_next;
  selection_t [MIDDLE_STAGES-1:0]               selection;
  logic [BASIS_SIZE-1:0]                        eligible;
  logic [MESSAGE_BASIS-1:0][SYMBOL_BITS-1:0]    scaled;
  logic [SYMBOL_BITS-1:0]                       base;
  logic [COMBINATIONS-1:0][SYMBOL_BITS-1:0]     symbol;
  logic [COMBINATIONS-1:0]                      combination_valid;
  logic [COMBINATIONS-1:0][RELIABILITY_BITS-1:0] combination_reliability;
  logic [KEPT-1:0][CANDIDATE_BITS:0]             last_group;
  logic [ENTRIES-1:0][CANDIDATE_BITS:0]          message_next;
  logic [ENTRIES-1:0][SYMBOL_BITS-1:0]           message_symbol;
  logic [MESSAGE_BASIS:0]                        group_valid;
  logic [MESSAGE_BASIS:0][RELIABILITY_BITS-1:0]  group_reliability;

  // Mark the valid slots of other edges
  always_comb begin
    for (int slot = 0; slot < BASIS_SIZE; slot++) begin
      eligible[slot] = state[BASIS_ENTRY_BITS * slot + 11 +: 5] != INVALID_EDGE
                    && state[BASIS_ENTRY_BITS * slot + 11 +: 5] != column;
    end
  end

  // Take the first eligible slots in slot order
  always_comb begin
    logic [2:0] position;
    selection_next = '0;
    position = '0;
    for (int slot = 0; slot < BASIS_SIZE; slot++) begin
      for (int index = 0; index < MESSAGE_BASIS; index++) begin
        if (eligible[slot] && position == 3'(index)) begin
          selection_next.valid[index] = !empty;
          selection_next.delta[index] = state[BASIS_ENTRY_BITS * slot +: SYMBOL_BITS];
          selection_next.reliability[index] = state[BASIS_ENTRY_BITS * slot + SYMBOL_BITS +: RELIABILITY_BITS];
        end
      end
      position = position + 3'(eligible[slot]);
    end
    for (int index = 0; index < MESSAGE_BASIS; index++) begin
      if (selection_next.valid[index]) begin
        selection_next.last_reliability = selection_next.reliability[index];
      end
    end
    selection_next.present = !empty;
    selection_next.hard = state[BASIS_SIZE * BASIS_ENTRY_BITS + SYMBOL_BITS + SYMBOL_BITS * column +: SYMBOL_BITS];
    selection_next.syndrome = state[BASIS_SIZE * BASIS_ENTRY_BITS +: SYMBOL_BITS];
  end

  always_ff @(posedge clk) begin
    selection[0] <= selection_next;
    for (int stage = 1; stage < MIDDLE_STAGES; stage++) begin
      selection[stage] <= selection[stage - 1];
    end
  end

  // Map the basis back to the edge symbol
  always_comb begin
    for (int index = 0; index < MESSAGE_BASIS; index++) begin
      scaled[index] = gf_multiply(inverse_coefficient, selection[MIDDLE_STAGES - 1].delta[index]);
    end
    base = selection[MIDDLE_STAGES - 1].hard ^ gf_multiply(inverse_coefficient, selection[MIDDLE_STAGES - 1].syndrome);
  end

  // Form every combination of the selected entries
  always_comb begin
    for (int mask = 0; mask < COMBINATIONS; mask++) begin
      symbol[mask] = base;
      combination_valid[mask] = selection[MIDDLE_STAGES - 1].present;
      combination_reliability[mask] = '0;
      for (int index = 0; index < MESSAGE_BASIS; index++) begin
        if (mask[index]) begin
          symbol[mask] = symbol[mask] ^ scaled[index];
          combination_valid[mask] = selection[MIDDLE_STAGES - 1].valid[index];
          combination_reliability[mask] = selection[MIDDLE_STAGES - 1].reliability[index];
        end
      end
    end
  end

  // Keep the lowest symbols of the last group
  if (KEPT == GROUP_SIZE) begin : g_whole_group
    always_comb begin
      for (int member = 0; member < KEPT; member++) begin
        last_group[member] = {combination_valid[GROUP_SIZE + member],
                              combination_reliability[GROUP_SIZE + member],
                              symbol[GROUP_SIZE + member]};
      end
    end
  end else begin : g_cut_group
    logic [GROUP_SIZE-1:0][SYMBOL_BITS-1:0] member_symbol;
    logic [KEPT-1:0][SYMBOL_BITS-1:0]       sorted_symbol;

    always_comb begin
      for (int member = 0; member < GROUP_SIZE; member++) begin
        member_symbol[member] = symbol[GROUP_SIZE + member];
      end
    end

    candidate_sorter #(
      .INPUTS   (GROUP_SIZE),
      .OUTPUTS  (KEPT),
      .KEY_BITS (SYMBOL_BITS)
    ) u_sorter (
      .clk         (clk),
      .keys        (member_symbol),
      .sorted_keys (sorted_symbol)
    );

    always_comb begin
      for (int member = 0; member < KEPT; member++) begin
        last_group[member] = {combination_valid[COMBINATIONS - 1],
                              combination_reliability[COMBINATIONS - 1],
                              sorted_symbol[member]};
      end
    end
  end

  // Keep the lower groups whole
  always_comb begin
    for (int mask = 0; mask < GROUP_SIZE; mask++) begin
      message_next[mask] = {combination_valid[mask], combination_reliability[mask], symbol[mask]};
    end
    for (int member = 0; member < KEPT; member++) begin
      message_next[GROUP_SIZE + member] = last_group[member];
    end
  end

  // Register the valid bit and reliability once per group, because every entry of a group takes those of its
  // highest basis entry.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      message_symbol[entry] <= message_next[entry][SYMBOL_BITS-1:0];
    end
    for (int group = 0; group <= MESSAGE_BASIS; group++) begin
      group_valid[group] <= message_next[(1 << group) >> 1][CANDIDATE_BITS];
      group_reliability[group] <= message_next[(1 << group) >> 1][SYMBOL_BITS +: RELIABILITY_BITS];
    end
    message_default <= selection[MIDDLE_STAGES - 1].last_reliability;
  end

  // Expand to one candidate per entry
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    assign message[entry] = {group_valid[$clog2(entry + 1)], group_reliability[$clog2(entry + 1)], message_symbol[entry]};
  end

endmodule
