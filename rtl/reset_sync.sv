// Reset synchronizer
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset_request,
  output logic rst
);

  logic stage_first;
  logic stage_second;
  logic internal_reset;

  // Synchronize assertion and release through two flops
  // The flops have no asynchronous reset, because the scan flops of the library have none. The first stage
  // feeds the second stage and nothing else.
  always_ff @(posedge clk) begin
    stage_first <= !rst_n;
    stage_second <= stage_first;
  end

  // Register the internal reset from the second stage
  // The internal reset and the two slice copies form a third register level, each loaded from the second
  // stage, so all three change at the same edge.
  always_ff @(posedge clk) begin
    internal_reset <= stage_second;
  end

  // Bypass the synchronizer in test mode
  assign rst = test_mode ? !rst_n : internal_reset;

  // Share the second stage with the copies at the stream edges
  assign reset_request = stage_second;

endmodule
