// Sorted list of the best deltas of a check
module sorted_list
  import ldpc_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          insert,
  input  logic                                          restart,
  input  logic [DELTAS_PER_EDGE-1:0][BASIS_ENTRY_BITS-1:0] deltas,
  output logic [LIST_SIZE-1:0][BASIS_ENTRY_BITS-1:0]       list
);

  localparam int KEY_LOW = SYMBOL_BITS;

  logic [LIST_SIZE-1:0][BASIS_ENTRY_BITS-1:0]       current;
  logic [LIST_SIZE-1:0][DELTAS_PER_EDGE-1:0]        new_first;
  logic [LIST_SIZE-1:0][DELTAS_PER_EDGE:0]          old_select;
  logic [LIST_SIZE-1:0][DELTAS_PER_EDGE-1:0]        new_select;
  logic [LIST_SIZE-1:0][BASIS_ENTRY_BITS-1:0]       list_next;

  // Start from an empty list (all ones) at a check's first edge
  always_comb begin
    for (int position = 0; position < LIST_SIZE; position++) begin
      current[position] = list[position] | {BASIS_ENTRY_BITS{restart}};
    end
  end

  // Compare each new delta with each old entry by reliability and edge
  // A delta's edge is below 31, so it comes before every empty entry: the restart joins after the comparison.
  always_comb begin
    for (int position = 0; position < LIST_SIZE; position++) begin
      for (int index = 0; index < DELTAS_PER_EDGE; index++) begin
        new_first[position][index] = restart
                                  || deltas[index][BASIS_ENTRY_BITS-1:KEY_LOW] < list[position][BASIS_ENTRY_BITS-1:KEY_LOW];
      end
    end
  end

  // Select the source of each position: old entry p - d or new delta j
  always_comb begin
    old_select = '0;
    new_select = '0;
    for (int position = 0; position < LIST_SIZE; position++) begin
      for (int shift = 0; shift <= DELTAS_PER_EDGE; shift++) begin
        if (position >= shift) begin
          old_select[position][shift] = 1'b1;
          if (shift > 0) begin
            old_select[position][shift] = new_first[position - shift][shift - 1];
          end
          if (shift < DELTAS_PER_EDGE) begin
            if (new_first[position - shift][shift]) begin
              old_select[position][shift] = 1'b0;
            end
          end
        end
      end
      for (int index = 0; index < DELTAS_PER_EDGE; index++) begin
        if (position >= index) begin
          new_select[position][index] = new_first[position - index][index];
          if (position > index) begin
            if (new_first[position - index - 1][index]) begin
              new_select[position][index] = 1'b0;
            end
          end
        end
      end
    end
  end

  // Merge the old entries and the new deltas
  always_comb begin
    for (int position = 0; position < LIST_SIZE; position++) begin
      list_next[position] = '0;
      for (int shift = 0; shift <= DELTAS_PER_EDGE; shift++) begin
        if (position >= shift) begin
          if (old_select[position][shift]) begin
            list_next[position] = list_next[position] | current[position - shift];
          end
        end
      end
      for (int index = 0; index < DELTAS_PER_EDGE; index++) begin
        if (new_select[position][index]) begin
          list_next[position] = list_next[position] | deltas[index];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (insert) begin
      list <= list_next;
    end
  end

endmodule
