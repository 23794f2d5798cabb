// Converter and configuration table testbench
module llr_converter_tb;
  import ldpc_pkg::*;

  localparam int LOAD_BITS = 8 + BANKS * VECTOR_BITS;
  localparam int TABLE_BITS = 532;
  localparam int MAX_LINES = 4096;

  logic                              clk;
  logic                              rst;
  logic [95:0]                       s_axis_tdata;
  logic                              s_axis_tuser;
  logic                              s_axis_tlast;
  logic                              s_axis_tvalid;
  logic                              s_axis_tready;
  logic                              accept_enable;
  logic                              load_valid;
  logic [7:0]                        load_address;
  logic [BANKS-1:0][VECTOR_BITS-1:0] load_data;
  logic                              frame_start;
  logic                              frame_loaded;
  logic                              frame_length_error;
  logic                              frame_user_error;
  logic                              staging_write;
  logic [2:0]                        staging_beat;
  logic [87:0]                       staging_data;
  logic                              limit_write;
  logic [3:0]                        limit;
  logic                              commit;
  logic                              packet_rejected;
  logic [ROWS*COLUMNS*5-1:0]         active_shift;
  logic [ROWS*COLUMNS*6-1:0]         active_coefficient;
  logic [3:0]                        active_limit;

  llr_converter dut (.*);

  config_table u_table (
    .clk                (clk),
    .rst                (rst),
    .staging_write      (staging_write),
    .staging_beat       (staging_beat),
    .staging_data       (staging_data),
    .limit_write        (limit_write),
    .limit              (limit),
    .commit             (commit),
    .active_shift       (active_shift),
    .active_coefficient (active_coefficient),
    .active_limit       (active_limit)
  );

  logic [99:0]           stimulus [MAX_LINES];
  logic [LOAD_BITS-1:0]  loads [MAX_LINES];
  logic [7:0]            events [MAX_LINES];
  logic [TABLE_BITS-1:0] tables [64];
  logic [31:0]           counts [3];

  int  load_count;
  int  event_count;
  int  table_count;
  int  errors;
  bit  handshake;
  bit  in_item;
  bit  item_frame;
  bit  frame_closed;
  bit  table_check;
  int  release_delay;
  int  closed_cycles;
  bit  release_pending;

  initial clk = 1'b0;
  always #1 clk = !clk;

  // Report a mismatch
  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endfunction

  // Compare the active table with the next expected one
  function automatic void check_table();
    logic [TABLE_BITS-1:0] expected;
    expected = tables[table_count];
    table_count++;
    if ({active_limit, active_coefficient, active_shift} !== expected) begin
      fail($sformatf("table %0d differs", table_count - 1));
    end
  endfunction

  // Check the outputs at every edge
  always @(posedge clk) begin
    handshake <= s_axis_tvalid && s_axis_tready;
    if (table_check) begin
      check_table();
    end
    table_check <= 1'b0;
    if (rst) begin
      if (s_axis_tready) begin
        fail("ready during reset");
      end
    end else begin
      if (load_valid) begin
        if ({load_data, load_address} !== loads[load_count]) begin
          fail($sformatf("write %0d: address %0d, expected address %0d", load_count, load_address,
                         loads[load_count][7:0]));
        end
        load_count++;
      end
      // A commit comes before the start of a frame that follows its packet at once
      if (commit || packet_rejected) begin
        if (events[event_count] != (commit ? 8'd3 : 8'd4) || (commit && packet_rejected)) begin
          fail($sformatf("packet %s, expected event %h", commit ? "commit" : "reject", events[event_count]));
        end
        event_count++;
        table_check <= 1'b1;
      end
      if (frame_start) begin
        if (events[event_count] != 8'd1) begin
          fail($sformatf("frame start, expected event %h", events[event_count]));
        end
        event_count++;
      end
      if (frame_loaded) begin
        if (events[event_count] != {2'b00, frame_user_error, frame_length_error, 4'd2}) begin
          fail($sformatf("frame end with flags %b%b, expected event %h", frame_user_error, frame_length_error,
                         events[event_count]));
        end
        event_count++;
      end
      if (frame_closed && s_axis_tready) begin
        fail("ready after the last beat of a frame");
      end
      if (!frame_closed && accept_enable && !s_axis_tready) begin
        fail("not ready while enabled");
      end
      if (!accept_enable && s_axis_tready) begin
        fail("ready while not enabled");
      end
    end
  end

  // Track frames and packets at the port
  always @(posedge clk) begin
    if (rst) begin
      in_item <= 1'b0;
      frame_closed <= 1'b0;
    end else begin
      if (s_axis_tvalid && s_axis_tready) begin
        if (!in_item) begin
          item_frame <= !s_axis_tuser;
        end
        in_item <= !s_axis_tlast;
        if (s_axis_tlast && (in_item ? item_frame : !s_axis_tuser)) begin
          frame_closed <= 1'b1;
        end
      end
      if (!accept_enable) begin
        frame_closed <= 1'b0;
      end
    end
  end

  // Drop accept_enable for a while after each loaded frame
  always @(negedge clk) begin
    if (rst) begin
      accept_enable <= 1'b1;
      release_pending <= 1'b0;
    end else if (frame_loaded && !release_pending) begin
      release_pending <= 1'b1;
      release_delay <= $urandom_range(0, 3);
      closed_cycles <= $urandom_range(1, 8);
    end else if (release_pending) begin
      if (release_delay > 0) begin
        release_delay <= release_delay - 1;
      end else if (closed_cycles > 0) begin
        accept_enable <= 1'b0;
        closed_cycles <= closed_cycles - 1;
      end else begin
        accept_enable <= 1'b1;
        release_pending <= 1'b0;
      end
    end
  end

  // Drive the stimulus
  initial begin
    string directory;
    int    line;
    errors = 0;
    load_count = 0;
    event_count = 0;
    table_count = 0;
    table_check = 1'b0;
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/stream/vectors_8";
    end
    $readmemh({directory, "/stimulus.hex"}, stimulus);
    $readmemh({directory, "/loads.hex"}, loads);
    $readmemh({directory, "/events.hex"}, events);
    $readmemh({directory, "/tables.hex"}, tables);
    $readmemh({directory, "/counts.hex"}, counts);
    $display("llr_converter_tb: ENTRIES %0d, vectors from %s", ENTRIES, directory);

    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    check_table();

    line = 0;
    while (stimulus[line][99:98] != 2'b11) begin
      if (stimulus[line][99:98] == 2'b01) begin
        s_axis_tvalid = 1'b0;
        repeat (8) @(negedge clk);
        $display("  reset after %0d writes, %0d events", load_count, event_count);
        rst = 1'b1;
        repeat (int'(stimulus[line][7:0])) @(negedge clk);
        rst = 1'b0;
        if (events[event_count] != 8'd5) begin
          fail($sformatf("reset, expected event %h", events[event_count]));
        end
        event_count++;
        check_table();
      end else begin
        if ($urandom_range(0, 5) == 0) begin
          s_axis_tvalid = 1'b0;
          repeat ($urandom_range(1, 3)) @(negedge clk);
        end
        s_axis_tvalid = 1'b1;
        s_axis_tuser = stimulus[line][97];
        s_axis_tlast = stimulus[line][96];
        s_axis_tdata = stimulus[line][95:0];
        do begin
          @(negedge clk);
        end while (!handshake);
        s_axis_tvalid = 1'b0;
      end
      line++;
      if (line % 500 == 0) begin
        $display("  %0d lines sent, %0d writes checked", line, load_count);
      end
    end
    repeat (30) @(negedge clk);

    if (load_count != counts[0] || event_count != counts[1] || table_count != counts[2]) begin
      fail($sformatf("expected %0d writes, %0d events, %0d tables", counts[0], counts[1], counts[2]));
    end
    $display("llr_converter_tb: %0d lines, %0d writes, %0d events, %0d tables, %0d errors", line, load_count,
             event_count, table_count, errors);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #2000000;
    $display("TEST FAIL: watchdog");
    $finish;
  end

endmodule
