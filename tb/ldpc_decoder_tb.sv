// Decoder top-level testbench
`timescale 1ns/1ps

module ldpc_decoder_tb;

  localparam int ITEM_LIMIT = 4096;
  localparam int FRAME_WATCHDOG_CYCLES = 60000;
  localparam int PROGRESS_WATCHDOG_CYCLES = 20000;
  localparam int SETTLE_CYCLES = 1000;
  localparam int RESET_CYCLES = 5;
  localparam int CODEWORD_CYCLE_BUDGET = 7500;
  localparam int FIGURE_ITERATIONS = 8;
  localparam int STATUS_TO_READY_EDGES = 2;
  localparam int STATUS_HOLD_LIMIT = 20;
  localparam int READY_RUN_LIMIT = 8;
  localparam int RESET_EDGES = 3;

  typedef enum logic [2:0] {
    PORT_IDLE,
    PORT_FRAME,
    PORT_PACKET,
    PORT_CLOSED,
    PORT_REOPEN
  } port_state_t;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [95:0] s_axis_tdata = '0;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_out;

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
    // Keep scan_en low, because in the stitched netlist that the gate-level runs repeat it shifts every chain
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // Run settings
  real   period_ns = 0.889;
  string test_name = "workload";
  string case_directory = "tests/cases";
  string case_name = "";
  int    seed = 0;
  bit    random_flow = 1'b0;
  int    gap_percent = 0;
  int    ready_low_percent = 0;
  bit    hold_ready = 1'b0;

  // Random output ready and status hold
  bit ready_level = 1'b1;
  int ready_run_left = 0;
  bit status_seen = 1'b0;
  int status_hold_left = 0;

  // Case contents
  logic [99:0] inputs [ITEM_LIMIT];
  logic [67:0] expected [ITEM_LIMIT];
  int          expected_index = 0;
  int          case_cycle_limit = 0;

  // Cycle counters
  int cycle = 0;
  int case_start_cycle = 0;
  int last_input_cycle = 0;
  int last_progress_cycle = 0;
  int frame_start_cycle = 0;
  int status_cycle = 0;

  // Bench copy of the reset synchronizer, bypassed in test mode
  // The two synchronizer stages feed a third register level, the internal reset and the slice copies.
  bit reset_first_stage = 1'b1;
  bit reset_second_stage = 1'b1;
  bit reset_register = 1'b1;
  bit reset_active = 1'b1;
  bit reset_seen = 1'b0;
  bit judging = 1'b0;

  // Reset latencies seen at the ports
  bit rst_n_seen = 1'b0;
  int fall_cycle = 0;
  int rise_cycle = 0;
  int input_close_edges = -1;
  int output_close_edges = -1;
  int input_open_edges = -1;
  bit reset_window = 1'b0;
  int window_input_transfers = 0;
  int window_output_transfers = 0;
  bit access_pending = 1'b0;
  int offer_cycle = 0;

  // Port state and held output beat
  port_state_t port_state = PORT_IDLE;
  int          reopen_edges_left = 0;
  bit          input_transfer = 1'b0;
  bit          output_transfer = 1'b0;
  bit          output_stalled = 1'b0;
  logic [63:0] stalled_data = '0;
  logic        stalled_last = 1'b0;

  // Monitor counters
  int matched_beats = 0;
  int output_frame = 0;
  int output_beat = 0;
  int dropped_beats = 0;
  int total_frames = 0;
  int closed_offer_cycles = 0;
  int held_status_beats = 0;
  int status_hold_cycles = 0;
  int largest_codeword_cycles = -1;
  bit failed = 1'b0;

  // Stop the run at the first fault
  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("[cycle %0d] %s", cycle, message);
      $display("BENCH FAIL");
      $finish;
    end
    forever @(posedge clk);
  endtask

  // Decode a status word
  function automatic string status_text(input logic [63:0] word);
    return $sformatf("iterations %0d pass %0d length_error %0d user_error %0d rejected %0d limit %0d other_bits 0x%0h",
                     word[3:0], word[4], word[5], word[6], word[7], word[11:8], word[63:12]);
  endfunction

  // Read the clock period and generate the clock
  initial begin : clock_generator
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0);
      clk = 1'b1;
      #(high_ps / 1000.0);
      clk = 1'b0;
    end
  end

  // Check the port rules at one edge
  task automatic check_ports();
    if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tdata, scan_out})) begin
      fail($sformatf("unknown value after reset: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b m_axis_tdata %h scan_out %b",
                     s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tdata, scan_out));
    end

    // Check TLAST only with TVALID
    if (!m_axis_tvalid && m_axis_tlast) begin
      fail($sformatf("m_axis_tlast high while m_axis_tvalid is low (port state %s, reset %0d)",
                     port_state.name(), reset_active));
    end

    // Check both ports closed in reset
    // The port stays open, as the frame state allows, up to the edge at which the internal reset rises.
    if (reset_active) begin
      assert (!s_axis_tready)
      else fail("s_axis_tready high while the internal reset is active");
      assert (!m_axis_tvalid)
      else fail("m_axis_tvalid high while the internal reset is active");
    end

    // Check no beat enters from a frame's TLAST until the port reopens
    if (input_transfer && port_state == PORT_CLOSED) begin
      fail("beat accepted between a data frame's TLAST and its status beat");
    end
    if (input_transfer && port_state == PORT_REOPEN) begin
      fail($sformatf("beat accepted at edge %0d after the status beat, before the port may reopen at edge %0d",
                     cycle - status_cycle, STATUS_TO_READY_EDGES + 1));
    end

    // Check the input port against the frame state
    // Until the internal reset rises, the block runs normally, so the port stays ready after rst_n falls.
    if (!reset_active && port_state == PORT_CLOSED) begin
      assert (!s_axis_tready)
      else fail("s_axis_tready high between a frame's last accepted beat and its accepted status beat");
    end
    if (!reset_active && port_state == PORT_REOPEN) begin
      assert (!s_axis_tready)
      else fail($sformatf("s_axis_tready high at edge %0d after the status beat, expected low until edge %0d",
                          cycle - status_cycle, STATUS_TO_READY_EDGES + 1));
    end
    if (!reset_active && port_state inside {PORT_IDLE, PORT_FRAME, PORT_PACKET}) begin
      assert (s_axis_tready)
      else fail($sformatf("s_axis_tready low in idle or while a frame or packet loads (port state %s, last status beat at cycle %0d)",
                          port_state.name(), status_cycle));
    end

    // Check no output outside a frame's unload
    if (!reset_active && port_state != PORT_CLOSED) begin
      assert (!m_axis_tvalid)
      else fail($sformatf("m_axis_tvalid high while no accepted frame awaits its output (port state %s)", port_state.name()));
    end

    // Check a stalled beat holds
    if (output_stalled && !reset_active) begin
      assert (m_axis_tvalid && m_axis_tdata == stalled_data && m_axis_tlast == stalled_last)
      else fail($sformatf("output beat changed before it was accepted: held tdata %h tlast %b, now tvalid %b tdata %h tlast %b",
                          stalled_data, stalled_last, m_axis_tvalid, m_axis_tdata, m_axis_tlast));
    end
  endtask

  // Compare an accepted output beat with the expected stream
  task automatic check_output_beat();
    logic [67:0] item;
    logic [63:0] word;
    int          codeword_cycles;
    item = expected[expected_index];
    word = item[63:0];

    // Drop the rest of a frame cut by a reset
    if (item[67:65] == 3'b001) begin
      if (output_beat > 0 || !rst_n) begin
        dropped_beats++;
        $display("[cycle %0d] beat past the cut of the expected stream at the reset, not compared: tdata %h tlast %b",
                 cycle, m_axis_tdata, m_axis_tlast);
        if (m_axis_tlast) begin
          output_beat = 0;
        end
        return;
      end
      fail($sformatf("case %s: output beat before the reset that the expected stream does not hold: tdata %h tlast %b",
                     case_name, m_axis_tdata, m_axis_tlast));
    end
    if (item[67:65] != 3'b000) begin
      fail($sformatf("case %s: extra output beat after %0d expected beats: tdata %h tlast %b",
                     case_name, matched_beats, m_axis_tdata, m_axis_tlast));
    end

    // Compare data and last
    if (m_axis_tdata !== word || m_axis_tlast !== item[64]) begin
      if (item[64] || m_axis_tlast) begin
        $display("  expected status: %s", status_text(word));
        $display("  got status:      %s", status_text(m_axis_tdata));
        fail($sformatf("case %s, output frame %0d, beat %0d (status): expected tdata %h tlast %b, got tdata %h tlast %b",
                       case_name, output_frame, output_beat, word, item[64], m_axis_tdata, m_axis_tlast));
      end
      fail($sformatf("case %s, output frame %0d, beat %0d: expected tdata %h tlast %b, got tdata %h tlast %b (differing bits %h)",
                     case_name, output_frame, output_beat, word, item[64], m_axis_tdata, m_axis_tlast,
                     word ^ m_axis_tdata));
    end
    matched_beats++;
    expected_index++;
    output_beat++;

    // Report a finished frame
    if (m_axis_tlast) begin
      codeword_cycles = cycle - frame_start_cycle + 1;
      $display("[cycle %0d] case %s output frame %0d done: %s, %0d cycles from first input beat",
               cycle, case_name, output_frame, status_text(m_axis_tdata), codeword_cycles);
      if (!random_flow && int'(m_axis_tdata[3:0]) == FIGURE_ITERATIONS && codeword_cycles > largest_codeword_cycles) begin
        largest_codeword_cycles = codeword_cycles;
      end
      output_frame++;
      total_frames++;
      output_beat = 0;
    end
  endtask

  // Follow the input port state
  task automatic track_ports();
    if (s_axis_tvalid && port_state inside {PORT_CLOSED, PORT_REOPEN} && !reset_active) begin
      closed_offer_cycles++;
    end
    if (input_transfer) begin
      last_progress_cycle = cycle;
      last_input_cycle = cycle;
      if (port_state == PORT_IDLE) begin
        port_state = s_axis_tuser ? PORT_PACKET : PORT_FRAME;
        if (!s_axis_tuser) begin
          frame_start_cycle = cycle;
        end
      end
      if (s_axis_tlast) begin
        port_state = (port_state == PORT_FRAME) ? PORT_CLOSED : PORT_IDLE;
      end
    end

    // Count the edges after the status beat
    if (port_state == PORT_REOPEN) begin
      reopen_edges_left--;
      if (reopen_edges_left == 0) begin
        port_state = PORT_IDLE;
      end
    end
    if (output_transfer) begin
      last_progress_cycle = cycle;
      if (m_axis_tlast) begin
        status_seen = 1'b0;
      end
      if (m_axis_tlast && port_state == PORT_CLOSED) begin
        status_cycle = cycle;
        reopen_edges_left = STATUS_TO_READY_EDGES;
        port_state = (STATUS_TO_READY_EDGES > 0) ? PORT_REOPEN : PORT_IDLE;
      end
    end
    if (reset_active) begin
      port_state = PORT_IDLE;
      status_seen = 1'b0;
    end
  endtask

  // Internal reset after the coming edge
  function automatic bit reset_after_edge();
    return test_mode ? !rst_n : reset_register;
  endfunction

  // Edges at which the ports follow rst_n
  function automatic int reset_edges();
    return test_mode ? 0 : RESET_EDGES;
  endfunction

  // Count the edges from each change of rst_n to the change at the ports
  // An observation counts the edges that rst_n has passed since it changed, because the values seen here
  // are those after the last edge.
  task automatic measure_reset_latency();
    if (!rst_n && rst_n_seen) begin
      fall_cycle = cycle;
      input_close_edges = -1;
      output_close_edges = -1;
    end
    if (rst_n && !rst_n_seen) begin
      rise_cycle = cycle;
      input_open_edges = -1;
    end
    rst_n_seen = rst_n;
    if (input_close_edges < 0 && !s_axis_tready) begin
      input_close_edges = cycle - fall_cycle;
    end
    if (output_close_edges < 0 && !m_axis_tvalid) begin
      output_close_edges = cycle - fall_cycle;
    end
    if (rst_n && input_open_edges < 0 && s_axis_tready) begin
      input_open_edges = cycle - rise_cycle;
    end
    if (reset_window && input_transfer) begin
      window_input_transfers++;
    end
    if (reset_window && output_transfer) begin
      window_output_transfers++;
    end
  endtask

  // Judge the values the next rising edge sees
  task automatic observe();
    cycle++;
    input_transfer = s_axis_tvalid && s_axis_tready;
    output_transfer = m_axis_tvalid && m_axis_tready;
    reset_active = test_mode ? !rst_n : reset_register;
    measure_reset_latency();
    if (judging) begin
      check_ports();
      if (output_transfer) begin
        check_output_beat();
      end
      track_ports();
    end
    output_stalled = judging && m_axis_tvalid && !m_axis_tready;
    stalled_data = m_axis_tdata;
    stalled_last = m_axis_tlast;

    // Step the reset synchronizer copy
    if (reset_active) begin
      reset_seen = 1'b1;
      access_pending = 1'b1;
    end
    reset_register = reset_second_stage;
    reset_second_stage = reset_first_stage;
    reset_first_stage = !rst_n;
    if (reset_seen && !reset_after_edge()) begin
      judging = 1'b1;
    end

    // Check the watchdogs
    if (cycle - last_progress_cycle > PROGRESS_WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: no beat accepted on either port for %0d cycles (case %s, waiting for beat %0d of output frame %0d, %0d expected beats received)",
                     PROGRESS_WATCHDOG_CYCLES, case_name, output_beat, output_frame, matched_beats));
    end
    if (case_cycle_limit > 0 && cycle - case_start_cycle > case_cycle_limit) begin
      fail($sformatf("watchdog: case %s ran past %0d cycles", case_name, case_cycle_limit));
    end
  endtask

  // Advance one clock cycle
  // A process woken by the rising edge can run, and have its writes applied, before the design's registers
  // take that edge in this simulator. The bench therefore drives its inputs a tenth of a period after each
  // rising edge, as a register upstream would, and samples the ports late in the cycle.
  task automatic tick();
    @(negedge clk);
    #(period_ns * 0.25);
    observe();
    @(posedge clk);
    #(period_ns * 0.1);
    if (random_flow && !hold_ready) begin
      drive_output_ready();
    end
  endtask

  // Advance one clock cycle with rst_n changing just before the edge
  // In zero-delay simulation the edge still captures the new level. The ports are observed after the change,
  // because with test_mode high it reaches them at once.
  task automatic tick_changing_reset(input bit level);
    @(negedge clk);
    #(period_ns * 0.4);
    rst_n = level;
    #(period_ns * 0.05);
    observe();
    @(posedge clk);
    #(period_ns * 0.1);
  endtask

  // Draw m_axis_tready in runs of 1 to 8 cycles, and hold each status beat 1 to 20 cycles
  // Runs of low ready fill both entries of the output slice, and a single high cycle then drops ready
  // again with the second entry still full.
  task automatic drive_output_ready();
    if (m_axis_tvalid && m_axis_tlast) begin
      if (!status_seen) begin
        status_seen = 1'b1;
        status_hold_left = $urandom_range(STATUS_HOLD_LIMIT, 1);
        held_status_beats++;
      end
      m_axis_tready = (status_hold_left == 0);
      if (status_hold_left > 0) begin
        status_hold_left--;
        status_hold_cycles++;
      end
      return;
    end
    if (ready_run_left == 0) begin
      ready_level = ($urandom_range(99, 0) >= ready_low_percent);
      ready_run_left = $urandom_range(READY_RUN_LIMIT, 1);
    end
    ready_run_left--;
    m_axis_tready = ready_level;
  endtask

  // Read one case's files
  task automatic load_case(input string name);
    string input_path;
    string output_path;
    int    file;
    int    stream_ends;
    input_path = {case_directory, "/", name, ".in.hex"};
    output_path = {case_directory, "/", name, ".out.hex"};

    // Check both files exist
    file = $fopen(input_path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", input_path));
    end
    $fclose(file);
    file = $fopen(output_path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", output_path));
    end
    $fclose(file);

    // Fill with end markers and read
    for (int index = 0; index < ITEM_LIMIT; index++) begin
      inputs[index] = '1;
      expected[index] = '1;
    end
    $readmemh(input_path, inputs);
    $readmemh(output_path, expected);

    // Size the watchdog from the input frames and resets
    stream_ends = 1;
    for (int index = 0; index < ITEM_LIMIT && inputs[index][99:98] != 2'b11; index++) begin
      if (inputs[index][99:98] == 2'b01 || (inputs[index][99:98] == 2'b00 && inputs[index][96])) begin
        stream_ends++;
      end
    end
    case_name = name;
    case_cycle_limit = FRAME_WATCHDOG_CYCLES * stream_ends;
    case_start_cycle = cycle;
    last_progress_cycle = cycle;
    expected_index = 0;
    matched_beats = 0;
    output_frame = 0;
    output_beat = 0;
    dropped_beats = 0;
    closed_offer_cycles = 0;
    held_status_beats = 0;
    status_hold_cycles = 0;
    $display("[cycle %0d] case %s: %0d frames, packets and resets, watchdog %0d cycles, test_mode %0d",
             cycle, name, stream_ends - 1, case_cycle_limit, test_mode);
  endtask

  // Offer one beat and hold it until accepted
  // A closed port gets the beat at once, so the input is offered a beat in every cycle until it reopens.
  task automatic send_beat(input logic [99:0] item, input bit at_once);
    int gap;
    gap = 0;
    if (random_flow && !at_once && !(port_state inside {PORT_CLOSED, PORT_REOPEN}) && $urandom_range(99, 0) < gap_percent) begin
      gap = $urandom_range(4, 1);
    end

    // Put noise on the lines while TVALID is low
    s_axis_tvalid = 1'b0;
    repeat (gap) begin
      s_axis_tdata = {$urandom, $urandom, $urandom};
      s_axis_tuser = 1'($urandom);
      s_axis_tlast = 1'($urandom);
      tick();
    end
    s_axis_tdata = item[95:0];
    s_axis_tuser = item[97];
    s_axis_tlast = item[96];
    s_axis_tvalid = 1'b1;
    offer_cycle = cycle + 1;
    do begin
      tick();
    end while (!input_transfer);

    // Check the first beat after a reset is taken at the first edge after the reset ends
    if (access_pending) begin
      check_access();
    end
  endtask

  // Check the release latency and the first access after a reset
  task automatic check_access();
    int ready_cycle;
    int expected_cycle;
    access_pending = 1'b0;
    ready_cycle = rise_cycle + reset_edges();
    expected_cycle = (offer_cycle > ready_cycle) ? offer_cycle : ready_cycle;
    if (input_open_edges != reset_edges()) begin
      fail($sformatf("s_axis_tready high %0d edges after rst_n rose, expected %0d (test_mode %0d)",
                     input_open_edges, reset_edges(), test_mode));
    end
    if (cycle != expected_cycle) begin
      fail($sformatf("first beat after the reset offered after edge %0d and accepted at edge %0d after rst_n rose, expected at edge %0d",
                     offer_cycle - rise_cycle, cycle - rise_cycle + 1, expected_cycle - rise_cycle + 1));
    end
    $display("[cycle %0d] s_axis_tready high %0d edges after rst_n rose, first beat offered after edge %0d and accepted at edge %0d",
             cycle, input_open_edges, offer_cycle - rise_cycle, cycle - rise_cycle + 1);
  endtask

  // Apply a reset marker of the input file
  task automatic apply_reset(input logic [99:0] item);
    int idle_cycles;
    int outputs_before;
    int low_cycles;
    bit mid_cycle;
    int idle_after;
    bit hold_output;
    bit before_edge;
    bit accept_held;
    bit input_idle;
    int idle_ticks;
    string timing;
    idle_cycles = int'(item[31:0]);
    outputs_before = int'(item[63:32]);
    low_cycles = int'(item[71:64]);
    mid_cycle = item[72];
    hold_output = item[73];
    before_edge = item[74];
    accept_held = item[75];
    idle_after = int'(item[87:80]);

    // Wait for the idle time, the output beats and the port to reopen after a status beat
    s_axis_tvalid = 1'b0;
    while (cycle - last_input_cycle < idle_cycles || matched_beats < outputs_before || port_state == PORT_REOPEN) begin
      tick();
    end

    // Stall the output until its next beat waits at the port
    if (hold_output) begin
      hold_ready = 1'b1;
      m_axis_tready = 1'b0;
      while (!m_axis_tvalid) begin
        tick();
      end
      $display("[cycle %0d] output beat held at the port: tdata %h tlast %b", cycle, m_axis_tdata, m_axis_tlast);
    end
    timing = before_edge ? "0.9 of a period after an edge" : mid_cycle ? "0.3 of a period after an edge" :
             "0.1 of a period after an edge";
    $display("[cycle %0d] reset %s for %0d cycles, %0d cycles after the last input beat, after %0d output beats, test_mode %0d",
             cycle, timing, low_cycles, cycle - last_input_cycle, matched_beats, test_mode);

    // Offer a beat and take output through the reset
    // The input is offered a one-beat packet. A beat taken before the reset acts is lost with the reset, so
    // a rejected-packet flag in the next status word shows a beat taken after it. A held beat stays held
    // unless the marker accepts it as rst_n falls.
    input_idle = (port_state == PORT_IDLE);
    hold_ready = 1'b1;
    m_axis_tready = !hold_output || accept_held;
    s_axis_tdata = '0;
    s_axis_tuser = 1'b1;
    s_axis_tlast = 1'b1;
    s_axis_tvalid = 1'b1;
    window_input_transfers = 0;
    window_output_transfers = 0;
    reset_window = 1'b1;

    // Pull rst_n low
    if (before_edge) begin
      tick_changing_reset(1'b0);
      repeat (low_cycles - 1) tick();
    end else begin
      if (mid_cycle) begin
        #(period_ns * 0.2);
        low_cycles++;
      end
      rst_n = 1'b0;
      repeat (low_cycles) tick();
    end

    // Release with the input idle and the output ready
    // The lines carry a one-beat packet, which no cycle may take.
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b1;
    if (before_edge) begin
      tick_changing_reset(1'b1);
    end else begin
      rst_n = 1'b1;
    end

    // Keep the input idle until the reset ends and for the idle time
    idle_ticks = 0;
    while (reset_after_edge() || idle_ticks < idle_after) begin
      tick();
      idle_ticks++;
    end
    reset_window = 1'b0;
    hold_ready = 1'b0;
    if (idle_after > 0) begin
      $display("[cycle %0d] input idle for %0d cycles after the reset", cycle, idle_ticks);
    end

    // Check the assertion latency at both ports
    $display("[cycle %0d] after rst_n fell: s_axis_tready low from edge %0d, m_axis_tvalid low from edge %0d, %0d input and %0d output beats accepted",
             cycle, input_close_edges, output_close_edges, window_input_transfers, window_output_transfers);
    if (input_idle && (input_close_edges != reset_edges() || window_input_transfers != reset_edges())) begin
      fail($sformatf("idle input after rst_n fell: s_axis_tready low from edge %0d with %0d beats accepted, expected edge %0d and %0d beats (test_mode %0d)",
                     input_close_edges, window_input_transfers, reset_edges(), reset_edges(), test_mode));
    end
    if (hold_output && !accept_held && (output_close_edges != reset_edges() || window_output_transfers != 0)) begin
      fail($sformatf("held output beat after rst_n fell: m_axis_tvalid low from edge %0d, expected edge %0d (test_mode %0d)",
                     output_close_edges, reset_edges(), test_mode));
    end
    if (hold_output && accept_held && window_output_transfers != (test_mode ? 0 : 1)) begin
      fail($sformatf("held output beat with m_axis_tready high as rst_n fell: %0d beats accepted, expected %0d (test_mode %0d)",
                     window_output_transfers, test_mode ? 0 : 1, test_mode));
    end

    // Pass the marker of the expected stream
    last_progress_cycle = cycle;
    if (expected[expected_index][67:65] != 3'b001) begin
      fail($sformatf("case %s: reset reached with expected beat %0d of output frame %0d still missing",
                     case_name, output_beat, output_frame));
    end
    expected_index++;
    output_beat = 0;
  endtask

  // Drive one case and wait for all its output
  task automatic run_case(input string name);
    int  index;
    bit  after_reset;
    load_case(name);
    index = 0;
    after_reset = 1'b1;
    while (inputs[index][99:98] != 2'b11) begin
      if (inputs[index][99:98] == 2'b00) begin
        send_beat(inputs[index], after_reset);
        after_reset = 1'b0;
      end else if (inputs[index][99:98] == 2'b01) begin
        apply_reset(inputs[index]);
        after_reset = 1'b1;
      end else begin
        fail($sformatf("case %s: unknown input item %0d: %h", name, index, inputs[index]));
      end
      index++;
    end

    // Offer a one-beat packet behind the last frame, which the port must refuse until it reopens
    if (port_state == PORT_CLOSED) begin
      send_beat({2'b00, 1'b1, 1'b1, 96'd0}, 1'b1);
      $display("[cycle %0d] trailing packet beat accepted at edge %0d after the last status beat",
               cycle, cycle - status_cycle);
    end
    s_axis_tvalid = 1'b0;

    // Wait for the expected stream and a quiet settle time
    while (expected[expected_index][67:65] != 3'b111) begin
      if (expected[expected_index][67:65] == 3'b001) begin
        fail($sformatf("case %s: expected stream holds a reset that the input does not apply", name));
      end
      tick();
    end
    repeat (SETTLE_CYCLES) tick();
    if (port_state != PORT_IDLE) begin
      fail($sformatf("case %s: input port state %s at the end, an output frame is still owed", name, port_state.name()));
    end
    $display("[cycle %0d] case %s done: %0d output beats matched, %0d dropped by resets", cycle, name, matched_beats, dropped_beats);
    $display("[cycle %0d] case %s: %0d cycles offered a beat to the closed port, %0d status beats held for %0d cycles",
             cycle, name, closed_offer_cycles, held_status_beats, status_hold_cycles);
  endtask

  // Reset between cases of one run
  // The mode changes while rst_n is low and the synchronizer already holds the reset, so the internal
  // reset stays active through the change.
  task automatic reset_between_cases(input bit next_test_mode);
    rst_n = 1'b0;
    repeat (RESET_CYCLES - 1) tick();
    test_mode = next_test_mode;
    tick();
    rst_n = 1'b1;
    $display("[cycle %0d] reset between cases, test_mode %0d", cycle, test_mode);
  endtask

  // Run the cases of the selected test
  initial begin : main
    string cases [$];
    string test_mode_cases [$];
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_directory));
    if ($value$plusargs("seed=%d", seed)) begin
      random_flow = 1'b1;
      void'($urandom(seed));
      gap_percent = $urandom_range(50, 10);
      ready_low_percent = $urandom_range(70, 20);
    end

    // Map the test to its cases
    case (test_name)
      "errors":       cases = '{"packet_errors", "frame_errors"};
      "reset":        cases = '{"reset_idle", "reset_load", "reset_decode", "reset_unload", "reset_held_status",
                                "reset_idle_before_edge", "reset_load_before_edge", "reset_decode_before_edge",
                                "reset_unload_before_edge", "reset_held_status_before_edge"};
      "reset_idle":   cases = '{"reset_idle", "reset_idle_before_edge"};
      "reset_load":   cases = '{"reset_load", "reset_load_before_edge"};
      "reset_decode": cases = '{"reset_decode", "reset_decode_before_edge"};
      "reset_unload": cases = '{"reset_unload", "reset_held_status", "reset_unload_before_edge",
                                "reset_held_status_before_edge"};
      "convergence":  cases = '{"last_layer", "row0_only", "saturated", "variety", "late_slot"};
      "mixed": begin
        cases = '{"packets", "packet_errors", "frame_errors", "reset_idle", "reset_load", "reset_decode", "reset_unload",
                  "reset_held_status", "reset_idle_before_edge", "reset_load_before_edge", "reset_decode_before_edge",
                  "reset_unload_before_edge", "reset_held_status_before_edge", "limits"};
        test_mode_cases = '{"reset_idle", "reset_load", "reset_decode", "reset_unload", "reset_held_status",
                            "reset_idle_before_edge", "reset_load_before_edge", "reset_decode_before_edge",
                            "reset_unload_before_edge", "reset_held_status_before_edge"};
      end
      default:        cases = '{test_name};
    endcase
    $display("test %s, cases from %s, period %0.3f ns, random flow %0d (seed %0d, gaps %0d%%, ready low %0d%%)",
             test_name, case_directory, period_ns, random_flow, seed, gap_percent, ready_low_percent);

    // Apply the first reset
    repeat (RESET_CYCLES) tick();
    rst_n = 1'b1;
    repeat (3) tick();

    // Run each case
    foreach (cases[number]) begin
      if (number > 0) begin
        reset_between_cases(1'b0);
      end
      run_case(cases[number]);
    end

    // Run the reset cases again with the synchronizer bypassed
    foreach (test_mode_cases[number]) begin
      reset_between_cases(1'b1);
      run_case(test_mode_cases[number]);
    end

    // Report the codeword cycles of the sustained workload
    if (test_name == "workload" && !random_flow) begin
      if (largest_codeword_cycles < 0) begin
        fail("workload: no codeword ran eight iterations");
      end
      $display("FIGURE codeword_cycles %0d", largest_codeword_cycles);
      if (largest_codeword_cycles > CODEWORD_CYCLE_BUDGET) begin
        fail($sformatf("workload: a codeword at eight iterations took %0d cycles, over the budget of %0d",
                       largest_codeword_cycles, CODEWORD_CYCLE_BUDGET));
      end
    end
    $display("test %s: %0d output frames matched at cycle %0d", test_name, total_frames, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
