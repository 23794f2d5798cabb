// Layered check node unit
module check_unit
  import ldpc_pkg::*;
#(
  parameter int SLOT = 0
) (
  input  logic                                 clk,
  input  logic                                 rst,

  // Edge issue
  input  logic                                 issue_valid,
  input  logic [4:0]                           issue_column,
  input  logic [4:0]                           issue_check,
  input  logic                                 issue_layer,
  input  logic                                 issue_first,
  input  logic                                 issue_last,
  input  logic                                 first_iteration,

  // Posterior read data and code
  input  logic [BANKS-1:0][VECTOR_BITS-1:0]    bank_read_data,
  input  logic [ROWS-1:0][COLUMNS-1:0][5:0]    coefficient,

  // Check-state memory
  output logic                                 state_read_valid,
  output logic [5:0]                           state_read_address,
  input  logic [STATE_BITS-1:0]                state_read_data,
  output logic                                 state_write_valid,
  output logic [5:0]                           state_write_address,
  output logic [STATE_BITS-1:0]                state_write_data,

  // Posterior write
  output logic                                 write_valid,
  output logic [VECTOR_BITS-1:0]               write_posterior,
  output logic [SYMBOL_BITS-1:0]               write_hard_old
);

  // Basis entries tested per cycle, which sets the pipeline depth
  localparam int BASIS_ENTRIES_PER_STEP = 2;
  localparam int BASIS_STEPS = (LIST_SIZE + BASIS_ENTRIES_PER_STEP - 1) / BASIS_ENTRIES_PER_STEP;
  localparam int DEPTH = 41 + BASIS_STEPS;

  // Offsets from a check's first issue
  localparam int FIRST_COLUMN = 2 * SLOT;
  localparam int FIRST_CHECK = 16 * SLOT;
  localparam int READ_OFFSET = 21 + SLOT;
  localparam int HARD_STAGE = 11 + BASIS_STEPS + SLOT;
  localparam int FIFO_DISTANCE = 27 + BASIS_STEPS;
  localparam int FIFO_PAD = 128 - VECTOR_BITS - SYMBOL_BITS;
  localparam int HARD_LOW = BASIS_SIZE * BASIS_ENTRY_BITS + SYMBOL_BITS;

  // Edge pipeline, indexed by cycles after issue
  logic [HARD_STAGE:1]                        edge_valid;
  logic [10:1]                                edge_first;
  logic [10:1]                                edge_last;
  logic [HARD_STAGE:1][4:0]                   edge_column;
  logic [10:1]                                edge_layer;
  logic [10:1][3:0]                           edge_check;
  logic [2:1]                                 edge_first_iteration;
  logic [7:1][SYMBOL_BITS-1:0]                edge_coefficient;
  logic [3:2][SYMBOL_BITS-1:0]                edge_inverse;
  logic [7:5][SYMBOL_BITS-1:0]                edge_hard_old;
  logic [HARD_STAGE:10][SYMBOL_BITS-1:0]      edge_hard;

  // Check-state reads
  logic [6:0]                                 read_countdown;
  logic [3:1]                                 read_pipe;
  logic [STATE_BITS-1:0]                      old_state;
  logic                                       last_of_layer;

  // Old message and subtraction
  logic [ENTRIES-1:0][CANDIDATE_BITS:0]        old_message;
  logic [RELIABILITY_BITS-1:0]                 old_default;
  logic [ENTRIES-1:0][CANDIDATE_BITS-1:0]      posterior;
  logic [ENTRIES-1:0][CANDIDATE_BITS-1:0]      vector;

  // Deltas, list and basis
  logic [DELTAS_PER_EDGE-1:0][BASIS_ENTRY_BITS-1:0] deltas;
  logic [SYMBOL_BITS-1:0]                      hard;
  logic [SYMBOL_BITS-1:0]                      syndrome_term;
  logic [SYMBOL_BITS-1:0]                      syndrome_sum;
  logic [SYMBOL_BITS-1:0]                      syndrome_hold;
  logic [LIST_SIZE-1:0][BASIS_ENTRY_BITS-1:0]  list;
  logic                                        basis_start;
  logic                                        basis_done;
  logic [BASIS_SIZE-1:0][BASIS_ENTRY_BITS-1:0] basis;
  logic [STATE_BITS-1:0]                       check_state;
  logic                                        check_layer;
  logic [3:0]                                  check_index;
  logic [2+SLOT:1]                             done_pipe;

  // New messages and merge
  logic                                        generate_active;
  logic [4:0]                                  generate_count;
  logic [4:0]                                  generate_column;
  logic                                        generate_layer;
  logic [SYMBOL_BITS-1:0]                      generate_inverse;
  logic [ENTRIES-1:0][CANDIDATE_BITS:0]        new_message;
  logic [RELIABILITY_BITS-1:0]                 new_default;
  logic [7:1]                                  write_pipe;
  logic [5:1][SYMBOL_BITS-1:0]                 hard_old_pipe;

  // Edge FIFO
  logic [5:0]                                  fifo_write_address;
  logic [5:0]                                  fifo_read_address;
  logic [127:0]                                fifo_read_data;

  // Register the issue
  always_ff @(posedge clk) begin
    if (rst) begin
      edge_valid <= '0;
      edge_first <= '0;
      edge_last <= '0;
    end else begin
      edge_valid[1] <= issue_valid;
      edge_first[1] <= issue_valid && issue_first;
      edge_last[1] <= issue_valid && issue_last;
      for (int stage = 2; stage <= HARD_STAGE; stage++) begin
        edge_valid[stage] <= edge_valid[stage - 1];
      end
      for (int stage = 2; stage <= 10; stage++) begin
        edge_first[stage] <= edge_first[stage - 1];
        edge_last[stage] <= edge_last[stage - 1];
      end
    end
  end

  // Carry the edge fields along the pipeline
  always_ff @(posedge clk) begin
    edge_column[1] <= issue_column;
    edge_layer[1] <= issue_layer;
    edge_check[1] <= issue_check[3:0];
    edge_first_iteration[1] <= first_iteration;
    edge_coefficient[1] <= coefficient[issue_layer][issue_column];
    for (int stage = 2; stage <= HARD_STAGE; stage++) begin
      edge_column[stage] <= edge_column[stage - 1];
    end
    for (int stage = 2; stage <= 10; stage++) begin
      edge_layer[stage] <= edge_layer[stage - 1];
      edge_check[stage] <= edge_check[stage - 1];
    end
    edge_first_iteration[2] <= edge_first_iteration[1];
    for (int stage = 2; stage <= 7; stage++) begin
      edge_coefficient[stage] <= edge_coefficient[stage - 1];
    end
    edge_inverse[2] <= gf_inverse(edge_coefficient[1]);
    edge_inverse[3] <= edge_inverse[2];
  end

  // Request each check's state during the previous check, so that it arrives as its first issue does (unit B a
  // cycle later). A layer's first check is requested by the previous layer's last check, because every layer starts
  // exactly 384 + DEPTH cycles after the one before it.
  assign last_of_layer = issue_check[3:0] == 4'd15;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_countdown <= '0;
      state_read_valid <= 1'b0;
      read_pipe <= '0;
    end else begin
      if (issue_valid && issue_first) begin
        read_countdown <= last_of_layer ? 7'(READ_OFFSET + DEPTH - 1) : 7'(READ_OFFSET - 1);
      end else if (read_countdown != '0) begin
        read_countdown <= read_countdown - 7'd1;
      end
      state_read_valid <= read_countdown == 7'd1;
      read_pipe[1] <= state_read_valid;
      read_pipe[2] <= read_pipe[1];
      read_pipe[3] <= read_pipe[2];
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid && issue_first) begin
      state_read_address <= last_of_layer ? {!issue_layer, 5'(FIRST_CHECK)} : {issue_layer, issue_check + 5'd1};
    end
    if (read_pipe[3]) begin
      old_state <= state_read_data;
    end
  end

  // Regenerate the old message, one cycle later in unit B
  message_generator #(
    .MIDDLE_STAGES (2 - SLOT)
  ) u_old_message (
    .clk                 (clk),
    .state               (old_state),
    .column              (edge_column[1 + SLOT]),
    .empty               (edge_first_iteration[1 + SLOT]),
    .inverse_coefficient (edge_inverse[3]),
    .message             (old_message),
    .message_default     (old_default)
  );

  // Select the bank of the edge's column
  always_ff @(posedge clk) begin
    posterior <= bank_read_data[edge_column[3][1:0]];
  end

  // Subtract the old message
  vector_subtract u_subtract (
    .clk             (clk),
    .posterior       (posterior),
    .message         (old_message),
    .message_default (old_default),
    .vector          (vector)
  );

  always_ff @(posedge clk) begin
    edge_hard_old[5] <= posterior[0][SYMBOL_BITS-1:0];
    edge_hard_old[6] <= edge_hard_old[5];
    edge_hard_old[7] <= edge_hard_old[6];
  end

  // Keep the vector and old hard decision until the merge
  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_write_address <= '0;
      fifo_read_address <= 6'(64 - FIFO_DISTANCE);
    end else begin
      fifo_write_address <= fifo_write_address + 6'd1;
      fifo_read_address <= fifo_read_address + 6'd1;
    end
  end

  edge_fifo u_fifo (
    .clk           (clk),
    .write_enable  (edge_valid[7]),
    .write_address (fifo_write_address),
    .write_data    ({{FIFO_PAD{1'b0}}, edge_hard_old[7], vector}),
    .read_enable   (generate_active),
    .read_address  (fifo_read_address),
    .read_data     (fifo_read_data)
  );

  // Form the deltas of the edge
  delta_sorter u_deltas (
    .clk           (clk),
    .vector        (vector),
    .coefficient   (edge_coefficient[7]),
    .column        (edge_column[7]),
    .deltas        (deltas),
    .hard          (hard),
    .syndrome_term (syndrome_term)
  );

  // Insert four deltas per cycle
  sorted_list u_list (
    .clk     (clk),
    .insert  (edge_valid[9]),
    .restart (edge_first[9]),
    .deltas  (deltas),
    .list    (list)
  );

  // Accumulate the syndrome of the check
  always_ff @(posedge clk) begin
    if (edge_valid[9]) begin
      syndrome_sum <= edge_first[9] ? syndrome_term : syndrome_sum ^ syndrome_term;
    end
    if (basis_start) begin
      syndrome_hold <= syndrome_sum;
      check_layer <= edge_layer[10];
      check_index <= edge_check[10];
    end
  end

  // Build the basis once the list is complete
  assign basis_start = edge_last[10];

  basis_builder #(
    .ENTRIES_PER_STEP (BASIS_ENTRIES_PER_STEP)
  ) u_basis (
    .clk   (clk),
    .rst   (rst),
    .start (basis_start),
    .list  (list),
    .done  (basis_done),
    .basis (basis)
  );

  // Load the check state. A hard decision is written after the previous check's message for its column has read the
  // old one, and before this check's message reads it. The column is decoded with constant slices, because a
  // variable part-select write was lost in synthesis.
  always_ff @(posedge clk) begin
    edge_hard[10] <= hard;
    for (int stage = 11; stage <= HARD_STAGE; stage++) begin
      edge_hard[stage] <= edge_hard[stage - 1];
    end
    if (basis_done) begin
      check_state[BASIS_SIZE*BASIS_ENTRY_BITS-1:0] <= basis;
      check_state[HARD_LOW-1:BASIS_SIZE*BASIS_ENTRY_BITS] <= syndrome_hold;
    end
    for (int column = 0; column < COLUMNS; column++) begin
      if (edge_valid[HARD_STAGE] && edge_column[HARD_STAGE] == 5'(column)) begin
        check_state[HARD_LOW + SYMBOL_BITS * column +: SYMBOL_BITS] <= edge_hard[HARD_STAGE];
      end
    end
  end

  // Write the check state in this unit's slot
  always_ff @(posedge clk) begin
    if (rst) begin
      done_pipe <= '0;
    end else begin
      done_pipe[1] <= basis_done;
      for (int stage = 2; stage <= 2 + SLOT; stage++) begin
        done_pipe[stage] <= done_pipe[stage - 1];
      end
    end
  end

  assign state_write_valid = done_pipe[2 + SLOT];
  // Take the top bit of the check from the slot, because each unit serves one half of the checks and a register
  // would only ever load that constant.
  assign state_write_address = {check_layer, 1'(SLOT), check_index};
  assign state_write_data = check_state;

  // Count the edges of the new messages
  always_ff @(posedge clk) begin
    if (rst) begin
      generate_active <= 1'b0;
      generate_count <= '0;
    end else if (basis_done) begin
      generate_active <= 1'b1;
      generate_count <= '0;
    end else if (generate_active) begin
      generate_active <= generate_count != 5'(COLUMNS - 1);
      generate_count <= generate_count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (basis_done) begin
      generate_column <= 5'(FIRST_COLUMN);
      generate_layer <= check_layer;
    end else if (generate_active) begin
      generate_column <= generate_column == 5'(COLUMNS - 1) ? 5'd0 : generate_column + 5'd1;
    end
    generate_inverse <= gf_inverse(coefficient[generate_layer][generate_column]);
  end

  // Generate the new message of each edge
  message_generator #(
    .MIDDLE_STAGES (1)
  ) u_new_message (
    .clk                 (clk),
    .state               (check_state),
    .column              (generate_column),
    .empty               (1'b0),
    .inverse_coefficient (generate_inverse),
    .message             (new_message),
    .message_default     (new_default)
  );

  // Merge into the posterior
  vector_merge u_merge (
    .clk             (clk),
    .vector          (fifo_read_data[VECTOR_BITS-1:0]),
    .message         (new_message),
    .message_default (new_default),
    .posterior       (write_posterior)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pipe <= '0;
    end else begin
      write_pipe[1] <= generate_active;
      for (int stage = 2; stage <= 7; stage++) begin
        write_pipe[stage] <= write_pipe[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    hard_old_pipe[1] <= fifo_read_data[VECTOR_BITS +: SYMBOL_BITS];
    for (int stage = 2; stage <= 5; stage++) begin
      hard_old_pipe[stage] <= hard_old_pipe[stage - 1];
    end
  end

  assign write_valid = write_pipe[7];
  assign write_hard_old = hard_old_pipe[5];

  // Check the issue order and the check-state slots
  logic       issue_in_check;
  logic [4:0] issue_position;
  logic [4:0] issue_next_column;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_in_check <= 1'b0;
      issue_position <= '0;
    end else if (issue_valid) begin
      issue_in_check <= !issue_last;
      issue_position <= issue_first ? 5'd1 : issue_position + 5'd1;
      issue_next_column <= issue_column == 5'(COLUMNS - 1) ? 5'd0 : issue_column + 5'd1;
    end else begin
      issue_in_check <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      depth_matches: assert (DEPTH == PIPELINE_DEPTH);
      edge_inside_check: assert (!issue_valid || issue_first || issue_in_check);
      full_check: assert (!(issue_valid && issue_last) || issue_position == 5'(COLUMNS - 1));
      first_column: assert (!(issue_valid && issue_first) || issue_column == 5'(FIRST_COLUMN));
      check_half: assert (!issue_valid || issue_check[4] == 1'(SLOT));
      column_order: assert (!issue_valid || issue_first || issue_column == issue_next_column);
      single_access: assert (!(state_read_valid && state_write_valid));
      state_read_in_slot: assert (!(issue_valid && issue_first && !first_iteration)
                                  || (read_pipe[3 - SLOT] && state_read_address == {issue_layer, issue_check}));
    end
  end

endmodule
