// Reset synchronizer and clock gate testbench
module reset_clock_tb;

  logic clk;
  logic rst_n;
  logic test_mode;
  logic rst;
  logic enable;
  logic test_enable;
  logic gated_clock;
  int   errors;
  int   gated_edges;
  int   expected_edges;

  reset_sync u_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clock (gated_clock)
  );

  initial clk = 1'b0;
  always #5 clk = !clk;

  // Count the gated clock edges
  always @(posedge gated_clock) begin
    gated_edges++;
  end

  // Report a mismatch
  function automatic void fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
  endfunction

  // Check the reset output after a number of edges
  task automatic expect_reset(input logic value, input string step);
    if (rst !== value) begin
      fail($sformatf("%s: rst is %b", step, rst));
    end
  endtask

  initial begin
    errors = 0;
    gated_edges = 0;
    test_mode = 1'b0;
    test_enable = 1'b0;
    enable = 1'b0;

    // Assert and release the reset through two edges
    $display("reset_clock_tb: reset synchronizer");
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #3 rst_n = 1'b0;
    @(posedge clk);
    #1 expect_reset(1'b0, "one edge after assertion");
    @(posedge clk);
    #1 expect_reset(1'b1, "two edges after assertion");
    #3 rst_n = 1'b1;
    @(posedge clk);
    #1 expect_reset(1'b1, "one edge after release");
    @(posedge clk);
    #1 expect_reset(1'b0, "two edges after release");

    // Follow rst_n at once in test mode
    test_mode = 1'b1;
    #1 rst_n = 1'b0;
    #1 expect_reset(1'b1, "test mode assertion");
    rst_n = 1'b1;
    #1 expect_reset(1'b0, "test mode release");
    test_mode = 1'b0;

    // Pass clock edges only for an enable set before the rising edge
    $display("reset_clock_tb: clock gate");
    @(negedge clk);
    gated_edges = 0;
    expected_edges = 0;
    for (int cycle = 0; cycle < 200; cycle++) begin
      enable = ($urandom_range(0, 1) == 1);
      test_enable = ($urandom_range(0, 7) == 0);
      if (enable || test_enable) begin
        expected_edges++;
      end
      @(posedge clk);
      #2 enable = ($urandom_range(0, 1) == 1);
      test_enable = ($urandom_range(0, 1) == 1);
      @(negedge clk);
      if (gated_clock !== 1'b0) begin
        fail("gated clock high while the clock is low");
      end
    end
    if (gated_edges != expected_edges) begin
      fail($sformatf("%0d gated edges, expected %0d", gated_edges, expected_edges));
    end
    $display("reset_clock_tb: %0d gated edges, %0d errors", gated_edges, errors);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule
