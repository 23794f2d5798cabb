// Four-state reset check
`timescale 1ns/1ps
module four_state_tb;
  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg  [95:0] s_axis_tdata = 96'd0;
  reg         s_axis_tuser = 1'b0;
  reg         s_axis_tlast = 1'b0;
  reg         s_axis_tvalid = 1'b0;
  reg         m_axis_tready = 1'b1;
  reg         scan_en = 1'b0;
  reg         test_mode = 1'b0;
  reg  [7:0]  scan_in = 8'd0;
  wire        s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire        m_axis_tlast;
  wire        m_axis_tvalid;
  wire [7:0]  scan_out;
  integer     cycle = 0;
  integer     reset_cycles = 6;
  integer     failures = 0;

  ldpc_decoder dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #0.4445 clk = ~clk;

  // Count cycles and release the reset
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == reset_cycles - 1) begin
      rst_n <= 1'b1;
    end
  end

  // Check the control outputs once the reset has passed the synchroniser
  always @(negedge clk) begin
    if (cycle >= 3) begin
      if (^{s_axis_tready, m_axis_tvalid, m_axis_tlast} === 1'bx) begin
        $display("four_state: FAIL cycle %0d: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b", cycle,
                 s_axis_tready, m_axis_tvalid, m_axis_tlast);
        failures = failures + 1;
      end
      if (cycle < reset_cycles + 2 && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)) begin
        $display("four_state: FAIL cycle %0d: a port is open during the reset", cycle);
        failures = failures + 1;
      end
    end
  end

  initial begin
    if ($test$plusargs("no_reset")) begin
      reset_cycles = 0;
      rst_n = 1'b1;
      $display("four_state: running without a reset, which must fail");
    end
    $display("four_state: rst_n low for %0d cycles, then 24 cycles idle", reset_cycles);
    #((reset_cycles + 24) * 0.889);
    if (reset_cycles > 0 && s_axis_tready !== 1'b1) begin
      $display("four_state: FAIL s_axis_tready is %b in idle after the reset", s_axis_tready);
      failures = failures + 1;
    end
    if (failures == 0) begin
      $display("four_state: PASS, no control output unknown after the reset");
    end else begin
      $display("four_state: FAIL, %0d checks failed", failures);
    end
    $finish;
  end
endmodule
