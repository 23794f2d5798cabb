--- a/rtl/config_table.sv
+++ b/rtl/config_table.sv
@@ -35,9 +35,10 @@
     end
   end
 
+  // Stage limit field 0 as the default limit 8
   always_ff @(posedge clk) begin
     if (limit_write) begin
-      staging_limit <= limit;
+      staging_limit <= {limit[3] | (limit == 4'd0), limit[2:0]};
     end
   end
 
--- a/rtl/ldpc_decoder.sv
+++ b/rtl/ldpc_decoder.sv
@@ -60,6 +60,8 @@
   logic [ROWS-1:0][COLUMNS-1:0][4:0] active_shift;
   logic [ROWS-1:0][COLUMNS-1:0][5:0] active_coefficient;
   logic [3:0]                        active_limit;
+  logic                              staging_zero_limit;
+  logic                              active_zero_limit;
 
   // Issue to the check units
   logic       issue_valid_a;
@@ -240,6 +242,26 @@
     .active_limit       (active_limit)
   );
 
+  // Flag a limit taken from limit field 0
+  // Both flags run on clk, not on config_clock, because the spare flops of the metal change sit on the
+  // ungated clock. The enable of u_config_clock_gate in their enables makes them load and reset at exactly
+  // the edges at which config_table does, also while commit is held by the stopped converter clock.
+  always_ff @(posedge clk) begin
+    if (input_clock_enable && limit_write) begin
+      staging_zero_limit <= limit == 4'd0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (input_clock_enable) begin
+      if (rst) begin
+        active_zero_limit <= 1'b0;
+      end else if (commit) begin
+        active_zero_limit <= staging_zero_limit;
+      end
+    end
+  end
+
   // Sequencing
   decode_control u_control (
     .clk                    (clk),
@@ -446,6 +468,7 @@
     .status_user_error      (status_user_error),
     .status_packet_rejected (status_packet_rejected),
     .status_limit           (status_limit),
+    .status_zero_limit      (active_zero_limit),
     .read_valid             (unload_read_valid),
     .read_address           (unload_read_address),
     .read_data              (bank_read_data),
--- a/rtl/llr_converter.sv
+++ b/rtl/llr_converter.sv
@@ -66,8 +66,7 @@
   // Collect the errors of a frame or packet
   assign frame_error_now = !beat_first && beat_user;
   assign packet_error_now = (!beat_first && !beat_user)
-      || (beat_index < 8'(PACKET_BEATS) && coefficient_zero)
-      || (beat_index == 8'd0 && beat_data[91:88] == 4'd0);
+      || (beat_index < 8'(PACKET_BEATS) && coefficient_zero);
   assign error_so_far = (!beat_first && error_seen) || (beat_packet ? packet_error_now : frame_error_now);
 
   always_ff @(posedge clk) begin
--- a/rtl/output_packer.sv
+++ b/rtl/output_packer.sv
@@ -11,6 +11,7 @@
   input  logic                              status_user_error,
   input  logic                              status_packet_rejected,
   input  logic [3:0]                        status_limit,
+  input  logic                              status_zero_limit,
   output logic                              read_valid,
   output logic [7:0]                        read_address,
   input  logic [BANKS-1:0][VECTOR_BITS-1:0] read_data,
@@ -155,12 +156,15 @@
     end
   end
 
+  // Form the output beats
+  // Bit 12 of the status beat is not captured at unload_start. It is taken straight from the active flag
+  // active_zero_limit of ldpc_decoder, because the limit in force stays as loaded until the status beat is sent.
   always_comb begin
     push = 1'b0;
     push_beat = '0;
     if (arrival && arrival_status) begin
       push = 1'b1;
-      push_beat = {1'b1, 52'd0, status_fields};
+      push_beat = {1'b1, 51'd0, status_zero_limit, status_fields};
     end else if (chunk_valid) begin
       case (chunk_phase)
         3'd2: begin
