// Check-state memory
module check_state_memory
  import ldpc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  read_valid_a,
  input  logic [5:0]            read_address_a,
  input  logic                  write_valid_a,
  input  logic [5:0]            write_address_a,
  input  logic [STATE_BITS-1:0] write_data_a,
  input  logic                  read_valid_b,
  input  logic [5:0]            read_address_b,
  input  logic                  write_valid_b,
  input  logic [5:0]            write_address_b,
  input  logic [STATE_BITS-1:0] write_data_b,
  output logic [STATE_BITS-1:0] read_data
);

  localparam int WORD_BITS = 256;

  logic                  request_a;
  logic                  request_b;
  logic                  ram_enable;
  logic                  ram_write;
  logic [5:0]            ram_address;
  logic [STATE_BITS-1:0] ram_write_data;
  logic [WORD_BITS-1:0]  ram_read_data;

  assign request_a = read_valid_a | write_valid_a;
  assign request_b = read_valid_b | write_valid_b;

  // Merge the two units, whose access slots never coincide
  always_ff @(posedge clk) begin
    if (rst) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
    end else begin
      ram_enable <= request_a | request_b;
      ram_write <= write_valid_a | write_valid_b;
    end
  end

  always_ff @(posedge clk) begin
    ram_address <= ({6{read_valid_a}} & read_address_a)
                 | ({6{write_valid_a}} & write_address_a)
                 | ({6{read_valid_b}} & read_address_b)
                 | ({6{write_valid_b}} & write_address_b);
    ram_write_data <= ({STATE_BITS{write_valid_a}} & write_data_a)
                    | ({STATE_BITS{write_valid_b}} & write_data_b);
  end

  fakeram7_64x256 u_ram (
    .clk     (clk),
    .ce_in   (ram_enable),
    .we_in   (ram_write),
    .addr_in (ram_address),
    .wd_in   ({{(WORD_BITS - STATE_BITS){1'b0}}, ram_write_data}),
    .rd_out  (ram_read_data)
  );

  // Register the read data beside the macro
  always_ff @(posedge clk) begin
    read_data <= ram_read_data[STATE_BITS-1:0];
  end

  // Check that the access slots of the two units never meet
  always @(posedge clk) begin
    if (!rst) begin
      single_unit_request: assert (!(request_a && request_b));
      single_access_a: assert (!(read_valid_a && write_valid_a));
      single_access_b: assert (!(read_valid_b && write_valid_b));
    end
  end

endmodule
