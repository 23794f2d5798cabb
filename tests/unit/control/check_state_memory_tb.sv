// Check-state memory testbench
module check_state_memory_tb;
  import ldpc_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  logic                  read_valid_a = 1'b0;
  logic [5:0]            read_address_a = '0;
  logic                  write_valid_a = 1'b0;
  logic [5:0]            write_address_a = '0;
  logic [STATE_BITS-1:0] write_data_a = '0;
  logic                  read_valid_b = 1'b0;
  logic [5:0]            read_address_b = '0;
  logic                  write_valid_b = 1'b0;
  logic [5:0]            write_address_b = '0;
  logic [STATE_BITS-1:0] write_data_b = '0;
  logic [STATE_BITS-1:0] read_data;

  check_state_memory u_memory (.*);

  logic [STATE_BITS-1:0] expected [64];
  int                    errors = 0;
  int                    collide = 0;

  // Make a recognizable word
  function automatic logic [STATE_BITS-1:0] pattern(input int address, input int round);
    logic [STATE_BITS-1:0] word;
    for (int part = 0; part < (STATE_BITS + 31) / 32; part++) begin
      word[32*part +: 32] = 32'(address * 7919 + round * 104729 + part * 31);
    end
    return word;
  endfunction

  // Issue one request from a unit and drop it after a cycle
  task automatic request(input bit unit_b, input bit write, input int address, input logic [STATE_BITS-1:0] data);
    #0.5;
    if (unit_b) begin
      read_valid_b = !write;
      write_valid_b = write;
      read_address_b = 6'(address);
      write_address_b = 6'(address);
      write_data_b = data;
    end else begin
      read_valid_a = !write;
      write_valid_a = write;
      read_address_a = 6'(address);
      write_address_a = 6'(address);
      write_data_a = data;
    end
    @(posedge clk);
    #0.5;
    read_valid_a = 1'b0;
    write_valid_a = 1'b0;
    read_valid_b = 1'b0;
    write_valid_b = 1'b0;
  endtask

  // Read and compare the word READ_LATENCY cycles after the request
  task automatic read_check(input bit unit_b, input int address);
    request(unit_b, 1'b0, address, '0);
    repeat (READ_LATENCY - 1) @(posedge clk);
    #0.2;
    if (read_data != expected[address]) begin
      $display("FAIL read of address %0d by unit %s", address, unit_b ? "B" : "A");
      errors++;
    end
  endtask

  initial begin
    void'($value$plusargs("collide=%d", collide));
    repeat (3) @(posedge clk);
    #0.5;
    rst = 1'b0;

    $display("writing all words from both units");
    for (int address = 0; address < 64; address++) begin
      expected[address] = pattern(address, 0);
      request(address % 2 == 1, 1'b1, address, expected[address]);
    end

    $display("reading back with three cycles of latency");
    for (int address = 0; address < 64; address++) begin
      read_check(address % 3 == 0, address);
    end

    $display("overwriting every word");
    for (int address = 0; address < 64; address++) begin
      expected[address] = pattern(address, 1);
      request(address % 2 == 0, 1'b1, address, expected[address]);
      read_check(address % 2 == 1, address);
    end

    if (collide != 0) begin
      $display("requesting from both units in one cycle");
      #0.5;
      read_valid_a = 1'b1;
      read_valid_b = 1'b1;
      @(posedge clk);
      @(posedge clk);
    end

    if (errors == 0) begin
      $display("CHECK STATE PASS");
    end else begin
      $display("CHECK STATE FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
