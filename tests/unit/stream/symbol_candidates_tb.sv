// Symbol candidate lane testbench
module symbol_candidates_tb;
  import ldpc_pkg::*;

  localparam int LATENCY = 3;
  localparam int VECTORS = 200000;

  logic                   clk;
  logic [23:0]            llr;
  logic [VECTOR_BITS-1:0] candidates;

  logic [VECTOR_BITS-1:0] expected_queue [$];
  int                     errors;
  int                     checked;

  symbol_candidates dut (
    .clk        (clk),
    .llr        (llr),
    .candidates (candidates)
  );

  initial clk = 1'b0;
  always #1 clk = !clk;

  // Reference: score all 64 symbols and keep the best by reliability, then symbol
  function automatic logic [VECTOR_BITS-1:0] reference(input logic [23:0] value);
    int cost [64];
    bit taken [64];
    int hard;
    int magnitude [6];
    int best;
    logic [VECTOR_BITS-1:0] result;
    hard = 0;
    for (int b = 0; b < 6; b++) begin
      int nibble;
      nibble = int'(value[4*b +: 4]);
      if (nibble >= 8) begin
        hard = hard | (1 << b);
        magnitude[b] = 16 - nibble;
      end else begin
        magnitude[b] = nibble;
      end
    end
    for (int symbol = 0; symbol < 64; symbol++) begin
      cost[symbol] = 0;
      for (int b = 0; b < 6; b++) begin
        if ((((symbol ^ hard) >> b) & 1) == 1) begin
          cost[symbol] += magnitude[b];
        end
      end
      if (cost[symbol] > 31) begin
        cost[symbol] = 31;
      end
      taken[symbol] = 0;
    end
    result = '0;
    for (int slot = 0; slot < ENTRIES; slot++) begin
      best = -1;
      for (int symbol = 0; symbol < 64; symbol++) begin
        if (!taken[symbol] && (best < 0 || cost[symbol] < cost[best])) begin
          best = symbol;
        end
      end
      taken[best] = 1;
      result[CANDIDATE_BITS*slot +: CANDIDATE_BITS] = {5'(cost[best]), 6'(best)};
    end
    return result;
  endfunction

  // Draw LLRs: uniform, small magnitudes, or all equal, to stress ties
  function automatic logic [23:0] draw(input int vector);
    logic [23:0] value;
    int mode;
    mode = vector % 4;
    for (int b = 0; b < 6; b++) begin
      case (mode)
        0: value[4*b +: 4] = 4'($urandom);
        1: value[4*b +: 4] = 4'($urandom_range(0, 2)) - 4'($urandom_range(0, 1) * 2);
        2: value[4*b +: 4] = ($urandom_range(0, 1) == 1) ? 4'd8 : 4'd7;
        default: value[4*b +: 4] = ($urandom_range(0, 3) == 0) ? 4'd0 : 4'(($urandom_range(0, 1) == 1) ? 4 : 12);
      endcase
    end
    return value;
  endfunction

  initial begin
    errors = 0;
    checked = 0;
    $display("symbol_candidates_tb: ENTRIES %0d, %0d vectors", ENTRIES, VECTORS);
    for (int vector = 0; vector < VECTORS + LATENCY - 1; vector++) begin
      if (vector < VECTORS) begin
        llr = draw(vector);
        expected_queue.push_back(reference(llr));
      end
      @(posedge clk);
      #0.5;
      if (vector >= LATENCY - 1) begin
        logic [VECTOR_BITS-1:0] expected;
        expected = expected_queue.pop_front();
        checked++;
        if (candidates !== expected) begin
          errors++;
          if (errors <= 10) begin
            $display("MISMATCH vector %0d: got %h expected %h", vector - LATENCY + 1, candidates, expected);
          end
        end
      end
      if (vector % 50000 == 0) begin
        $display("  %0d vectors applied", vector);
      end
    end
    $display("symbol_candidates_tb: %0d checked, %0d mismatches", checked, errors);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule
