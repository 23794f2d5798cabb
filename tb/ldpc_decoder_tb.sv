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

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_FRAME,
    PORT_PACKET,
    PORT_CLOSED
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
    .scan_en       (1'b0),
    .test_mode     (1'b0),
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

  // Bench copy of the reset synchronizer
  bit reset_first_stage = 1'b1;
  bit reset_active = 1'b1;
  bit reset_seen = 1'b0;
  bit judging = 1'b0;

  // Port state and held output beat
  port_state_t port_state = PORT_IDLE;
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
    if ($isunknown({m_axis_tvalid, m_axis_tlast, s_axis_tready})) begin
      fail($sformatf("unknown value after reset: m_axis_tvalid %b m_axis_tlast %b s_axis_tready %b",
                     m_axis_tvalid, m_axis_tlast, s_axis_tready));
    end
    if (m_axis_tvalid && $isunknown(m_axis_tdata)) begin
      fail($sformatf("unknown m_axis_tdata with m_axis_tvalid high: %h", m_axis_tdata));
    end

    // Check both ports closed in reset
    if (reset_active) begin
      assert (!s_axis_tready)
      else fail("s_axis_tready high while the synchronized reset is active");
      assert (!m_axis_tvalid)
      else fail("m_axis_tvalid high while the synchronized reset is active");
    end

    // Check the input port against the frame state
    if (!reset_active && port_state == PORT_CLOSED) begin
      assert (!s_axis_tready)
      else fail("s_axis_tready high between a frame's last accepted beat and its accepted status beat");
    end
    if (rst_n && !reset_first_stage && !reset_active && port_state != PORT_CLOSED) begin
      assert (s_axis_tready)
      else fail($sformatf("s_axis_tready low in idle or while a frame or packet loads (port state %s)",
                          port_state.name()));
    end

    // Check no output outside a frame's unload
    if (!reset_active && port_state != PORT_CLOSED) begin
      assert (!m_axis_tvalid)
      else fail("m_axis_tvalid high while no accepted frame awaits its output");
    end

    // Check a stalled beat holds
    if (output_stalled && rst_n && !reset_first_stage && !reset_active) begin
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
        $display("[cycle %0d] beat dropped by the reset: tdata %h tlast %b", cycle, m_axis_tdata, m_axis_tlast);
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
    if (input_transfer) begin
      last_progress_cycle = cycle;
      last_input_cycle = cycle;
      if (port_state == PORT_CLOSED) begin
        fail("beat accepted between a frame's last beat and its status beat");
      end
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
    if (output_transfer) begin
      last_progress_cycle = cycle;
      if (m_axis_tlast && port_state == PORT_CLOSED) begin
        port_state = PORT_IDLE;
      end
    end
    if (reset_active) begin
      port_state = PORT_IDLE;
    end
  endtask

  // Judge the values the next rising edge sees
  task automatic observe();
    cycle++;
    input_transfer = s_axis_tvalid && s_axis_tready;
    output_transfer = m_axis_tvalid && m_axis_tready;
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
    end
    reset_active = reset_first_stage;
    reset_first_stage = !rst_n;
    if (reset_seen && !reset_active) begin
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
      m_axis_tready = ($urandom_range(99, 0) >= ready_low_percent);
    end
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
    $display("[cycle %0d] case %s: %0d frames, packets and resets, watchdog %0d cycles",
             cycle, name, stream_ends - 1, case_cycle_limit);
  endtask

  // Offer one beat and hold it until accepted
  task automatic send_beat(input logic [99:0] item, input bit at_once);
    int gap;
    gap = 0;
    if (random_flow && !at_once && $urandom_range(99, 0) < gap_percent) begin
      gap = $urandom_range(4, 1);
    end
    if (gap > 0) begin
      s_axis_tvalid = 1'b0;
      repeat (gap) tick();
    end
    s_axis_tdata = item[95:0];
    s_axis_tuser = item[97];
    s_axis_tlast = item[96];
    s_axis_tvalid = 1'b1;
    do begin
      tick();
    end while (!input_transfer);
  endtask

  // Apply a reset marker of the input file
  task automatic apply_reset(input logic [99:0] item);
    int idle_cycles;
    int outputs_before;
    int low_cycles;
    bit mid_cycle;
    int idle_after;
    string timing;
    idle_cycles = int'(item[31:0]);
    outputs_before = int'(item[63:32]);
    low_cycles = int'(item[71:64]);
    mid_cycle = item[72];
    idle_after = int'(item[87:80]);

    // Wait for the idle time and the output beats
    s_axis_tvalid = 1'b0;
    while (cycle - last_input_cycle < idle_cycles || matched_beats < outputs_before) begin
      tick();
    end
    timing = mid_cycle ? "between edges" : "at an edge";
    $display("[cycle %0d] reset %s for %0d cycles, %0d cycles after the last input beat, after %0d output beats",
             cycle, timing, low_cycles, cycle - last_input_cycle, matched_beats);

    // Pull rst_n low with the output ready
    hold_ready = 1'b1;
    m_axis_tready = 1'b1;
    if (mid_cycle) begin
      #(period_ns * 0.2);
      rst_n = 1'b0;
      // Offer a one-beat packet as the filler. A beat taken before the reset acts is lost with the reset, so
      // a rejected-packet flag in the next status word shows a beat taken after it.
      s_axis_tdata = '0;
      s_axis_tuser = 1'b1;
      s_axis_tlast = 1'b1;
      s_axis_tvalid = 1'b1;
      low_cycles++;
    end else begin
      rst_n = 1'b0;
    end
    repeat (low_cycles) tick();

    // Release and pass the marker of the expected stream
    rst_n = 1'b1;
    s_axis_tvalid = 1'b0;
    hold_ready = 1'b0;

    // Keep the input idle with a one-beat packet on its lines, which no cycle may take
    if (idle_after > 0) begin
      s_axis_tdata = '0;
      s_axis_tuser = 1'b1;
      s_axis_tlast = 1'b1;
      repeat (idle_after) tick();
      $display("[cycle %0d] input idle for %0d cycles after the reset", cycle, idle_after);
    end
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
    $display("[cycle %0d] case %s done: %0d output beats matched, %0d dropped by resets",
             cycle, name, matched_beats, dropped_beats);
  endtask

  // Reset between cases of one run
  task automatic reset_between_cases();
    rst_n = 1'b0;
    repeat (RESET_CYCLES) tick();
    rst_n = 1'b1;
    $display("[cycle %0d] reset between cases", cycle);
  endtask

  // Run the cases of the selected test
  initial begin : main
    string cases [$];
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
      "errors":      cases = '{"packet_errors", "frame_errors"};
      "reset":       cases = '{"reset_idle", "reset_load", "reset_decode", "reset_unload"};
      "convergence": cases = '{"last_layer", "row0_only", "saturated", "variety"};
      "mixed":       cases = '{"packets", "packet_errors", "frame_errors", "reset_idle", "reset_load", "reset_decode",
                              "reset_unload", "limits"};
      default:       cases = '{test_name};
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
        reset_between_cases();
      end
      run_case(cases[number]);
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
