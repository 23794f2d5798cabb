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

  // Synchronize assertion and release through two flops
  // The flops have no asynchronous reset, because the scan flops of the library have none.
  always_ff @(posedge clk) begin
    stage_first <= !rst_n;
    stage_second <= stage_first;
  end

  // Bypass the synchronizer in test mode
  assign rst = test_mode ? !rst_n : stage_second;

  // Share the first stage with the second-stage copies at the stream edges
  assign reset_request = stage_first;

endmodule
