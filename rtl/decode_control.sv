// Decode sequencing and bank schedule
module decode_control
  import ldpc_pkg::*;
#(
  // Cycles from a syndrome update to the all_zero flag that covers it
  parameter int SYNDROME_LATENCY = 4
) (
  input  logic                                 clk,
  input  logic                                 rst,

  // Input converter
  output logic                                 accept_enable,
  input  logic                                 frame_start,
  input  logic                                 frame_loaded,
  input  logic                                 frame_length_error,
  input  logic                                 frame_user_error,
  input  logic                                 packet_rejected,
  input  logic                                 load_valid,
  input  logic [7:0]                           load_address,
  input  logic [BANKS-1:0][VECTOR_BITS-1:0]    load_data,

  // Configuration
  input  logic [ROWS-1:0][COLUMNS-1:0][4:0]    active_shift,
  input  logic [3:0]                           active_limit,

  // Check unit A
  output logic                                 issue_valid_a,
  output logic [4:0]                           issue_column_a,
  output logic [4:0]                           issue_check_a,
  output logic                                 issue_layer_a,
  output logic                                 issue_first_a,
  output logic                                 issue_last_a,
  input  logic                                 unit_write_valid_a,
  input  logic [VECTOR_BITS-1:0]               write_posterior_a,

  // Check unit B
  output logic                                 issue_valid_b,
  output logic [4:0]                           issue_column_b,
  output logic [4:0]                           issue_check_b,
  output logic                                 issue_layer_b,
  output logic                                 issue_first_b,
  output logic                                 issue_last_b,
  input  logic                                 unit_write_valid_b,
  input  logic [VECTOR_BITS-1:0]               write_posterior_b,

  output logic                                 first_iteration,

  // Posterior banks
  output logic [BANKS-1:0]                     bank_request_valid,
  output logic [BANKS-1:0]                     bank_request_write,
  output logic [BANKS-1:0][7:0]                bank_request_address,
  output logic [BANKS-1:0][VECTOR_BITS-1:0]    bank_write_data,

  // Syndrome updates
  output logic                                 syndrome_clear,
  output logic                                 update_valid_a,
  output logic                                 update_layer_a,
  output logic [4:0]                           update_check_a,
  output logic [4:0]                           update_column_a,
  output logic [4:0]                           update_index_a,
  output logic                                 update_first_a,
  output logic                                 update_valid_b,
  output logic                                 update_layer_b,
  output logic [4:0]                           update_check_b,
  output logic [4:0]                           update_column_b,
  output logic [4:0]                           update_index_b,
  output logic                                 update_first_b,
  input  logic                                 all_zero,

  // Output packer
  output logic                                 unload_start,
  output logic [3:0]                           status_iterations,
  output logic                                 status_pass,
  output logic                                 status_length_error,
  output logic                                 status_user_error,
  output logic                                 status_packet_rejected,
  output logic [3:0]                           status_limit,
  input  logic                                 unload_read_valid,
  input  logic [7:0]                           unload_read_address,
  input  logic                                 unload_done,

  // Clock gate enables
  output logic                                 input_clock_enable,
  output logic                                 decode_clock_enable,
  output logic                                 output_clock_enable
);

  localparam int DEPTH = PIPELINE_DEPTH;
  localparam int LAYER_CYCLES = EDGE_CYCLES + DEPTH;
  localparam int LAST_COLUMN = COLUMNS - 1;
  localparam int INPUT_TAIL = 15;
  localparam int DECODE_TAIL = 127;
  localparam int OUTPUT_TAIL = 7;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_LOAD,
    PHASE_DECODE,
    PHASE_UNLOAD
  } phase_t;

  phase_t phase;
  phase_t next_phase;

  logic       frame_error;
  logic       decision_point;
  logic       decision_stop;
  logic       decode_running;
  logic       issue_window;
  logic       write_window;

  // Plan stage, one cycle ahead of the requests
  logic [8:0] plan_cycle;
  logic [4:0] plan_layer;
  logic       plan_row;
  logic [4:0] plan_issue_column_a;
  logic [4:0] plan_issue_column_b;
  logic [3:0] plan_issue_check;
  logic [4:0] plan_write_column_a;
  logic [4:0] plan_write_column_b;
  logic [3:0] plan_write_check;
  logic [4:0] plan_issue_index_a;
  logic [4:0] plan_issue_index_b;
  logic [4:0] plan_write_index_a;
  logic [4:0] plan_write_index_b;

  // Request stage
  logic                   issue_valid;
  logic [7:0]             issue_address_a;
  logic [7:0]             issue_address_b;
  logic [BANKS-1:0]       issue_bank_a;
  logic [BANKS-1:0]       issue_bank_b;
  logic                   write_valid;
  logic                   write_layer;
  logic [4:0]             write_column_a;
  logic [4:0]             write_column_b;
  logic [3:0]             write_check;
  logic [4:0]             write_index_a;
  logic [4:0]             write_index_b;
  logic [BANKS-1:0]       write_bank_a;
  logic [BANKS-1:0]       write_bank_b;
  logic                   load_select;
  logic [BANKS-1:0][2:0]  bank_request_count;
  logic                   unload_select;
  logic                   packet_rejected_flag;
  logic [3:0]             input_tail;
  logic [6:0]             decode_tail;
  logic [2:0]             output_tail;
  logic                   input_enable_register;
  logic                   decode_enable_register;
  logic                   output_enable_register;

  assign frame_error = frame_length_error | frame_user_error;

  // Decide to stop once the syndromes cover the previous layer
  // The next layer's first reads have been issued by then. They are dropped at a stop, because the
  // write side never forwards their results.
  assign decision_point = plan_cycle == 9'(SYNDROME_LATENCY) && plan_layer >= 5'd2;
  assign decision_stop = phase == PHASE_DECODE && decision_point
                       && (all_zero || plan_layer == {status_limit, 1'b0});

  // Select the next phase
  always_comb begin
    next_phase = phase;
    case (phase)
      PHASE_IDLE: begin
        if (frame_start) begin
          next_phase = PHASE_LOAD;
        end
      end
      PHASE_LOAD: begin
        if (frame_loaded) begin
          next_phase = frame_error ? PHASE_UNLOAD : PHASE_DECODE;
        end
      end
      PHASE_DECODE: begin
        if (decision_stop) begin
          next_phase = PHASE_UNLOAD;
        end
      end
      default: begin
        if (unload_done) begin
          next_phase = PHASE_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_IDLE;
      accept_enable <= 1'b1;
      unload_start <= 1'b0;
    end else begin
      phase <= next_phase;
      accept_enable <= next_phase == PHASE_IDLE || next_phase == PHASE_LOAD;
      unload_start <= next_phase == PHASE_UNLOAD && phase != PHASE_UNLOAD;
    end
  end

  // Open the issue and write windows of each layer
  assign decode_running = phase == PHASE_DECODE && !decision_stop;
  assign issue_window = plan_cycle < 9'(EDGE_CYCLES);
  assign write_window = plan_cycle >= 9'(DEPTH);
  assign plan_row = plan_layer[0];

  // Count layer cycles and layers
  always_ff @(posedge clk) begin
    if (rst || phase != PHASE_DECODE) begin
      plan_cycle <= '0;
      plan_layer <= '0;
    end else if (plan_cycle == 9'(LAYER_CYCLES - 1)) begin
      plan_cycle <= '0;
      plan_layer <= plan_layer + 5'd1;
    end else begin
      plan_cycle <= plan_cycle + 9'd1;
    end
  end

  // Step the issue side through checks and columns
  always_ff @(posedge clk) begin
    if (rst || phase != PHASE_DECODE) begin
      plan_issue_column_a <= 5'd0;
      plan_issue_column_b <= 5'd2;
      plan_issue_check <= '0;
    end else if (issue_window) begin
      plan_issue_column_a <= plan_issue_column_a == 5'(LAST_COLUMN) ? 5'd0 : plan_issue_column_a + 5'd1;
      plan_issue_column_b <= plan_issue_column_b == 5'(LAST_COLUMN) ? 5'd0 : plan_issue_column_b + 5'd1;
      if (plan_issue_column_a == 5'(LAST_COLUMN)) begin
        plan_issue_check <= plan_issue_check + 4'd1;
      end
    end
  end

  // Step the write side, exactly DEPTH cycles behind
  always_ff @(posedge clk) begin
    if (rst || phase != PHASE_DECODE) begin
      plan_write_column_a <= 5'd0;
      plan_write_column_b <= 5'd2;
      plan_write_check <= '0;
    end else if (write_window) begin
      plan_write_column_a <= plan_write_column_a == 5'(LAST_COLUMN) ? 5'd0 : plan_write_column_a + 5'd1;
      plan_write_column_b <= plan_write_column_b == 5'(LAST_COLUMN) ? 5'd0 : plan_write_column_b + 5'd1;
      if (plan_write_column_a == 5'(LAST_COLUMN)) begin
        plan_write_check <= plan_write_check + 4'd1;
      end
    end
  end

  // Locate each symbol within its circulant
  assign plan_issue_index_a = {1'b0, plan_issue_check} + active_shift[plan_row][plan_issue_column_a];
  assign plan_issue_index_b = {1'b1, plan_issue_check} + active_shift[plan_row][plan_issue_column_b];
  assign plan_write_index_a = {1'b0, plan_write_check} + active_shift[plan_row][plan_write_column_a];
  assign plan_write_index_b = {1'b1, plan_write_check} + active_shift[plan_row][plan_write_column_b];

  // Register the read requests and the issue fields
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      issue_bank_a <= '0;
      issue_bank_b <= '0;
    end else begin
      issue_valid <= decode_running && issue_window;
      for (int bank = 0; bank < BANKS; bank++) begin
        issue_bank_a[bank] <= decode_running && issue_window && plan_issue_column_a[1:0] == 2'(bank);
        issue_bank_b[bank] <= decode_running && issue_window && plan_issue_column_b[1:0] == 2'(bank);
      end
    end
  end

  always_ff @(posedge clk) begin
    issue_column_a <= plan_issue_column_a;
    issue_column_b <= plan_issue_column_b;
    issue_check_a <= {1'b0, plan_issue_check};
    issue_check_b <= {1'b1, plan_issue_check};
    issue_layer_a <= plan_row;
    issue_layer_b <= plan_row;
    issue_first_a <= plan_issue_column_a == 5'd0;
    issue_first_b <= plan_issue_column_b == 5'd2;
    issue_last_a <= plan_issue_column_a == 5'(LAST_COLUMN);
    issue_last_b <= plan_issue_column_b == 5'd1;
    issue_address_a <= {plan_issue_column_a[4:2], plan_issue_index_a};
    issue_address_b <= {plan_issue_column_b[4:2], plan_issue_index_b};
  end

  assign issue_valid_a = issue_valid;
  assign issue_valid_b = issue_valid;

  // Hold the first-iteration flag for both layers of iteration 1
  always_ff @(posedge clk) begin
    if (rst) begin
      first_iteration <= 1'b1;
    end else begin
      first_iteration <= plan_layer < 5'd2;
    end
  end

  // Register the write requests and the syndrome fields
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      write_bank_a <= '0;
      write_bank_b <= '0;
    end else begin
      write_valid <= decode_running && write_window;
      for (int bank = 0; bank < BANKS; bank++) begin
        write_bank_a[bank] <= decode_running && write_window && plan_write_column_a[1:0] == 2'(bank);
        write_bank_b[bank] <= decode_running && write_window && plan_write_column_b[1:0] == 2'(bank);
      end
    end
  end

  always_ff @(posedge clk) begin
    write_layer <= plan_row;
    write_column_a <= plan_write_column_a;
    write_column_b <= plan_write_column_b;
    write_check <= plan_write_check;
    write_index_a <= plan_write_index_a;
    write_index_b <= plan_write_index_b;
  end

  assign update_valid_a = write_valid;
  assign update_layer_a = write_layer;
  assign update_check_a = {1'b0, write_check};
  assign update_column_a = write_column_a;
  assign update_index_a = write_index_a;
  assign update_first_a = write_column_a == 5'd0;
  assign update_valid_b = write_valid;
  assign update_layer_b = write_layer;
  assign update_check_b = {1'b1, write_check};
  assign update_column_b = write_column_b;
  assign update_index_b = write_index_b;
  assign update_first_b = write_column_b == 5'd2;

  // Clear the syndromes when a frame starts
  always_ff @(posedge clk) begin
    if (rst) begin
      syndrome_clear <= 1'b0;
    end else begin
      syndrome_clear <= frame_start;
    end
  end

  // Select one request per bank
  assign load_select = phase == PHASE_LOAD && load_valid;
  assign unload_select = phase == PHASE_UNLOAD && unload_read_valid;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_request_valid[bank] = load_select || unload_select || issue_bank_a[bank] || issue_bank_b[bank]
                               || write_bank_a[bank] || write_bank_b[bank];
      bank_request_write[bank] = load_select || write_bank_a[bank] || write_bank_b[bank];
      bank_request_address[bank] = ({8{load_select}} & load_address)
                                 | ({8{unload_select}} & unload_read_address)
                                 | ({8{issue_bank_a[bank]}} & issue_address_a)
                                 | ({8{issue_bank_b[bank]}} & issue_address_b)
                                 | ({8{write_bank_a[bank]}} & {write_column_a[4:2], write_index_a})
                                 | ({8{write_bank_b[bank]}} & {write_column_b[4:2], write_index_b});
      bank_write_data[bank] = ({VECTOR_BITS{load_select}} & load_data[bank])
                            | ({VECTOR_BITS{write_bank_a[bank]}} & write_posterior_a)
                            | ({VECTOR_BITS{write_bank_b[bank]}} & write_posterior_b);
    end
  end

  // Record the frame status
  always_ff @(posedge clk) begin
    if (rst) begin
      status_iterations <= '0;
      status_pass <= 1'b0;
      status_length_error <= 1'b0;
      status_user_error <= 1'b0;
      status_limit <= LIMIT_DEFAULT;
    end else if (phase == PHASE_LOAD && frame_loaded) begin
      status_iterations <= '0;
      status_pass <= 1'b0;
      status_length_error <= frame_length_error;
      status_user_error <= frame_user_error;
      status_limit <= active_limit;
    end else if (decision_stop) begin
      status_iterations <= 4'((plan_layer + 5'd1) >> 1);
      status_pass <= all_zero;
    end
  end

  // Keep a rejected packet until its status beat is sent
  always_ff @(posedge clk) begin
    if (rst) begin
      packet_rejected_flag <= 1'b0;
    end else if (packet_rejected) begin
      packet_rejected_flag <= 1'b1;
    end else if (unload_done) begin
      packet_rejected_flag <= 1'b0;
    end
  end

  assign status_packet_rejected = packet_rejected_flag;

  // Run each gated clock in its phases and a short tail after them
  // The converter needs edges after the load to drain its lanes, and the check units need them to
  // drain the reads dropped at a stop, so no unit freezes with a request pending.
  always_ff @(posedge clk) begin
    if (rst) begin
      input_tail <= 4'(INPUT_TAIL);
      decode_tail <= '0;
      output_tail <= '0;
      input_enable_register <= 1'b1;
      decode_enable_register <= 1'b1;
      output_enable_register <= 1'b1;
    end else begin
      input_tail <= (next_phase == PHASE_IDLE || next_phase == PHASE_LOAD) ? 4'(INPUT_TAIL)
                  : input_tail - 4'(input_tail != 4'd0);
      decode_tail <= next_phase == PHASE_DECODE ? 7'(DECODE_TAIL) : decode_tail - 7'(decode_tail != 7'd0);
      output_tail <= next_phase == PHASE_UNLOAD ? 3'(OUTPUT_TAIL) : output_tail - 3'(output_tail != 3'd0);
      input_enable_register <= next_phase == PHASE_IDLE || next_phase == PHASE_LOAD || input_tail != 4'd0;
      decode_enable_register <= next_phase == PHASE_DECODE || decode_tail != 7'd0;
      output_enable_register <= next_phase == PHASE_UNLOAD || output_tail != 3'd0;
    end
  end

  assign input_clock_enable = input_enable_register | rst;
  assign decode_clock_enable = decode_enable_register | rst;
  assign output_clock_enable = output_enable_register | rst;

  // Check the bank schedule and the unit pipelines
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_request_count[bank] = 3'(load_select) + 3'(unload_select) + 3'(issue_bank_a[bank]) + 3'(issue_bank_b[bank])
                               + 3'(write_bank_a[bank]) + 3'(write_bank_b[bank]);
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      bank_single_request: assert (bank_request_count[0] <= 3'd1 && bank_request_count[1] <= 3'd1
                                   && bank_request_count[2] <= 3'd1 && bank_request_count[3] <= 3'd1);
      no_load_in_decode: assert (!load_valid || phase != PHASE_DECODE);
      unload_only_in_unload: assert (!unload_read_valid || phase == PHASE_UNLOAD);
      unit_a_write_aligned: assert (phase != PHASE_DECODE || unit_write_valid_a == write_valid);
      unit_b_write_aligned: assert (phase != PHASE_DECODE || unit_write_valid_b == write_valid);
    end
  end

endmodule
