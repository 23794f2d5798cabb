// Output packer testbench
module output_packer_tb;
  import ldpc_pkg::*;

  localparam int FRAMES = 5;
  localparam int FRAME_OUTPUT_BEATS = 67;
  localparam int RESET_FRAME = 3;

  logic                              clk;
  logic                              rst;
  logic                              unload_start;
  logic [3:0]                        status_iterations;
  logic                              status_pass;
  logic                              status_length_error;
  logic                              status_user_error;
  logic                              status_packet_rejected;
  logic [3:0]                        status_limit;
  logic                              read_valid;
  logic [7:0]                        read_address;
  logic [BANKS-1:0][VECTOR_BITS-1:0] read_data;
  logic [63:0]                       m_axis_tdata;
  logic                              m_axis_tlast;
  logic                              m_axis_tvalid;
  logic                              m_axis_tready;
  logic                              unload_done;

  output_packer dut (.*);

  logic [23:0] bank_symbols [FRAMES * BANK_WORDS];
  logic [11:0] status [FRAMES];
  logic [64:0] expected [FRAMES * FRAME_OUTPUT_BEATS];

  int   frame;
  int   beat;
  int   errors;
  int   reads;
  int   ready_mode;
  bit   held;
  logic [64:0] held_beat;
  logic [READ_LATENCY-1:0] read_pipe;
  logic [READ_LATENCY-1:0][7:0] address_pipe;

  initial clk = 1'b0;
  always #1 clk = !clk;

  // Report a mismatch
  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endfunction

  // Model the banks: data READ_LATENCY cycles after the request, noise above the symbol
  always @(posedge clk) begin
    read_pipe <= {read_pipe[READ_LATENCY-2:0], read_valid};
    address_pipe <= {address_pipe[READ_LATENCY-2:0], read_address};
    if (read_valid) begin
      reads++;
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      read_data[bank] = {VECTOR_BITS{read_pipe[READ_LATENCY-1]}} ^ VECTOR_BITS'(64'h5a5a_f0f0_3c3c_9696 << 6);
      read_data[bank][5:0] = read_pipe[READ_LATENCY-1] ?
          bank_symbols[frame * BANK_WORDS + int'(address_pipe[READ_LATENCY-1])][6*bank +: 6] : 6'h2a;
    end
  end

  // Check every accepted beat and the stream rules
  always @(posedge clk) begin
    if (rst) begin
      held <= 1'b0;
      if (m_axis_tvalid) begin
        fail("valid during reset");
      end
    end else begin
      if (held && (!m_axis_tvalid || {m_axis_tlast, m_axis_tdata} !== held_beat)) begin
        fail("beat changed before it was accepted");
      end
      held <= m_axis_tvalid && !m_axis_tready;
      held_beat <= {m_axis_tlast, m_axis_tdata};
      if (m_axis_tvalid && m_axis_tready) begin
        if ({m_axis_tlast, m_axis_tdata} !== expected[frame * FRAME_OUTPUT_BEATS + beat]) begin
          fail($sformatf("frame %0d beat %0d: got %h, expected %h", frame, beat, {m_axis_tlast, m_axis_tdata},
                         expected[frame * FRAME_OUTPUT_BEATS + beat]));
        end
        beat++;
      end
    end
  end

  // Drive m_axis_tready: always, randomly, or in long stalls
  always @(negedge clk) begin
    case (ready_mode)
      0: m_axis_tready <= 1'b1;
      1: m_axis_tready <= $urandom_range(0, 2) != 0;
      default: m_axis_tready <= $urandom_range(0, 9) == 0;
    endcase
  end

  // Unload each frame
  initial begin
    string directory;
    int    start_time;
    int    cycles;
    errors = 0;
    reads = 0;
    frame = 0;
    beat = 0;
    ready_mode = 0;
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/stream/vectors_8";
    end
    $readmemh({directory, "/bank_symbols.hex"}, bank_symbols);
    $readmemh({directory, "/status.hex"}, status);
    $readmemh({directory, "/output.hex"}, expected);
    $display("output_packer_tb: ENTRIES %0d, %0d frames", ENTRIES, FRAMES);
    unload_start = 1'b0;
    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    for (frame = 0; frame < FRAMES; frame++) begin
      ready_mode = frame % 3;
      beat = 0;
      reads = 0;
      repeat (frame + 1) @(negedge clk);
      {status_limit, status_packet_rejected, status_user_error, status_length_error, status_pass,
       status_iterations} = status[frame];
      unload_start = 1'b1;
      start_time = $time;
      @(negedge clk);
      unload_start = 1'b0;
      if (frame == RESET_FRAME) begin
        while (beat < 20) begin
          @(negedge clk);
        end
        rst = 1'b1;
        repeat (3) @(negedge clk);
        rst = 1'b0;
        $display("  frame %0d: reset after %0d beats", frame, beat);
        repeat (10) @(negedge clk);
        if (m_axis_tvalid || read_valid) begin
          fail("activity after reset");
        end
        continue;
      end
      while (!unload_done) begin
        @(negedge clk);
      end
      cycles = ($time - start_time) / 2;
      $display("  frame %0d: %0d beats, %0d reads, %0d cycles from start to done, ready mode %0d", frame, beat,
               reads, cycles, ready_mode);
      if (beat != FRAME_OUTPUT_BEATS || reads != BANK_WORDS) begin
        fail($sformatf("frame %0d: %0d beats and %0d reads", frame, beat, reads));
      end
    end
    repeat (10) @(negedge clk);
    $display("output_packer_tb: %0d errors", errors);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #200000;
    $display("TEST FAIL: watchdog");
    $finish;
  end

endmodule
