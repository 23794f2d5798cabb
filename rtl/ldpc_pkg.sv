// Decoder parameters and GF(64) arithmetic
package ldpc_pkg;

  // Candidates kept per posterior and per message
`ifdef LDPC_ENTRIES
  localparam int ENTRIES = `LDPC_ENTRIES;
`else
  localparam int ENTRIES = 6;
`endif

  localparam int SYMBOL_BITS = 6;
  localparam int RELIABILITY_BITS = 5;
  localparam int CANDIDATE_BITS = SYMBOL_BITS + RELIABILITY_BITS;
  localparam int VECTOR_BITS = ENTRIES * CANDIDATE_BITS;
  localparam logic [RELIABILITY_BITS-1:0] RELIABILITY_MAX = 5'd31;

  // Code geometry
  localparam int COLUMNS = 24;
  localparam int PAYLOAD_COLUMNS = 22;
  localparam int CIRCULANT = 32;
  localparam int ROWS = 2;
  localparam int BANKS = 4;
  localparam int BANK_WORDS = 192;
  localparam int EDGE_CYCLES = 384;

  // Check processing
  localparam int LIST_SIZE = 16;
  localparam int DELTAS_PER_EDGE = 4;
  localparam int BASIS_SIZE = 6;
  localparam int MESSAGE_BASIS = (ENTRIES > 8) ? 4 : 3;
  localparam int BASIS_ENTRY_BITS = 16;
  localparam int STATE_BITS = BASIS_SIZE * BASIS_ENTRY_BITS + SYMBOL_BITS + COLUMNS * SYMBOL_BITS;

  // Pipeline timing from issue to write issue, odd and at most 53
  localparam int PIPELINE_DEPTH = 49;
  localparam int READ_LATENCY = 3;

  // Iteration limit after reset
  localparam logic [3:0] LIMIT_DEFAULT = 4'd8;

  // Multiply in GF(64) modulo x^6 + x + 1
  function automatic logic [5:0] gf_multiply(input logic [5:0] a, input logic [5:0] b);
    logic [10:0] product;
    product = '0;
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      if (b[bit_index]) begin
        product = product ^ (11'(a) << bit_index);
      end
    end
    for (int bit_index = 10; bit_index >= 6; bit_index--) begin
      if (product[bit_index]) begin
        product = product ^ (11'h43 << (bit_index - 6));
      end
    end
    return product[5:0];
  endfunction

  // Build the inverse table at elaboration
  function automatic logic [63:0][5:0] build_inverse_table();
    logic [63:0][5:0] table_value;
    table_value = '0;
    for (int a = 1; a < 64; a++) begin
      for (int b = 1; b < 64; b++) begin
        if (gf_multiply(6'(a), 6'(b)) == 6'd1) begin
          table_value[a] = 6'(b);
        end
      end
    end
    return table_value;
  endfunction

  localparam logic [63:0][5:0] INVERSE_TABLE = build_inverse_table();

  // Invert in GF(64), zero maps to zero
  function automatic logic [5:0] gf_inverse(input logic [5:0] a);
    return INVERSE_TABLE[a];
  endfunction

  // Raise the primitive element to a power
  function automatic logic [5:0] gf_power(input int exponent);
    logic [5:0] value;
    value = 6'd1;
    for (int step = 0; step < exponent % 63; step++) begin
      value = gf_multiply(value, 6'd2);
    end
    return value;
  endfunction

  // Build the reset shifts: k in row 0, 2k mod 32 in row 1
  function automatic logic [ROWS-1:0][COLUMNS-1:0][4:0] build_default_shift();
    logic [ROWS-1:0][COLUMNS-1:0][4:0] shift_value;
    for (int column = 0; column < COLUMNS; column++) begin
      shift_value[0][column] = 5'(column);
      shift_value[1][column] = 5'((2 * column) % CIRCULANT);
    end
    return shift_value;
  endfunction

  // Build the reset coefficients: alpha^k in row 0, alpha^(3k+7) in row 1
  function automatic logic [ROWS-1:0][COLUMNS-1:0][5:0] build_default_coefficient();
    logic [ROWS-1:0][COLUMNS-1:0][5:0] coefficient_value;
    for (int column = 0; column < COLUMNS; column++) begin
      coefficient_value[0][column] = gf_power(column);
      coefficient_value[1][column] = gf_power(3 * column + 7);
    end
    return coefficient_value;
  endfunction

  localparam logic [ROWS-1:0][COLUMNS-1:0][4:0] DEFAULT_SHIFT = build_default_shift();
  localparam logic [ROWS-1:0][COLUMNS-1:0][5:0] DEFAULT_COEFFICIENT = build_default_coefficient();

endpackage
