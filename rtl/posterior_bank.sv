// Posterior bank
module posterior_bank
  import ldpc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   request_valid,
  input  logic                   request_write,
  input  logic [7:0]             request_address,
  input  logic [VECTOR_BITS-1:0] write_data,
  output logic [VECTOR_BITS-1:0] read_data
);

  localparam int WORD_BITS = 128;

  logic                   ram_enable;
  logic                   ram_write;
  logic [7:0]             ram_address;
  logic [VECTOR_BITS-1:0] ram_write_data;
  logic [WORD_BITS-1:0]   ram_read_data;

  // Register the request beside the macro
  always_ff @(posedge clk) begin
    if (rst) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
    end else begin
      ram_enable <= request_valid;
      ram_write <= request_write;
    end
  end

  always_ff @(posedge clk) begin
    ram_address <= request_address;
    ram_write_data <= write_data;
  end

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (ram_enable),
    .we_in   (ram_write),
    .addr_in (ram_address),
    .wd_in   ({{(WORD_BITS - VECTOR_BITS){1'b0}}, ram_write_data}),
    .rd_out  (ram_read_data)
  );

  // Register the read data beside the macro
  always_ff @(posedge clk) begin
    read_data <= ram_read_data[VECTOR_BITS-1:0];
  end

endmodule
