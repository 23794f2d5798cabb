// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;
  localparam real PERIOD = 10.0;
  localparam int MARKER_START = 8;
  localparam int MARKER_STEP = 5;
  localparam int MARKER_LENGTH = 16 + 77;

  logic        clk = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  wire         s_axis_tready;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tlast;
  wire         m_axis_tvalid;

  ldpc_decoder dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .s_axis_tdata  (96'd0),
    .s_axis_tuser  (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b0),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  int lengths [CHAINS];
  logic [CHAINS-1:0] pattern [2 * MAX_LENGTH];
  logic [CHAINS-1:0] observed [2 * MAX_LENGTH];

  // Read the chain lengths
  task automatic read_chains(input string path, output int longest);
    int file;
    int chain;
    int length;
    int fields;
    string header;
    string first;
    string last;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan shift: FAIL, cannot open %s", path);
      $fatal(1);
    end
    void'($fgets(header, file));
    longest = 0;
    for (int index = 0; index < CHAINS; index++) begin
      fields = $fscanf(file, "%d %d %s %s\n", chain, length, first, last);
      if (fields != 4 || chain != index || length < 2 || length > MAX_LENGTH) begin
        $display("scan shift: FAIL, line %0d of %s is not a chain record", index + 2, path);
        $fatal(1);
      end
      lengths[chain] = length;
      longest = length > longest ? length : longest;
      $display("scan shift: chain %0d has %0d flops, %s to %s", chain, length, first, last);
    end
    $fclose(file);
  endtask

  // Fill the patterns
  // A marker of 16 alternating bits and then runs of 2 to 12 equal bits is shifted in, later for each chain,
  // so a chain of the wrong length or a swapped pair cannot match. Zeros around the marker keep the logic
  // behind the flops quiet, which makes the run several times faster than random data.
  task automatic make_patterns(input int cycles);
    int position;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        pattern[cycle][chain] = 1'b0;
      end
      position = MARKER_START + MARKER_STEP * chain;
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        pattern[position][chain] = bit_index % 2 == 0;
        position++;
      end
      for (int run = 2; run <= 12; run++) begin
        for (int bit_index = 0; bit_index < run; bit_index++) begin
          pattern[position][chain] = run % 2 == 0;
          position++;
        end
      end
    end
  endtask

  // Find the delay that fits the observed bits best
  task automatic best_delay(input int chain, input int cycles, output int best, output int best_misses);
    int misses;
    best = -1;
    best_misses = cycles;
    for (int delay = 1; delay < cycles - MARKER_LENGTH; delay++) begin
      misses = 0;
      for (int cycle = delay; cycle < cycles; cycle++) begin
        if (observed[cycle][chain] !== (pattern[cycle - delay][chain] ^ (delay % 2 == 1))) begin
          misses++;
        end
      end
      if (misses < best_misses) begin
        best_misses = misses;
        best = delay;
      end
    end
  endtask

  initial begin
    string chain_file;
    int longest;
    int cycles;
    int failures;
    int mismatches;
    int first_mismatch;
    int delay;
    int misses;
    logic expected;

    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("scan shift: FAIL, no +chains=FILE given");
      $fatal(1);
    end
    read_chains(chain_file, longest);
    cycles = longest + MARKER_START + MARKER_STEP * CHAINS + MARKER_LENGTH;
    make_patterns(cycles);
    $display("scan shift: scan_en and test_mode high, rst_n high, %0d shift cycles at %0.1f ns", cycles, PERIOD);

    // Shift the patterns through every chain
    // Inputs change and outputs are sampled at the falling edge, half a period away from the capture edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      observed[cycle] = scan_out;
      scan_in = pattern[cycle];
      if (cycle % 256 == 0) begin
        $display("scan shift: cycle %0d of %0d", cycle, cycles);
      end
    end

    // Compare each chain's output with its input delayed by the chain length
    // Every SDFH stage inverts, so a chain with an odd number of flops returns the complement.
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches = 0;
      first_mismatch = -1;
      for (int cycle = lengths[chain]; cycle < cycles; cycle++) begin
        expected = pattern[cycle - lengths[chain]][chain] ^ (lengths[chain] % 2 == 1);
        if (observed[cycle][chain] !== expected) begin
          mismatches++;
          if (first_mismatch < 0) begin
            first_mismatch = cycle;
          end
        end
      end
      if (mismatches == 0) begin
        $display("scan shift: chain %0d passes, %0d bits out after %0d cycles", chain, cycles - lengths[chain],
          lengths[chain]);
      end else begin
        failures++;
        best_delay(chain, cycles, delay, misses);
        $display("scan shift: chain %0d FAILS, %0d of %0d bits wrong, the first at cycle %0d (got %b, expected %b)",
          chain, mismatches, cycles - lengths[chain], first_mismatch, observed[first_mismatch][chain],
          pattern[first_mismatch - lengths[chain]][chain] ^ (lengths[chain] % 2 == 1));
        $display("scan shift: chain %0d output fits a delay of %0d cycles best, with %0d bits wrong", chain, delay,
          misses);
      end
    end

    if (failures == 0) begin
      $display("scan shift: PASS, all %0d chains shift", CHAINS);
      $finish;
    end
    $display("scan shift: FAIL, %0d of %0d chains broken", failures, CHAINS);
    $fatal(1);
  end

  // Stop a hung run
  initial begin
    #(PERIOD * 4 * MAX_LENGTH * 2);
    $display("scan shift: FAIL, time-out");
    $fatal(1);
  end

endmodule
