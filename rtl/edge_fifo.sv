// Edge vectors in flight
module edge_fifo (
  input  logic         clk,
  input  logic         write_enable,
  input  logic [5:0]   write_address,
  input  logic [127:0] write_data,
  input  logic         read_enable,
  input  logic [5:0]   read_address,
  output logic [127:0] read_data
);

  logic [63:0] read_low;
  logic [63:0] read_high;

  fakeregfile_64x64 u_ram_low (
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data[63:0]),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_low)
  );

  fakeregfile_64x64 u_ram_high (
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data[127:64]),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_high)
  );

  // Register the read data beside the macros
  always_ff @(posedge clk) begin
    read_data <= {read_high, read_low};
  end

endmodule
