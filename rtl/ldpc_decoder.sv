// GF(64) LDPC decoder
module ldpc_decoder
  import ldpc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [95:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic rst;
  logic reset_request;

  // Gated clocks
  logic input_clock_enable;
  logic decode_clock_enable;
  logic output_clock_enable;
  logic converter_clock;
  logic config_clock;
  logic check_a_clock;
  logic check_b_clock;
  logic packer_clock;

  // Input slice, converter and configuration
  logic                              accept_enable;
  logic                              beat_valid;
  logic [95:0]                       beat_data;
  logic                              beat_user;
  logic                              beat_last;
  logic                              beat_first;
  logic                              beat_packet;
  logic                              load_valid;
  logic [7:0]                        load_address;
  logic [BANKS-1:0][VECTOR_BITS-1:0] load_data;
  logic                              frame_start;
  logic                              frame_loaded;
  logic                              frame_length_error;
  logic                              frame_user_error;
  logic                              packet_rejected;
  logic                              staging_write;
  logic [2:0]                        staging_beat;
  logic [87:0]                       staging_data;
  logic                              limit_write;
  logic [3:0]                        limit;
  logic                              commit;
  logic [ROWS-1:0][COLUMNS-1:0][4:0] active_shift;
  logic [ROWS-1:0][COLUMNS-1:0][5:0] active_coefficient;
  logic [3:0]                        active_limit;

  // Issue to the check units
  logic       issue_valid_a;
  logic [4:0] issue_column_a;
  logic [4:0] issue_check_a;
  logic       issue_layer_a;
  logic       issue_first_a;
  logic       issue_last_a;
  logic       issue_valid_b;
  logic [4:0] issue_column_b;
  logic [4:0] issue_check_b;
  logic       issue_layer_b;
  logic       issue_first_b;
  logic       issue_last_b;
  logic       first_iteration;

  // Check unit results
  logic                   write_valid_a;
  logic [VECTOR_BITS-1:0] write_posterior_a;
  logic [5:0]             write_hard_old_a;
  logic                   write_valid_b;
  logic [VECTOR_BITS-1:0] write_posterior_b;
  logic [5:0]             write_hard_old_b;

  // Check state
  logic                  state_read_valid_a;
  logic [5:0]            state_read_address_a;
  logic                  state_write_valid_a;
  logic [5:0]            state_write_address_a;
  logic [STATE_BITS-1:0] state_write_data_a;
  logic                  state_read_valid_b;
  logic [5:0]            state_read_address_b;
  logic                  state_write_valid_b;
  logic [5:0]            state_write_address_b;
  logic [STATE_BITS-1:0] state_write_data_b;
  logic [STATE_BITS-1:0] state_read_data;

  // Posterior banks
  logic [BANKS-1:0]                  bank_request_valid;
  logic [BANKS-1:0]                  bank_request_write;
  logic [BANKS-1:0][7:0]             bank_request_address;
  logic [BANKS-1:0][VECTOR_BITS-1:0] bank_write_data;
  logic [BANKS-1:0][VECTOR_BITS-1:0] bank_read_data;

  // Syndromes
  logic       syndrome_clear;
  logic       update_valid_a;
  logic       update_layer_a;
  logic [4:0] update_check_a;
  logic [4:0] update_column_a;
  logic [4:0] update_index_a;
  logic       update_first_a;
  logic       update_valid_b;
  logic       update_layer_b;
  logic [4:0] update_check_b;
  logic [4:0] update_column_b;
  logic [4:0] update_index_b;
  logic       update_first_b;
  logic       all_zero;

  // Output packer
  logic       unload_start;
  logic [3:0] status_iterations;
  logic       status_pass;
  logic       status_length_error;
  logic       status_user_error;
  logic       status_packet_rejected;
  logic [3:0] status_limit;
  logic       unload_read_valid;
  logic [7:0] unload_read_address;
  logic       unload_done;
  logic       output_room;
  logic       output_reserve;
  logic       output_push;
  logic [64:0] output_beat;

  // Synchronize the reset
  reset_sync u_reset_sync (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .reset_request (reset_request),
    .rst           (rst)
  );

  // Gate the unit clocks
  clock_gate u_converter_clock_gate (
    .clk         (clk),
    .enable      (input_clock_enable),
    .test_enable (scan_en),
    .gated_clock (converter_clock)
  );

  clock_gate u_config_clock_gate (
    .clk         (clk),
    .enable      (input_clock_enable),
    .test_enable (scan_en),
    .gated_clock (config_clock)
  );

  clock_gate u_check_a_clock_gate (
    .clk         (clk),
    .enable      (decode_clock_enable),
    .test_enable (scan_en),
    .gated_clock (check_a_clock)
  );

  clock_gate u_check_b_clock_gate (
    .clk         (clk),
    .enable      (decode_clock_enable),
    .test_enable (scan_en),
    .gated_clock (check_b_clock)
  );

  clock_gate u_packer_clock_gate (
    .clk         (clk),
    .enable      (output_clock_enable),
    .test_enable (scan_en),
    .gated_clock (packer_clock)
  );

  // Input stream and configuration
  stream_in_slice u_input_slice (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .reset_request (reset_request),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .accept_enable (accept_enable),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_user     (beat_user),
    .beat_last     (beat_last),
    .beat_first    (beat_first),
    .beat_packet   (beat_packet)
  );

  llr_converter u_converter (
    .clk                (converter_clock),
    .rst                (rst),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .beat_user          (beat_user),
    .beat_last          (beat_last),
    .beat_first         (beat_first),
    .beat_packet        (beat_packet),
    .load_valid         (load_valid),
    .load_address       (load_address),
    .load_data          (load_data),
    .frame_start        (frame_start),
    .frame_loaded       (frame_loaded),
    .frame_length_error (frame_length_error),
    .frame_user_error   (frame_user_error),
    .staging_write      (staging_write),
    .staging_beat       (staging_beat),
    .staging_data       (staging_data),
    .limit_write        (limit_write),
    .limit              (limit),
    .commit             (commit),
    .packet_rejected    (packet_rejected)
  );

  config_table u_config (
    .clk                (config_clock),
    .rst                (rst),
    .staging_write      (staging_write),
    .staging_beat       (staging_beat),
    .staging_data       (staging_data),
    .limit_write        (limit_write),
    .limit              (limit),
    .commit             (commit),
    .active_shift       (active_shift),
    .active_coefficient (active_coefficient),
    .active_limit       (active_limit)
  );

  // Sequencing
  decode_control u_control (
    .clk                    (clk),
    .rst                    (rst),
    .accept_enable          (accept_enable),
    .frame_start            (frame_start),
    .frame_loaded           (frame_loaded),
    .frame_length_error     (frame_length_error),
    .frame_user_error       (frame_user_error),
    .packet_rejected        (packet_rejected),
    .load_valid             (load_valid),
    .load_address           (load_address),
    .load_data              (load_data),
    .active_shift           (active_shift),
    .active_limit           (active_limit),
    .issue_valid_a          (issue_valid_a),
    .issue_column_a         (issue_column_a),
    .issue_check_a          (issue_check_a),
    .issue_layer_a          (issue_layer_a),
    .issue_first_a          (issue_first_a),
    .issue_last_a           (issue_last_a),
    .unit_write_valid_a     (write_valid_a),
    .write_posterior_a      (write_posterior_a),
    .issue_valid_b          (issue_valid_b),
    .issue_column_b         (issue_column_b),
    .issue_check_b          (issue_check_b),
    .issue_layer_b          (issue_layer_b),
    .issue_first_b          (issue_first_b),
    .issue_last_b           (issue_last_b),
    .unit_write_valid_b     (write_valid_b),
    .write_posterior_b      (write_posterior_b),
    .first_iteration        (first_iteration),
    .bank_request_valid     (bank_request_valid),
    .bank_request_write     (bank_request_write),
    .bank_request_address   (bank_request_address),
    .bank_write_data        (bank_write_data),
    .syndrome_clear         (syndrome_clear),
    .update_valid_a         (update_valid_a),
    .update_layer_a         (update_layer_a),
    .update_check_a         (update_check_a),
    .update_column_a        (update_column_a),
    .update_index_a         (update_index_a),
    .update_first_a         (update_first_a),
    .update_valid_b         (update_valid_b),
    .update_layer_b         (update_layer_b),
    .update_check_b         (update_check_b),
    .update_column_b        (update_column_b),
    .update_index_b         (update_index_b),
    .update_first_b         (update_first_b),
    .all_zero               (all_zero),
    .unload_start           (unload_start),
    .status_iterations      (status_iterations),
    .status_pass            (status_pass),
    .status_length_error    (status_length_error),
    .status_user_error      (status_user_error),
    .status_packet_rejected (status_packet_rejected),
    .status_limit           (status_limit),
    .unload_read_valid      (unload_read_valid),
    .unload_read_address    (unload_read_address),
    .unload_done            (unload_done),
    .input_clock_enable     (input_clock_enable),
    .decode_clock_enable    (decode_clock_enable),
    .output_clock_enable    (output_clock_enable)
  );

  // Posterior banks
  posterior_bank u_bank_0 (
    .clk             (clk),
    .rst             (rst),
    .request_valid   (bank_request_valid[0]),
    .request_write   (bank_request_write[0]),
    .request_address (bank_request_address[0]),
    .write_data      (bank_write_data[0]),
    .read_data       (bank_read_data[0])
  );

  posterior_bank u_bank_1 (
    .clk             (clk),
    .rst             (rst),
    .request_valid   (bank_request_valid[1]),
    .request_write   (bank_request_write[1]),
    .request_address (bank_request_address[1]),
    .write_data      (bank_write_data[1]),
    .read_data       (bank_read_data[1])
  );

  posterior_bank u_bank_2 (
    .clk             (clk),
    .rst             (rst),
    .request_valid   (bank_request_valid[2]),
    .request_write   (bank_request_write[2]),
    .request_address (bank_request_address[2]),
    .write_data      (bank_write_data[2]),
    .read_data       (bank_read_data[2])
  );

  posterior_bank u_bank_3 (
    .clk             (clk),
    .rst             (rst),
    .request_valid   (bank_request_valid[3]),
    .request_write   (bank_request_write[3]),
    .request_address (bank_request_address[3]),
    .write_data      (bank_write_data[3]),
    .read_data       (bank_read_data[3])
  );

  // Check units
  check_unit #(.SLOT(0)) u_check_a (
    .clk                 (check_a_clock),
    .rst                 (rst),
    .issue_valid         (issue_valid_a),
    .issue_column        (issue_column_a),
    .issue_check         (issue_check_a),
    .issue_layer         (issue_layer_a),
    .issue_first         (issue_first_a),
    .issue_last          (issue_last_a),
    .first_iteration     (first_iteration),
    .bank_read_data      (bank_read_data),
    .coefficient         (active_coefficient),
    .state_read_valid    (state_read_valid_a),
    .state_read_address  (state_read_address_a),
    .state_read_data     (state_read_data),
    .state_write_valid   (state_write_valid_a),
    .state_write_address (state_write_address_a),
    .state_write_data    (state_write_data_a),
    .write_valid         (write_valid_a),
    .write_posterior     (write_posterior_a),
    .write_hard_old      (write_hard_old_a)
  );

  check_unit #(.SLOT(1)) u_check_b (
    .clk                 (check_b_clock),
    .rst                 (rst),
    .issue_valid         (issue_valid_b),
    .issue_column        (issue_column_b),
    .issue_check         (issue_check_b),
    .issue_layer         (issue_layer_b),
    .issue_first         (issue_first_b),
    .issue_last          (issue_last_b),
    .first_iteration     (first_iteration),
    .bank_read_data      (bank_read_data),
    .coefficient         (active_coefficient),
    .state_read_valid    (state_read_valid_b),
    .state_read_address  (state_read_address_b),
    .state_read_data     (state_read_data),
    .state_write_valid   (state_write_valid_b),
    .state_write_address (state_write_address_b),
    .state_write_data    (state_write_data_b),
    .write_valid         (write_valid_b),
    .write_posterior     (write_posterior_b),
    .write_hard_old      (write_hard_old_b)
  );

  check_state_memory u_check_state (
    .clk             (clk),
    .rst             (rst),
    .read_valid_a    (state_read_valid_a),
    .read_address_a  (state_read_address_a),
    .write_valid_a   (state_write_valid_a),
    .write_address_a (state_write_address_a),
    .write_data_a    (state_write_data_a),
    .read_valid_b    (state_read_valid_b),
    .read_address_b  (state_read_address_b),
    .write_valid_b   (state_write_valid_b),
    .write_address_b (state_write_address_b),
    .write_data_b    (state_write_data_b),
    .read_data       (state_read_data)
  );

  // Syndromes of the hard decisions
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
    .update_hard_new_a (write_posterior_a[SYMBOL_BITS-1:0]),
    .update_first_a    (update_first_a),
    .update_valid_b    (update_valid_b),
    .update_layer_b    (update_layer_b),
    .update_check_b    (update_check_b),
    .update_column_b   (update_column_b),
    .update_index_b    (update_index_b),
    .update_hard_old_b (write_hard_old_b),
    .update_hard_new_b (write_posterior_b[SYMBOL_BITS-1:0]),
    .update_first_b    (update_first_b),
    .shift             (active_shift),
    .coefficient       (active_coefficient),
    .all_zero          (all_zero)
  );

  // Output stream
  output_packer u_packer (
    .clk                    (packer_clock),
    .rst                    (rst),
    .unload_start           (unload_start),
    .status_iterations      (status_iterations),
    .status_pass            (status_pass),
    .status_length_error    (status_length_error),
    .status_user_error      (status_user_error),
    .status_packet_rejected (status_packet_rejected),
    .status_limit           (status_limit),
    .read_valid             (unload_read_valid),
    .read_address           (unload_read_address),
    .read_data              (bank_read_data),
    .room                   (output_room),
    .reserve                (output_reserve),
    .push                   (output_push),
    .push_beat              (output_beat)
  );

  stream_out_slice u_output_slice (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .reset_request (reset_request),
    .reserve       (output_reserve),
    .push          (output_push),
    .push_beat     (output_beat),
    .room          (output_room),
    .unload_done   (unload_done),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  // Leave the scan chains to the flow
  assign scan_out = '0;

endmodule
