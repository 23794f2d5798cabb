// Output stream register slice
module stream_out_slice (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        reset_request,
  input  logic        reserve,
  input  logic        push,
  input  logic [64:0] push_beat,
  output logic        room,
  output logic        unload_done,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready
);

  localparam int SLOTS = 2;

  logic                   reset_copy;
  logic                   rst;
  logic [SLOTS-1:0]       slot_valid;
  logic [SLOTS-1:0]       slot_last;
  logic [SLOTS-1:0][63:0] slot_data;
  logic [1:0]             reserved;
  logic [1:0]             next_reserved;
  logic                   pop;

  // Copy the internal reset from the synchronizer's second stage
  // The port handshake is gated by a copy placed here, so that no register outside the slice drives the port.
  // It is loaded from the second stage, as the internal reset register is, so both change at the same edge.
  always_ff @(posedge clk) begin
    reset_copy <= reset_request;
  end

  assign rst = test_mode ? !rst_n : reset_copy;

  // Buffer two beats, the first one driving the port
  assign pop = slot_valid[0] && m_axis_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      slot_last <= '0;
    end else if (pop || !slot_valid[0]) begin
      slot_valid <= slot_valid[1] ? {push, 1'b1} : {1'b0, push};
      slot_last <= slot_valid[1] ? {push_beat[64], slot_last[1]} : {1'b0, push_beat[64]};
    end else if (push) begin
      slot_valid[1] <= 1'b1;
      slot_last[1] <= push_beat[64];
    end
  end

  always_ff @(posedge clk) begin
    if (pop || !slot_valid[0]) begin
      slot_data[0] <= slot_valid[1] ? slot_data[1] : push_beat[63:0];
      slot_data[1] <= push_beat[63:0];
    end else if (push) begin
      slot_data[1] <= push_beat[63:0];
    end
  end

  assign m_axis_tvalid = slot_valid[0] & ~rst;
  assign m_axis_tdata = slot_data[0];
  assign m_axis_tlast = slot_last[0] & ~rst;

  // Count the beats reserved by the packer's reads
  // A read that completes a beat reserves a slot until the port takes the beat, so the slots never
  // overflow while m_axis_tready is low. The packer sees only the registered room.
  assign next_reserved = reserved + 2'(reserve) - 2'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= '0;
      room <= 1'b1;
    end else begin
      reserved <= next_reserved;
      room <= next_reserved < 2'(SLOTS);
    end
  end

  // Report the accepted status beat
  always_ff @(posedge clk) begin
    if (rst) begin
      unload_done <= 1'b0;
    end else begin
      unload_done <= pop && slot_last[0];
    end
  end

  // Check the reservations hold
  always @(posedge clk) begin
    if (!rst) begin
      no_overflow: assert (!push || !slot_valid[1] || pop);
      reserved_in_range: assert (reserved <= 2'(SLOTS));
    end
  end

endmodule
