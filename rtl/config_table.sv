// Base matrix and iteration limit
module config_table
  import ldpc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          staging_write,
  input  logic [2:0]                    staging_beat,
  input  logic [87:0]                   staging_data,
  input  logic                          limit_write,
  input  logic [3:0]                    limit,
  input  logic                          commit,
  output logic [ROWS*COLUMNS*5-1:0]     active_shift,
  output logic [ROWS*COLUMNS*6-1:0]     active_coefficient,
  output logic [3:0]                    active_limit
);

  localparam int TABLE_ENTRIES = ROWS * COLUMNS;
  localparam int BEAT_ENTRIES = 8;

  logic [TABLE_ENTRIES-1:0][4:0] staging_shift;
  logic [TABLE_ENTRIES-1:0][5:0] staging_coefficient;
  logic [3:0]                    staging_limit;

  // Stage one packet beat of eight entries
  // The staging copy needs no reset, because a commit follows only a packet that wrote all of it.
  always_ff @(posedge clk) begin
    for (int beat = 0; beat < TABLE_ENTRIES / BEAT_ENTRIES; beat++) begin
      if (staging_write && staging_beat == 3'(beat)) begin
        for (int field = 0; field < BEAT_ENTRIES; field++) begin
          staging_shift[BEAT_ENTRIES*beat+field] <= staging_data[11*field +: 5];
          staging_coefficient[BEAT_ENTRIES*beat+field] <= staging_data[11*field+5 +: 6];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (limit_write) begin
      staging_limit <= limit;
    end
  end

  // Copy the staging table on commit
  always_ff @(posedge clk) begin
    if (rst) begin
      active_shift <= DEFAULT_SHIFT;
      active_coefficient <= DEFAULT_COEFFICIENT;
      active_limit <= LIMIT_DEFAULT;
    end else if (commit) begin
      active_shift <= staging_shift;
      active_coefficient <= staging_coefficient;
      active_limit <= staging_limit;
    end
  end

endmodule
