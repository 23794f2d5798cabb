// Decode control, banks and syndrome testbench
module control_tb;
  import ldpc_pkg::*;

  localparam int DEPTH = PIPELINE_DEPTH;
  localparam int LAYER_CYCLES = EDGE_CYCLES + DEPTH;
  localparam int TAG_LOW = 6;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  // Stimulus from the converter side
  logic                              frame_start = 1'b0;
  logic                              frame_loaded = 1'b0;
  logic                              frame_length_error = 1'b0;
  logic                              frame_user_error = 1'b0;
  logic                              packet_rejected = 1'b0;
  logic                              load_valid = 1'b0;
  logic [7:0]                        load_address = '0;
  logic [BANKS-1:0][VECTOR_BITS-1:0] load_data = '0;
  logic [ROWS-1:0][COLUMNS-1:0][4:0] active_shift;
  logic [ROWS-1:0][COLUMNS-1:0][5:0] active_coefficient;
  logic [3:0]                        active_limit = 4'd8;

  // Stand-in check units
  logic                   unit_write_valid_a = 1'b0;
  logic [VECTOR_BITS-1:0] write_posterior_a = '0;
  logic [5:0]             write_hard_old_a = '0;
  logic                   unit_write_valid_b = 1'b0;
  logic [VECTOR_BITS-1:0] write_posterior_b = '0;
  logic [5:0]             write_hard_old_b = '0;

  // Stand-in packer
  logic       unload_read_valid = 1'b0;
  logic [7:0] unload_read_address = '0;
  logic       unload_done = 1'b0;

  logic                              accept_enable;
  logic                              issue_valid_a;
  logic [4:0]                        issue_column_a;
  logic [4:0]                        issue_check_a;
  logic                              issue_layer_a;
  logic                              issue_first_a;
  logic                              issue_last_a;
  logic                              issue_valid_b;
  logic [4:0]                        issue_column_b;
  logic [4:0]                        issue_check_b;
  logic                              issue_layer_b;
  logic                              issue_first_b;
  logic                              issue_last_b;
  logic                              first_iteration;
  logic [BANKS-1:0]                  bank_request_valid;
  logic [BANKS-1:0]                  bank_request_write;
  logic [BANKS-1:0][7:0]             bank_request_address;
  logic [BANKS-1:0][VECTOR_BITS-1:0] bank_write_data;
  logic [BANKS-1:0][VECTOR_BITS-1:0] bank_read_data;
  logic                              syndrome_clear;
  logic                              update_valid_a;
  logic                              update_layer_a;
  logic [4:0]                        update_check_a;
  logic [4:0]                        update_column_a;
  logic [4:0]                        update_index_a;
  logic                              update_first_a;
  logic                              update_valid_b;
  logic                              update_layer_b;
  logic [4:0]                        update_check_b;
  logic [4:0]                        update_column_b;
  logic [4:0]                        update_index_b;
  logic                              update_first_b;
  logic                              all_zero;
  logic                              unload_start;
  logic [3:0]                        status_iterations;
  logic                              status_pass;
  logic                              status_length_error;
  logic                              status_user_error;
  logic                              status_packet_rejected;
  logic [3:0]                        status_limit;
  logic                              input_clock_enable;
  logic                              decode_clock_enable;
  logic                              output_clock_enable;

  decode_control u_control (.*);

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    posterior_bank u_bank (
      .clk             (clk),
      .rst             (rst),
      .request_valid   (bank_request_valid[bank]),
      .request_write   (bank_request_write[bank]),
      .request_address (bank_request_address[bank]),
      .write_data      (bank_write_data[bank]),
      .read_data       (bank_read_data[bank])
    );
  end

  syndrome_check u_syndrome (
    .clk               (clk),
    .rst               (rst),
    .clear             (syndrome_clear),
    .update_valid_a    (update_valid_a),
    .update_layer_a    (update_layer_a),
    .update_check_a    (update_check_a),
    .update_column_a   (update_column_a),
    .update_index_a    (update_index_a),
    .update_hard_old_a (write_hard_old_a),
    .update_hard_new_a (write_posterior_a[5:0]),
    .update_first_a    (update_first_a),
    .update_valid_b    (update_valid_b),
    .update_layer_b    (update_layer_b),
    .update_check_b    (update_check_b),
    .update_column_b   (update_column_b),
    .update_index_b    (update_index_b),
    .update_hard_old_b (write_hard_old_b),
    .update_hard_new_b (write_posterior_b[5:0]),
    .update_first_b    (update_first_b),
    .shift             (active_shift),
    .coefficient       (active_coefficient),
    .all_zero          (all_zero)
  );

  // Shadow of the hard decisions and test state
  logic [5:0] hard [COLUMNS][CIRCULANT];
  int         errors = 0;
  int         cycle = 0;
  int         converge_layer = 1000;
  int         writes_seen = 0;
  int         shared_other_checks = 0;
  int         first_issue_cycle [int];
  bit         checking_decode = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic logic [4:0] symbol_index(input int row, input int check, input int column);
    return 5'((check + active_shift[row][column]) % CIRCULANT);
  endfunction

  function automatic logic [5:0] next_decision(input int layer, input int column, input int index);
    if (layer >= converge_layer) begin
      return 6'd0;
    end
    return 6'($urandom_range(0, 63));
  endfunction

  // Scheduled unit writes, by cycle
  logic [VECTOR_BITS-1:0] planned_posterior_a [int];
  logic [5:0]             planned_old_a [int];
  logic [VECTOR_BITS-1:0] planned_posterior_b [int];
  logic [5:0]             planned_old_b [int];
  int                     dropped_writes = 0;

  // Follow one unit: check the word it reads and plan its write D cycles after issue
  task automatic follow_unit(input bit unit_b, input int layer, input int issue_cycle, input logic [4:0] column,
                             input logic [4:0] check);
    int                     index;
    logic [VECTOR_BITS-1:0] word;
    logic [VECTOR_BITS-1:0] posterior;
    index = symbol_index(layer % 2, check, column);
    repeat (READ_LATENCY) @(posedge clk);
    word = bank_read_data[column % 4];
    if (word[TAG_LOW+9:TAG_LOW] != {column, 5'(index)}) begin
      $display("FAIL read tag %h expected column %0d index %0d", word[TAG_LOW+9:TAG_LOW], column, index);
      errors++;
    end
    if (word[5:0] != hard[column][index]) begin
      $display("FAIL stale read column %0d index %0d: %0d expected %0d", column, index, word[5:0],
               hard[column][index]);
      errors++;
    end
    posterior = '0;
    posterior[TAG_LOW+9:0] = {column, 5'(index), next_decision(layer, column, index)};
    if (unit_b) begin
      planned_posterior_b[issue_cycle + DEPTH] = posterior;
      planned_old_b[issue_cycle + DEPTH] = word[5:0];
    end else begin
      planned_posterior_a[issue_cycle + DEPTH] = posterior;
      planned_old_a[issue_cycle + DEPTH] = word[5:0];
    end
  endtask

  // Apply one forwarded write to the shadow
  task automatic record_write(input logic [VECTOR_BITS-1:0] posterior);
    hard[posterior[TAG_LOW+9:TAG_LOW+5]][posterior[TAG_LOW+4:TAG_LOW]] = posterior[5:0];
    writes_seen++;
  endtask

  // Drive the planned writes and follow the ones that control forwards
  always @(posedge clk) begin
    #0.5;
    unit_write_valid_a = planned_posterior_a.exists(cycle);
    unit_write_valid_b = planned_posterior_b.exists(cycle);
    if (unit_write_valid_a) begin
      write_posterior_a = planned_posterior_a[cycle];
      write_hard_old_a = planned_old_a[cycle];
      planned_posterior_a.delete(cycle);
    end
    if (unit_write_valid_b) begin
      write_posterior_b = planned_posterior_b[cycle];
      write_hard_old_b = planned_old_b[cycle];
      planned_posterior_b.delete(cycle);
    end
    if (unit_write_valid_a && unit_write_valid_b && !u_control.write_valid) begin
      dropped_writes++;
    end
    if (u_control.write_valid) begin
      if (!unit_write_valid_a || !unit_write_valid_b) begin
        $display("FAIL control writes without a unit write at cycle %0d (first issue %0d)", cycle,
               first_issue_cycle.exists(0) ? first_issue_cycle[0] : -1);
        errors++;
      end
      record_write(write_posterior_a);
      record_write(write_posterior_b);
      if (writes_seen % (2 * EDGE_CYCLES) == 0) begin
        fork
          check_layer(writes_seen / (2 * EDGE_CYCLES) - 1);
        join_none
      end
    end
  end

  // Launch a follower per issued edge and check the issue order
  int issue_layer = 0;
  int issue_time = 0;
  always @(posedge clk) begin
    if (!rst && issue_valid_a) begin
      automatic logic [4:0] column_a = issue_column_a;
      automatic logic [4:0] check_a = issue_check_a;
      automatic logic [4:0] column_b = issue_column_b;
      automatic logic [4:0] check_b = issue_check_b;
      automatic int         layer = issue_layer;
      automatic int         issued = cycle;
      if (issue_first_a && issue_check_a == 5'd0) begin
        if (checking_decode && first_issue_cycle.exists(layer - 1)
            && cycle - first_issue_cycle[layer - 1] != LAYER_CYCLES) begin
          $display("FAIL layer %0d starts %0d cycles after the previous one", layer,
                   cycle - first_issue_cycle[layer - 1]);
          errors++;
        end
        first_issue_cycle[layer] = cycle;
        issue_time = 0;
      end
      if (column_a != 5'(issue_time % 24) || check_a != 5'(issue_time / 24)
          || column_b != 5'((issue_time + 2) % 24) || check_b != 5'(16 + issue_time / 24)
          || issue_layer_a != 1'(layer % 2) || issue_first_a != (issue_time % 24 == 0)
          || issue_last_a != (issue_time % 24 == 23) || issue_first_b != issue_first_a
          || issue_last_b != issue_last_a || issue_valid_b != 1'b1
          || first_iteration != (layer < 2)) begin
        $display("FAIL issue order at layer %0d cycle %0d", layer, issue_time);
        errors++;
      end
      issue_time++;
      if (issue_time == EDGE_CYCLES) begin
        issue_layer++;
      end
      fork
        follow_unit(1'b0, layer, issued, column_a, check_a);
        follow_unit(1'b1, layer, issued, column_b, check_b);
      join_none
    end
  end

  // Count cycles in which both units update the same check of the other row
  always @(posedge clk) begin
    if (update_valid_a && update_valid_b) begin
      automatic int other = 1 - update_layer_a;
      automatic int check_a = (update_index_a - active_shift[other][update_column_a]) % CIRCULANT;
      automatic int check_b = (update_index_b - active_shift[other][update_column_b]) % CIRCULANT;
      if (5'(check_a) == 5'(check_b)) begin
        shared_other_checks++;
      end
    end
  end

  // Compare the syndromes of one row with the shadow decisions
  task automatic compare_row(input int row);
    for (int check = 0; check < CIRCULANT; check++) begin
      logic [5:0] expected;
      expected = '0;
      for (int column = 0; column < COLUMNS; column++) begin
        expected ^= gf_multiply(active_coefficient[row][column], hard[column][symbol_index(row, check, column)]);
      end
      if (u_syndrome.syndrome[row][check] != expected) begin
        $display("FAIL syndrome row %0d check %0d: %h expected %h", row, check,
                 u_syndrome.syndrome[row][check], expected);
        errors++;
      end
    end
  endtask

  // Check the syndromes once they cover a layer
  task automatic check_layer(input int layer);
    repeat (3) @(posedge clk);
    #0.2;
    compare_row(layer % 2);
    if (layer >= 1) begin
      compare_row(1 - layer % 2);
    end
  endtask

  // Check that every unit clock runs in its phases and stops outside them
  int phase_cycles = 0;
  logic [1:0] phase_before = 2'd0;
  always @(posedge clk) begin
    if (!rst) begin
      phase_cycles <= u_control.phase == phase_before ? phase_cycles + 1 : 0;
      phase_before <= u_control.phase;
      if ((u_control.phase == 2'd0 || u_control.phase == 2'd1) && !input_clock_enable) begin
        $display("FAIL input clock stopped in idle or load");
        errors++;
      end
      if (u_control.phase == 2'd2 && !decode_clock_enable) begin
        $display("FAIL decode clock stopped in decode");
        errors++;
      end
      if (u_control.phase == 2'd3 && !output_clock_enable) begin
        $display("FAIL output clock stopped in unload");
        errors++;
      end
      if (u_control.phase == 2'd2 && phase_before == 2'd2 && phase_cycles > 20 && (input_clock_enable || output_clock_enable)) begin
        $display("FAIL input or output clock running in decode");
        errors++;
      end
      if (u_control.phase == 2'd0 && phase_before == 2'd0 && phase_cycles > 200 && (decode_clock_enable || output_clock_enable)) begin
        $display("FAIL decode or output clock running in idle");
        errors++;
      end
    end
  end

  // Pulse one signal for a cycle
  task automatic pulse(ref logic signal);
    #0.5;
    signal = 1'b1;
    @(posedge clk);
    #0.5;
    signal = 1'b0;
  endtask

  // Load a frame of tagged words with random decisions
  task automatic load_frame(input bit length_error);
    @(posedge clk);
    if (!accept_enable) begin
      $display("FAIL accept_enable low in idle");
      errors++;
    end
    pulse(frame_start);
    for (int address = 0; address < BANK_WORDS; address++) begin
      load_valid = 1'b1;
      load_address = 8'(address);
      for (int bank = 0; bank < BANKS; bank++) begin
        automatic int column = 4 * (address / CIRCULANT) + bank;
        automatic int index = address % CIRCULANT;
        hard[column][index] = 6'($urandom_range(0, 63));
        load_data[bank] = '0;
        load_data[bank][TAG_LOW+9:0] = {5'(column), 5'(index), hard[column][index]};
      end
      if (address == BANK_WORDS - 1) begin
        frame_loaded = 1'b1;
        frame_length_error = length_error;
      end
      @(posedge clk);
      #0.5;
      if (!accept_enable && address < BANK_WORDS - 1) begin
        $display("FAIL accept_enable low while loading");
        errors++;
      end
    end
    load_valid = 1'b0;
    frame_loaded = 1'b0;
    frame_length_error = 1'b0;
  endtask

  // Unload like the packer and return the status
  task automatic unload_frame(output logic [3:0] iterations, output logic pass, output logic rejected,
                              output int decode_cycles, input int load_end);
    while (!unload_start) begin
      @(posedge clk);
      #0.2;
      if (accept_enable && !unload_start) begin
        if (u_control.phase != 2'd0 && u_control.phase != 2'd1) begin
          $display("FAIL accept_enable high outside idle and load");
          errors++;
        end
      end
    end
    decode_cycles = cycle - load_end;
    $display("load end %0d, first issue %0d, last layer issue %0d, unload start %0d", load_end,
             first_issue_cycle.exists(0) ? first_issue_cycle[0] : -1,
             first_issue_cycle.exists(first_issue_cycle.size() - 1) ? first_issue_cycle[first_issue_cycle.size() - 1] : -1,
             cycle);
    iterations = status_iterations;
    pass = status_pass;
    rejected = status_packet_rejected;
    if (!output_clock_enable) begin
      $display("FAIL output clock disabled at unload start");
      errors++;
    end
    @(posedge clk);
    for (int address = 0; address < BANK_WORDS; address++) begin
      #0.5;
      unload_read_valid = 1'b1;
      unload_read_address = 8'(address);
      @(posedge clk);
      #0.5;
      unload_read_valid = 1'b0;
      fork
        begin
          automatic int read_address = address;
          repeat (READ_LATENCY - 1) @(posedge clk);
          #0.2;
          for (int bank = 0; bank < BANKS; bank++) begin
            automatic int column = 4 * (read_address / CIRCULANT) + bank;
            if (bank_read_data[bank][5:0] != hard[column][read_address % CIRCULANT]) begin
              $display("FAIL unload column %0d index %0d", column, read_address % CIRCULANT);
              errors++;
            end
          end
        end
      join_none
      if (accept_enable) begin
        $display("FAIL accept_enable high in unload");
        errors++;
      end
    end
    repeat (4) @(posedge clk);
    pulse(unload_done);
    repeat (3) @(posedge clk);
    if (!accept_enable) begin
      $display("FAIL accept_enable low after unload");
      errors++;
    end
  endtask

  // Run one frame and check its status
  task automatic run_frame(input string name, input int converge, input int limit, input bit length_error,
                           input bit rejected_before, input int expected_iterations, input bit expected_pass);
    logic [3:0] iterations;
    logic       pass;
    logic       rejected;
    int         decode_cycles;
    int         load_end;
    int         writes_before;
    $display("frame %s: converge layer %0d, limit %0d", name, converge, limit);
    converge_layer = converge;
    active_limit = 4'(limit);
    if (rejected_before) begin
      pulse(packet_rejected);
    end
    writes_seen = 0;
    issue_layer = 0;
    first_issue_cycle.delete();
    checking_decode = 1'b1;
    load_frame(length_error);
    load_end = cycle;
    unload_frame(iterations, pass, rejected, decode_cycles, load_end);
    writes_before = writes_seen;
    checking_decode = 1'b0;
    if (iterations != 4'(expected_iterations) || pass != expected_pass || rejected != rejected_before) begin
      $display("FAIL frame %s: iterations %0d pass %0d rejected %0d, expected %0d %0d %0d", name, iterations, pass,
               rejected, expected_iterations, expected_pass, rejected_before);
      errors++;
    end
    if (status_length_error != length_error || status_limit != 4'(limit)) begin
      $display("FAIL frame %s: length flag %0d limit %0d", name, status_length_error, status_limit);
      errors++;
    end
    if (writes_before != (length_error ? 0 : 2 * EDGE_CYCLES * 2 * expected_iterations)
        && !(expected_pass && writes_before == 2 * EDGE_CYCLES * (converge + 1))) begin
      $display("FAIL frame %s: %0d posterior writes", name, writes_before);
      errors++;
    end
    $display("frame %s: iterations %0d pass %0d, %0d decode cycles, %0d writes, %0d dropped, %0d shared checks",
             name, iterations, pass, decode_cycles, writes_before, dropped_writes, shared_other_checks);
  endtask

  initial begin
    for (int row = 0; row < ROWS; row++) begin
      for (int column = 0; column < COLUMNS; column++) begin
        active_shift[row][column] = 5'($urandom_range(0, 31));
        active_coefficient[row][column] = 6'($urandom_range(1, 63));
      end
    end
    repeat (4) @(posedge clk);
    #0.5;
    rst = 1'b0;
    repeat (4) @(posedge clk);
    run_frame("converge_layer_3", 3, 8, 1'b0, 1'b0, 2, 1'b1);
    run_frame("converge_layer_0", 0, 8, 1'b0, 1'b1, 1, 1'b1);
    run_frame("limit_2", 1000, 2, 1'b0, 1'b0, 2, 1'b0);
    run_frame("length_error", 1000, 8, 1'b1, 1'b1, 0, 1'b0);
    run_frame("converge_last_layer", 15, 8, 1'b0, 1'b0, 8, 1'b1);
    run_frame("limit_8", 1000, 8, 1'b0, 1'b0, 8, 1'b0);
    repeat (300) @(posedge clk);
    if (shared_other_checks == 0) begin
      $display("FAIL no cycle updated one check from both units");
      errors++;
    end
    if (errors == 0) begin
      $display("CONTROL PASS");
    end else begin
      $display("CONTROL FAIL %0d errors", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #400000;
    $display("CONTROL FAIL watchdog");
    $finish;
  end

endmodule
