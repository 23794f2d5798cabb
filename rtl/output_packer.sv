// Output stream packer
module output_packer
  import ldpc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              unload_start,
  input  logic [3:0]                        status_iterations,
  input  logic                              status_pass,
  input  logic                              status_length_error,
  input  logic                              status_user_error,
  input  logic                              status_packet_rejected,
  input  logic [3:0]                        status_limit,
  output logic                              read_valid,
  output logic [7:0]                        read_address,
  input  logic [BANKS-1:0][VECTOR_BITS-1:0] read_data,
  input  logic                              room,
  output logic                              reserve,
  output logic                              push,
  output logic [64:0]                       push_beat
);

  localparam int READS = BANK_WORDS;
  localparam int FULL_READS = (PAYLOAD_COLUMNS / BANKS) * CIRCULANT;

  logic        active;
  logic [7:0]  issue_index;
  logic        issue_producing;
  logic        issue;
  logic        error_frame;
  logic [11:0] status_fields;

  // Capture the frame status at the start
  always_ff @(posedge clk) begin
    if (unload_start) begin
      status_fields <= {status_limit, status_packet_rejected, status_user_error, status_length_error, status_pass,
                        status_iterations};
      error_frame <= status_length_error || status_user_error;
    end
  end

  // Find the reads that complete an output beat
  // Chunks of 24 payload bits complete a beat at chunk 2, 5 and 7 of every eight. The last two columns
  // give 12 bits a read, so two reads make a chunk. Index READS stands for the status beat.
  always_comb begin
    if (issue_index < 8'(FULL_READS)) begin
      issue_producing = issue_index[2:0] == 3'd2 || issue_index[2:0] == 3'd5 || issue_index[2:0] == 3'd7;
    end else if (issue_index < 8'(READS)) begin
      issue_producing = issue_index[0]
          && (issue_index[3:1] == 3'd2 || issue_index[3:1] == 3'd5 || issue_index[3:1] == 3'd7);
    end else begin
      issue_producing = 1'b1;
    end
  end

  // Issue reads while the output slice has room for their beats
  assign issue = active && issue_index <= 8'(READS) && (!issue_producing || room);
  assign reserve = issue && issue_producing;
  assign read_valid = issue && issue_index < 8'(READS);
  assign read_address = issue_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      issue_index <= '0;
    end else if (unload_start) begin
      active <= 1'b1;
      issue_index <= '0;
    end else if (issue) begin
      active <= issue_index != 8'(READS);
      issue_index <= issue_index + 8'd1;
    end
  end

  logic [READ_LATENCY-1:0] pending_valid;
  logic [READ_LATENCY-1:0] pending_short;
  logic [READ_LATENCY-1:0] pending_status;

  // Follow each read until its data arrives
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= '0;
    end else begin
      pending_valid <= {pending_valid[READ_LATENCY-2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    pending_short <= {pending_short[READ_LATENCY-2:0], issue_index >= 8'(FULL_READS)};
    pending_status <= {pending_status[READ_LATENCY-2:0], issue_index == 8'(READS)};
  end

  logic        arrival;
  logic        arrival_short;
  logic        arrival_status;
  logic [23:0] symbols;
  logic [11:0] held;
  logic        half_held;
  logic        chunk_valid;
  logic [23:0] chunk;
  logic [2:0]  chunk_phase;
  logic [55:0] assembly;

  assign arrival = pending_valid[READ_LATENCY-1];
  assign arrival_short = pending_short[READ_LATENCY-1];
  assign arrival_status = pending_status[READ_LATENCY-1];

  // Take the hard decisions of the four banks
  // A frame with an error sends a zero payload.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      symbols[6*bank +: 6] = error_frame ? 6'd0 : read_data[bank][5:0];
    end
  end

  // Pair the short reads of the last two columns
  always_ff @(posedge clk) begin
    if (rst || unload_start) begin
      half_held <= 1'b0;
    end else if (arrival && arrival_short && !arrival_status) begin
      half_held <= !half_held;
    end
  end

  always_ff @(posedge clk) begin
    if (arrival && arrival_short && !half_held) begin
      held <= symbols[11:0];
    end
  end

  assign chunk_valid = arrival && !arrival_status && (!arrival_short || half_held);
  assign chunk = arrival_short ? {symbols[11:0], held} : symbols;

  // Assemble chunks into beats
  always_ff @(posedge clk) begin
    if (rst || unload_start) begin
      chunk_phase <= '0;
    end else if (chunk_valid) begin
      chunk_phase <= chunk_phase + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_valid) begin
      case (chunk_phase)
        3'd0: assembly[23:0] <= chunk;
        3'd1: assembly[47:24] <= chunk;
        3'd2: assembly[7:0] <= chunk[23:16];
        3'd3: assembly[31:8] <= chunk;
        3'd4: assembly[55:32] <= chunk;
        3'd5: assembly[15:0] <= chunk[23:8];
        3'd6: assembly[39:16] <= chunk;
        default: ;
      endcase
    end
  end

  always_comb begin
    push = 1'b0;
    push_beat = '0;
    if (arrival && arrival_status) begin
      push = 1'b1;
      push_beat = {1'b1, 52'd0, status_fields};
    end else if (chunk_valid) begin
      case (chunk_phase)
        3'd2: begin
          push = 1'b1;
          push_beat = {1'b0, chunk[15:0], assembly[47:0]};
        end
        3'd5: begin
          push = 1'b1;
          push_beat = {1'b0, chunk[7:0], assembly};
        end
        3'd7: begin
          push = 1'b1;
          push_beat = {1'b0, chunk, assembly[39:0]};
        end
        default: ;
      endcase
    end
  end

endmodule
