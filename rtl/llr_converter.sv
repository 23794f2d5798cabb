// Input stream converter
module llr_converter
  import ldpc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              beat_valid,
  input  logic [95:0]                       beat_data,
  input  logic                              beat_user,
  input  logic                              beat_last,
  input  logic                              beat_first,
  input  logic                              beat_packet,
  output logic                              load_valid,
  output logic [7:0]                        load_address,
  output logic [BANKS-1:0][VECTOR_BITS-1:0] load_data,
  output logic                              frame_start,
  output logic                              frame_loaded,
  output logic                              frame_length_error,
  output logic                              frame_user_error,
  output logic                              staging_write,
  output logic [2:0]                        staging_beat,
  output logic [87:0]                       staging_data,
  output logic                              limit_write,
  output logic [3:0]                        limit,
  output logic                              commit,
  output logic                              packet_rejected
);

  localparam int LANE_LATENCY = 3;
  localparam int FRAME_BEATS = BANK_WORDS;
  localparam int PACKET_BEATS = 6;

  logic [7:0] beat_index;
  logic [7:0] next_index;
  logic       error_seen;
  logic       frame_beat;
  logic       packet_beat;
  logic       frame_error_now;
  logic       packet_error_now;
  logic       error_so_far;
  logic       coefficient_zero;

  // Count the beats of a frame or packet
  // The count stops at FRAME_BEATS, which marks every beat of a long frame or packet beyond it.
  assign beat_index = beat_first ? 8'd0 : next_index;

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      next_index <= beat_index == 8'(FRAME_BEATS) ? beat_index : beat_index + 8'd1;
    end
  end

  assign frame_beat = beat_valid && !beat_packet;
  assign packet_beat = beat_valid && beat_packet;

  // Find a zero coefficient in the beat
  always_comb begin
    coefficient_zero = 1'b0;
    for (int field = 0; field < 8; field++) begin
      if (beat_data[11*field+5 +: 6] == 6'd0) begin
        coefficient_zero = 1'b1;
      end
    end
  end

  // Collect the errors of a frame or packet
  assign frame_error_now = !beat_first && beat_user;
  assign packet_error_now = (!beat_first && !beat_user)
      || (beat_index < 8'(PACKET_BEATS) && coefficient_zero)
      || (beat_index == 8'd0 && beat_data[91:88] == 4'd0);
  assign error_so_far = (!beat_first && error_seen) || (beat_packet ? packet_error_now : frame_error_now);

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      error_seen <= error_so_far;
    end
  end

  // Write packet beats to the staging table
  assign staging_write = packet_beat && beat_index < 8'(PACKET_BEATS);
  assign staging_beat = beat_index[2:0];
  assign staging_data = beat_data[87:0];
  assign limit_write = packet_beat && beat_index == 8'd0;
  assign limit = beat_data[91:88];

  // Commit or reject a packet after its last beat
  always_ff @(posedge clk) begin
    if (rst) begin
      commit <= 1'b0;
      packet_rejected <= 1'b0;
    end else begin
      commit <= packet_beat && beat_last && !error_so_far && beat_index == 8'(PACKET_BEATS - 1);
      packet_rejected <= packet_beat && beat_last && (error_so_far || beat_index != 8'(PACKET_BEATS - 1));
    end
  end

  assign frame_start = frame_beat && beat_first;

  // Form the candidates of four symbols per beat
  for (genvar lane = 0; lane < BANKS; lane++) begin : g_lane
    symbol_candidates u_candidates (
      .clk        (clk),
      .llr        (beat_data[24*lane +: 24]),
      .candidates (load_data[lane])
    );
  end

  logic [LANE_LATENCY-1:0]      write_pipe;
  logic [LANE_LATENCY-1:0]      end_pipe;
  logic [LANE_LATENCY-1:0][7:0] address_pipe;
  logic [LANE_LATENCY-1:0]      length_error_pipe;
  logic [LANE_LATENCY-1:0]      user_error_pipe;

  // Carry the bank write and the frame end alongside the lanes
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pipe <= '0;
      end_pipe <= '0;
    end else begin
      write_pipe <= {write_pipe[LANE_LATENCY-2:0], frame_beat && beat_index < 8'(FRAME_BEATS)};
      end_pipe <= {end_pipe[LANE_LATENCY-2:0], frame_beat && beat_last};
    end
  end

  always_ff @(posedge clk) begin
    address_pipe <= {address_pipe[LANE_LATENCY-2:0], beat_index};
    length_error_pipe <= {length_error_pipe[LANE_LATENCY-2:0], beat_index != 8'(FRAME_BEATS - 1)};
    user_error_pipe <= {user_error_pipe[LANE_LATENCY-2:0], error_so_far};
  end

  assign load_valid = write_pipe[LANE_LATENCY-1];
  assign load_address = address_pipe[LANE_LATENCY-1];
  assign frame_loaded = end_pipe[LANE_LATENCY-1];
  assign frame_length_error = length_error_pipe[LANE_LATENCY-1];
  assign frame_user_error = user_error_pipe[LANE_LATENCY-1];

endmodule
