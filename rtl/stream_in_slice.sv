// Input stream register slice
module stream_in_slice (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        reset_request,
  input  logic [95:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        accept_enable,
  output logic        beat_valid,
  output logic [95:0] beat_data,
  output logic        beat_user,
  output logic        beat_last,
  output logic        beat_first,
  output logic        beat_packet
);

  typedef enum logic [1:0] {
    ITEM_IDLE,
    ITEM_FRAME,
    ITEM_PACKET,
    ITEM_CLOSED
  } item_state_t;

  logic        reset_copy;
  logic        rst;
  item_state_t item_state;
  item_state_t next_state;
  logic        ready;
  logic        accepted;

  // Copy the internal reset from the synchronizer's second stage
  // The port handshake is gated by a copy placed here, so that no register outside the slice drives the port.
  // It is loaded from the second stage, as the internal reset register is, so both change at the same edge.
  always_ff @(posedge clk) begin
    reset_copy <= reset_request;
  end

  assign rst = test_mode ? !rst_n : reset_copy;

  assign s_axis_tready = ready & ~rst;
  assign accepted = s_axis_tvalid && s_axis_tready;

  // Follow the item on the port
  // An item is a data frame or a packet, judged by its first beat's TUSER. A data frame closes the port at
  // the edge that accepts its TLAST, and the port opens again only once accept_enable has dropped for the
  // decode and risen after the status beat.
  always_comb begin
    next_state = item_state;
    case (item_state)
      ITEM_IDLE: begin
        if (accepted && s_axis_tuser && !s_axis_tlast) begin
          next_state = ITEM_PACKET;
        end else if (accepted && !s_axis_tuser) begin
          next_state = s_axis_tlast ? ITEM_CLOSED : ITEM_FRAME;
        end
      end
      ITEM_FRAME: begin
        if (accepted && s_axis_tlast) begin
          next_state = ITEM_CLOSED;
        end
      end
      ITEM_PACKET: begin
        if (accepted && s_axis_tlast) begin
          next_state = ITEM_IDLE;
        end
      end
      default: begin
        if (!accept_enable) begin
          next_state = ITEM_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      item_state <= ITEM_IDLE;
      ready <= 1'b1;
      beat_valid <= 1'b0;
    end else begin
      item_state <= next_state;
      ready <= accept_enable && next_state != ITEM_CLOSED;
      beat_valid <= accepted;
    end
  end

  // Load the beat registers in every cycle
  // Only beat_valid marks an accepted beat, so the 100 register inputs need no enable from the handshake.
  always_ff @(posedge clk) begin
    beat_data <= s_axis_tdata;
    beat_user <= s_axis_tuser;
    beat_last <= s_axis_tlast;
    beat_first <= item_state == ITEM_IDLE;
    beat_packet <= item_state == ITEM_IDLE ? s_axis_tuser : item_state == ITEM_PACKET;
  end

  // Check no beat is taken outside idle and load
  always @(posedge clk) begin
    if (!rst) begin
      accepted_in_load: assert (!accepted || accept_enable);
    end
  end

endmodule
