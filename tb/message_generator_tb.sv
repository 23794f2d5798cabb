// Message cut testbench
`timescale 1ns/1ps

module message_generator_tb;
  import ldpc_pkg::*;

  // Line fields from bit 0 up, each on whole hex digits: message, default, empty, inverse coefficient, column, state
  localparam int MESSAGE_BITS = ENTRIES * (CANDIDATE_BITS + 1);
  localparam int LINE_BITS = MESSAGE_BITS + 28 + 248;
  localparam int MAX_VECTORS = 2048;
  localparam int LATENCY = 2;

  logic                                  clk = 1'b0;
  logic [STATE_BITS-1:0]                 state = '0;
  logic [4:0]                            column = '0;
  logic                                  empty = 1'b0;
  logic [SYMBOL_BITS-1:0]                inverse_coefficient = '0;
  logic [ENTRIES-1:0][CANDIDATE_BITS:0]  message;
  logic [RELIABILITY_BITS-1:0]           message_default;

  logic [LINE_BITS-1:0]                  vectors [MAX_VECTORS];
  real                                   period_ns = 1.0;
  string                                 case_directory = "tests/cases";
  string                                 case_path;
  int                                    requested_entries;
  int                                    vector_count;
  int                                    failures;
  int                                    reordered;

  message_generator dut (
    .clk                 (clk),
    .state               (state),
    .column              (column),
    .empty               (empty),
    .inverse_coefficient (inverse_coefficient),
    .message             (message),
    .message_default     (message_default)
  );

  // Vector fields
  function automatic logic [ENTRIES-1:0][CANDIDATE_BITS:0] expected_message(input int index);
    return vectors[index][MESSAGE_BITS-1:0];
  endfunction

  function automatic logic [RELIABILITY_BITS-1:0] expected_default(input int index);
    return vectors[index][MESSAGE_BITS +: RELIABILITY_BITS];
  endfunction

  function automatic logic vector_empty(input int index);
    return vectors[index][MESSAGE_BITS + 8];
  endfunction

  function automatic logic [SYMBOL_BITS-1:0] vector_inverse(input int index);
    return vectors[index][MESSAGE_BITS + 12 +: SYMBOL_BITS];
  endfunction

  function automatic logic [4:0] vector_column(input int index);
    return vectors[index][MESSAGE_BITS + 20 +: 5];
  endfunction

  function automatic logic [STATE_BITS-1:0] vector_state(input int index);
    return vectors[index][MESSAGE_BITS + 28 +: STATE_BITS];
  endfunction

  // Stop a hung run
  task automatic watchdog();
    #(period_ns * (MAX_VECTORS + 100));
    $display("watchdog: the run passed %0d cycles", MAX_VECTORS + 100);
    $display("BENCH FAIL");
    $finish;
  endtask

  // Compare one message with the model's
  task automatic check(input int index);
    logic [ENTRIES-1:0][CANDIDATE_BITS:0] expected;
    logic                                 matched;
    logic                                 correct;
    logic                                 same_order;
    expected = expected_message(index);
    correct = message_default == expected_default(index);
    same_order = 1'b1;

    // Match the valid entries by symbol, since the generator lists whole groups in combination order
    for (int position = 0; position < ENTRIES; position++) begin
      if (message[position][CANDIDATE_BITS] != expected[position][CANDIDATE_BITS]) begin
        correct = 1'b0;
      end
      if (expected[position][CANDIDATE_BITS]) begin
        matched = 1'b0;
        for (int slot = 0; slot < ENTRIES; slot++) begin
          if (message[slot][CANDIDATE_BITS]
              && message[slot][CANDIDATE_BITS-1:0] == expected[position][CANDIDATE_BITS-1:0]) begin
            matched = 1'b1;
          end
        end
        correct = correct && matched;
        same_order = same_order && message[position] == expected[position];
      end
    end

    // Report a mismatch
    if (!correct) begin
      failures++;
      if (failures <= 5) begin
        $display("mismatch at vector %0d (line %0d of %s): column %0d, inverse coefficient %02h, empty %0d",
                 index, index + 2, case_path, vector_column(index), vector_inverse(index), vector_empty(index));
        $display("  state    %062h", vector_state(index));
        $display("  expected message %0h default %0d (model order)", expected, expected_default(index));
        $display("  got      message %0h default %0d", message, message_default);
      end
    end else if (!same_order) begin
      reordered++;
    end
  endtask

  // Drive a vector a cycle and check each message two edges later
  task automatic run_vectors();
    for (int cycle = 0; cycle < vector_count + LATENCY; cycle++) begin
      @(negedge clk);
      if (cycle >= LATENCY) begin
        check(cycle - LATENCY);
      end
      if (cycle < vector_count) begin
        state = vector_state(cycle);
        column = vector_column(cycle);
        empty = vector_empty(cycle);
      end

      // Present the inverse a cycle after the state, because the generator registers the basis selection first
      if (cycle >= 1 && cycle <= vector_count) begin
        inverse_coefficient = vector_inverse(cycle - 1);
      end
      if (cycle > 0 && cycle % 100 == 0) begin
        $display("[cycle %0d] %0d vectors checked, %0d failed", cycle, cycle - LATENCY + 1, failures);
      end
    end

    // Report
    $display("%0d vectors checked, %0d failed, %0d correct in another entry order than the model's",
             vector_count, failures, reordered);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cases=%s", case_directory));
    requested_entries = ENTRIES;
    void'($value$plusargs("entries=%d", requested_entries));
    case_path = $sformatf("%s/message_cut_e%0d.hex", case_directory, ENTRIES);
    $display("message generator at ENTRIES %0d, vectors from %s, period %0.3f ns", ENTRIES, case_path, period_ns);

    // Load the vectors up to the line of ones
    for (int index = 0; index < MAX_VECTORS; index++) begin
      vectors[index] = '0;
    end
    $readmemh(case_path, vectors);
    vector_count = -1;
    for (int index = MAX_VECTORS - 1; index >= 0; index--) begin
      if (&vectors[index]) begin
        vector_count = index;
      end
    end

    // Refuse a build at another ENTRIES than the run asks for, since a lost define falls back to the package default
    if (requested_entries != ENTRIES) begin
      $display("the run asks for ENTRIES %0d but the bench was built at ENTRIES %0d", requested_entries, ENTRIES);
      $display("BENCH FAIL");
      $finish;
    end else if (vector_count <= 0) begin
      $display("%s has no vectors or no end line", case_path);
      $display("BENCH FAIL");
      $finish;
    end else begin
      $display("%0d vectors", vector_count);
      fork
        forever #(period_ns / 2.0) clk = !clk;
        watchdog();
      join_none
      run_vectors();
    end
  end

endmodule
