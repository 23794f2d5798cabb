// Check unit testbench against model vectors
`timescale 1ns/1ps

module check_unit_tb;
  import ldpc_pkg::*;

  localparam int UNITS = 2;
  localparam int LAYERS_MAX = 8;
  localparam int UNIT_EDGES = 384;
  localparam int UNIT_CHECKS = 16;
  localparam int SYMBOLS = COLUMNS * CIRCULANT;
  localparam int WRITE_BITS = VECTOR_BITS + SYMBOL_BITS;
  localparam int STATE_ENTRY_BITS = STATE_BITS + 6;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;
  int   errors = 0;
  int   layers = 6;
  int   late_layer = 0;
  string vectors;

  // Unit ports
  logic [UNITS-1:0]                         issue_valid = '0;
  logic [UNITS-1:0][4:0]                    issue_column = '0;
  logic [UNITS-1:0][4:0]                    issue_check = '0;
  logic [UNITS-1:0]                         issue_layer = '0;
  logic [UNITS-1:0]                         issue_first = '0;
  logic [UNITS-1:0]                         issue_last = '0;
  logic [UNITS-1:0][9:0]                    issue_symbol = '0;
  logic                                     first_iteration = 1'b1;
  logic [BANKS-1:0][VECTOR_BITS-1:0]        bank_read_data;
  logic [ROWS-1:0][COLUMNS-1:0][5:0]        coefficient;
  logic [ROWS-1:0][COLUMNS-1:0][4:0]        shift;
  logic [UNITS-1:0]                         state_read_valid;
  logic [UNITS-1:0][5:0]                    state_read_address;
  logic [STATE_BITS-1:0]                    state_read_data;
  logic [UNITS-1:0]                         state_write_valid;
  logic [UNITS-1:0][5:0]                    state_write_address;
  logic [UNITS-1:0][STATE_BITS-1:0]         state_write_data;
  logic [UNITS-1:0]                         write_valid;
  logic [UNITS-1:0][VECTOR_BITS-1:0]        write_posterior;
  logic [UNITS-1:0][SYMBOL_BITS-1:0]        write_hard_old;

  // Memories and expected streams
  logic [10:0]                 config_words [0:ROWS*COLUMNS-1];
  logic [VECTOR_BITS-1:0]      posterior_memory [0:SYMBOLS-1];
  logic [VECTOR_BITS-1:0]      posterior_final [0:SYMBOLS-1];
  logic [STATE_BITS-1:0]       state_memory [0:63];
  logic [WRITE_BITS-1:0]       expected_writes_a [0:LAYERS_MAX*UNIT_EDGES-1];
  logic [WRITE_BITS-1:0]       expected_writes_b [0:LAYERS_MAX*UNIT_EDGES-1];
  logic [WRITE_BITS-1:0]       expected_vectors_a [0:LAYERS_MAX*UNIT_EDGES-1];
  logic [WRITE_BITS-1:0]       expected_vectors_b [0:LAYERS_MAX*UNIT_EDGES-1];
  logic [STATE_ENTRY_BITS-1:0] expected_states_a [0:LAYERS_MAX*UNIT_CHECKS-1];
  logic [STATE_ENTRY_BITS-1:0] expected_states_b [0:LAYERS_MAX*UNIT_CHECKS-1];
  int                          write_count [UNITS];
  int                          vector_count [UNITS];
  int                          state_count [UNITS];
  int                          issued_symbol [UNITS][$];
  int                          issued_cycle [UNITS][$];

  // Bank and check-state memory pipelines
  logic [BANKS-1:0][9:0]       bank_address;
  logic [BANKS-1:0][VECTOR_BITS-1:0] bank_output;
  logic                        state_request;
  logic [5:0]                  state_request_address;
  logic [STATE_BITS-1:0]       state_output;

  always #0.5 clk = !clk;

  // Pick a unit's expected stream
  function automatic logic [WRITE_BITS-1:0] expected_write(input int unit, input int index);
    return unit == 0 ? expected_writes_a[index] : expected_writes_b[index];
  endfunction

  function automatic logic [STATE_ENTRY_BITS-1:0] expected_state(input int unit, input int index);
    return unit == 0 ? expected_states_a[index] : expected_states_b[index];
  endfunction

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
    check_unit #(
      .SLOT (unit)
    ) u_unit (
      .clk                 (clk),
      .rst                 (rst),
      .issue_valid         (issue_valid[unit]),
      .issue_column        (issue_column[unit]),
      .issue_check         (issue_check[unit]),
      .issue_layer         (issue_layer[unit]),
      .issue_first         (issue_first[unit]),
      .issue_last          (issue_last[unit]),
      .first_iteration     (first_iteration),
      .bank_read_data      (bank_read_data),
      .coefficient         (coefficient),
      .state_read_valid    (state_read_valid[unit]),
      .state_read_address  (state_read_address[unit]),
      .state_read_data     (state_read_data),
      .state_write_valid   (state_write_valid[unit]),
      .state_write_address (state_write_address[unit]),
      .state_write_data    (state_write_data[unit]),
      .write_valid         (write_valid[unit]),
      .write_posterior     (write_posterior[unit]),
      .write_hard_old      (write_hard_old[unit])
    );

    // Check every edge pipeline stage against the issues
    // A stage is valid exactly when an edge was issued that many cycles before, so a bubble never passes as an edge.
    logic [31:0] issue_history;
    logic [31:0] stage_mask;

    always @(posedge clk) begin
      if (rst) begin
        issue_history <= '0;
      end else begin
        issue_history <= {issue_history[30:0], issue_valid[unit]};
        stage_mask = (32'd1 << $bits(u_unit.edge_valid)) - 32'd1;
        pipeline_valid: assert (32'(u_unit.edge_valid) === (issue_history & stage_mask))
        else begin
          errors++;
          $display("cycle %0d unit %0d: edge pipeline valid %b, issues %b", cycle, unit, u_unit.edge_valid,
                   issue_history & stage_mask);
        end
      end
    end

    // Check that the layer and index of the built check change only at its basis start
    // They address the check-state write and select the coefficients of the new messages after the start.
    logic       check_seen;
    logic       previous_start;
    logic       previous_layer;
    logic [4:0] previous_index;

    always @(posedge clk) begin
      if (rst) begin
        check_seen <= 1'b0;
      end else begin
        if (check_seen) begin
          check_fields_held: assert (previous_start || (u_unit.check_layer === previous_layer
                                                         && u_unit.check_index === previous_index))
          else begin
            errors++;
            $display("cycle %0d unit %0d: check of layer %0d index %0d became layer %0d index %0d %s", cycle, unit,
                     previous_layer, previous_index, u_unit.check_layer, u_unit.check_index, "without a basis start");
          end
        end
        check_seen <= check_seen || u_unit.basis_start;
        previous_start <= u_unit.basis_start;
        previous_layer <= u_unit.check_layer;
        previous_index <= u_unit.check_index;
      end
    end
  end

  // Load the vectors
  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $display("BENCH FAIL: no +vectors=DIRECTORY");
      $finish;
    end
    if (!$value$plusargs("layers=%d", layers)) begin
      layers = 6;
    end
    if (!$value$plusargs("late_layer=%d", late_layer)) begin
      late_layer = 0;
    end
    $readmemh({vectors, "/config.hex"}, config_words);
    $readmemh({vectors, "/posterior_initial.hex"}, posterior_memory);
    $readmemh({vectors, "/posterior_final.hex"}, posterior_final);
    $readmemh({vectors, "/state_initial.hex"}, state_memory);
    $readmemh({vectors, "/writes_a.hex"}, expected_writes_a);
    $readmemh({vectors, "/writes_b.hex"}, expected_writes_b);
    $readmemh({vectors, "/vectors_a.hex"}, expected_vectors_a);
    $readmemh({vectors, "/vectors_b.hex"}, expected_vectors_b);
    $readmemh({vectors, "/states_a.hex"}, expected_states_a);
    $readmemh({vectors, "/states_b.hex"}, expected_states_b);
    for (int row = 0; row < ROWS; row++) begin
      for (int column = 0; column < COLUMNS; column++) begin
        coefficient[row][column] = config_words[row * COLUMNS + column][10:5];
        shift[row][column] = config_words[row * COLUMNS + column][4:0];
      end
    end
    $display("check_unit_tb: ENTRIES %0d, depth %0d, %0d layers from %s", ENTRIES, PIPELINE_DEPTH, layers, vectors);
  end

  // Issue every edge of each layer, one layer every 384 + depth cycles
  initial begin
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (3) @(posedge clk);
    for (int layer = 0; layer < layers; layer++) begin

      // Start one layer a cycle late to see the slot assertion fire
      if (late_layer != 0 && layer == late_layer) begin
        @(posedge clk);
        issue_valid <= '0;
      end
      for (int step = 0; step < UNIT_EDGES + PIPELINE_DEPTH; step++) begin
        @(posedge clk);
        first_iteration <= layer < 2;
        for (int unit = 0; unit < UNITS; unit++) begin
          int check;
          int column;
          check = UNIT_CHECKS * unit + step / COLUMNS;
          column = (step + 2 * unit) % COLUMNS;
          issue_valid[unit] <= step < UNIT_EDGES;
          issue_column[unit] <= 5'(column);
          issue_check[unit] <= 5'(check);
          issue_layer[unit] <= 1'(layer % 2);
          issue_first[unit] <= step % COLUMNS == 0;
          issue_last[unit] <= step % COLUMNS == COLUMNS - 1;
          issue_symbol[unit] <= 10'(column * CIRCULANT + (check + shift[layer % 2][column]) % CIRCULANT);

          // Fill the fields of an idle cycle at random, which the unit must ignore
          if (step >= UNIT_EDGES) begin
            issue_column[unit] <= 5'($urandom_range(COLUMNS - 1, 0));
            issue_check[unit] <= 5'($urandom);
            issue_layer[unit] <= 1'($urandom);
            issue_first[unit] <= 1'($urandom);
            issue_last[unit] <= 1'($urandom);
          end
        end
      end
      $display("check_unit_tb: layer %0d issued at cycle %0d, %0d errors so far", layer, cycle, errors);
    end
    @(posedge clk);
    issue_valid <= '0;
    repeat (PIPELINE_DEPTH + 100) @(posedge clk);

    // Compare the final posteriors and the counts
    for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
      if (posterior_memory[symbol] !== posterior_final[symbol]) begin
        errors++;
        if (errors < 20) begin
          $display("final posterior %0d: got %h expected %h", symbol, posterior_memory[symbol], posterior_final[symbol]);
        end
      end
    end
    for (int unit = 0; unit < UNITS; unit++) begin
      if (write_count[unit] != layers * UNIT_EDGES || state_count[unit] != layers * UNIT_CHECKS
          || vector_count[unit] != layers * UNIT_EDGES) begin
        errors++;
        $display("unit %0d: %0d writes, %0d vectors, %0d state writes", unit, write_count[unit], vector_count[unit],
                 state_count[unit]);
      end
    end
    $display("check_unit_tb: %0d edge writes, %0d state writes, %0d errors",
             write_count[0] + write_count[1], state_count[0] + state_count[1], errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #2000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // Model the posterior banks: request register, macro, read register
  always @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int unit = 0; unit < UNITS; unit++) begin
        if (issue_valid[unit] && issue_column[unit][1:0] == 2'(bank)) begin
          bank_address[bank] <= issue_symbol[unit];
        end
      end
      bank_output[bank] <= posterior_memory[bank_address[bank]];
      bank_read_data[bank] <= bank_output[bank];
    end
  end

  // Model the check-state memory with the same three-cycle read
  always @(posedge clk) begin
    if (!rst && state_read_valid[0] && state_read_valid[1]) begin
      errors++;
      $display("cycle %0d: both units read the check state", cycle);
    end
    state_request <= |state_read_valid;
    state_request_address <= state_read_valid[1] ? state_read_address[1] : state_read_address[0];
    if (state_request) begin
      state_output <= state_memory[state_request_address];
    end
    state_read_data <= state_output;
    for (int unit = 0; unit < UNITS; unit++) begin
      if (!rst && state_write_valid[unit]) begin
        if ({state_write_address[unit], state_write_data[unit]} !== expected_state(unit, state_count[unit])) begin
          errors++;
          if (errors < 20) begin
            $display("cycle %0d unit %0d state write %0d: got %h %h expected %h", cycle, unit, state_count[unit],
                     state_write_address[unit], state_write_data[unit], expected_state(unit, state_count[unit]));
          end
        end
        state_memory[state_write_address[unit]] <= state_write_data[unit];
        state_count[unit]++;
      end
      if (!rst && state_write_valid[unit] && (state_read_valid[0] || state_read_valid[1] || state_write_valid[1 - unit])) begin
        errors++;
        $display("cycle %0d: check-state slot collision", cycle);
      end
    end
  end

  // Record issues and check each write, exactly the depth after its issue
  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int unit = 0; unit < UNITS; unit++) begin
      if (issue_valid[unit]) begin
        issued_symbol[unit].push_back(int'(issue_symbol[unit]));
        issued_cycle[unit].push_back(cycle);
      end
      if (!rst && write_valid[unit]) begin
        int symbol;
        int issue_cycle;
        symbol = issued_symbol[unit].pop_front();
        issue_cycle = issued_cycle[unit].pop_front();
        if (cycle != issue_cycle + PIPELINE_DEPTH) begin
          errors++;
          $display("cycle %0d unit %0d: write of an edge issued at %0d", cycle, unit, issue_cycle);
        end
        if ({write_hard_old[unit], write_posterior[unit]} !== expected_write(unit, write_count[unit])) begin
          errors++;
          if (errors < 20) begin
            $display("cycle %0d unit %0d write %0d (symbol %0d): got %h %h expected %h", cycle, unit, write_count[unit],
                     symbol, write_hard_old[unit], write_posterior[unit], expected_write(unit, write_count[unit]));
          end
        end
        posterior_memory[symbol] <= write_posterior[unit];
        write_count[unit]++;
      end
    end
  end

  // Check the subtracted vectors on their way into the edge FIFO
  always @(posedge clk) begin
    if (!rst && g_unit[0].u_unit.edge_valid[7]) begin
      if ({g_unit[0].u_unit.edge_hard_old[7], g_unit[0].u_unit.vector} !== expected_vectors_a[vector_count[0]]) begin
        errors++;
        if (errors < 20) begin
          $display("cycle %0d unit 0 vector %0d: got %h %h expected %h", cycle, vector_count[0],
                   g_unit[0].u_unit.edge_hard_old[7], g_unit[0].u_unit.vector, expected_vectors_a[vector_count[0]]);
        end
      end
      vector_count[0]++;
    end
    if (!rst && g_unit[1].u_unit.edge_valid[7]) begin
      if ({g_unit[1].u_unit.edge_hard_old[7], g_unit[1].u_unit.vector} !== expected_vectors_b[vector_count[1]]) begin
        errors++;
        if (errors < 20) begin
          $display("cycle %0d unit 1 vector %0d: got %h %h expected %h", cycle, vector_count[1],
                   g_unit[1].u_unit.edge_hard_old[7], g_unit[1].u_unit.vector, expected_vectors_b[vector_count[1]]);
        end
      end
      vector_count[1]++;
    end
  end

endmodule
