diff -ruN a/rtl/acq_control.sv b/rtl/acq_control.sv
--- a/rtl/acq_control.sv	2026-12-25 15:11:47.628418345 +0000
+++ b/rtl/acq_control.sv	2026-12-25 15:11:47.635272843 +0000
@@ -61,9 +61,7 @@
   output logic              handoff_valid,
   output logic [3:0]        status,
   output logic [1:0]        state_code,
-  output logic              window_open,
-  output logic              lost,
-  output logic [7:0]        searches,
+  output logic [7:0]        status_searches,
 
   input  logic              mbist_rise,
   input  logic              mbist_busy,
@@ -84,6 +82,11 @@
   state_t state;
   state_t state_next;
 
+  // engine status
+  logic       window_open;
+  logic       lost;
+  logic [7:0] searches;
+
   // measurement input
   logic [95:0] record_data;
   logic        record_valid;
@@ -146,6 +149,22 @@
   assign timeout_frames_used = (timeout_frames == 4'd0) ? 4'd1 : timeout_frames;
   assign timeout_hit = timeout_count >= timeout_limit;
 
+  // frame without a record
+  // A record is due 512 samples before the next seed point, so a sample past that point with no record
+  // taken advances the state by a prediction, and a later record then meets the frame it describes. Only
+  // the first 256 samples past it count: a due point further behind comes from a record far behind the
+  // count, which is left to the coast entry as before.
+  logic [23:0] track_seed;
+  logic        track_seed_valid;
+  logic [23:0] record_due;
+  logic [23:0] due_offset;
+  logic        frame_missed;
+
+  assign record_due = track_seed + {12'd0, frame_len} - 24'd511;
+  assign due_offset = raw_index - record_due;
+  assign frame_missed = raw_valid && (due_offset[23:8] == 16'd0) && track_seed_valid && !record_valid && command_free
+                        && !command_wanted;
+
   // handoff record
   logic [31:0] handoff_phase;
   logic [31:0] handoff_freq;
@@ -211,6 +230,9 @@
           record_issue = 1'b1;
           record_cmd = CMD_UPDATE;
           track_update = 1'b1;
+        end else if (frame_missed) begin
+          request = 1'b1;
+          request_cmd = CMD_PREDICT;
         end
         if (enter_coast) begin
           request = 1'b1;
@@ -518,6 +540,19 @@
     end
   end
 
+  // seed point of the state in track
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      track_seed <= '0;
+      track_seed_valid <= 1'b0;
+    end else if (state != TRACK) begin
+      track_seed_valid <= 1'b0;
+    end else if (pred_seed_load) begin
+      track_seed <= pred_seed_sample;
+      track_seed_valid <= 1'b1;
+    end
+  end
+
   // missing-record timeout
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -538,11 +573,13 @@
     if (!rst_n) begin
       status <= '0;
       state_code <= '0;
+      status_searches <= '0;
     end else begin
       status[0] <= state == TRACK;
       status[1] <= (state != IDLE) && (state != TRACK);
       status[2] <= window_open;
       status[3] <= lost;
+      status_searches <= searches;
       if (state == IDLE) begin
         state_code <= 2'd0;
       end else if (state == TRACK) begin
diff -ruN a/rtl/acq_predictor.sv b/rtl/acq_predictor.sv
--- a/rtl/acq_predictor.sv	2026-12-25 15:11:47.629517527 +0000
+++ b/rtl/acq_predictor.sv	2026-12-25 15:11:47.636178171 +0000
@@ -974,9 +974,14 @@
           post_handoff <= 1'b0;
         end
         CMD_COAST: begin
+          // a coast that keeps its state still marks the last snapshot, so that a coast after the next
+          // handoff restores the pre-fade point rather than the state the handoff corrected
           if (!post_handoff) begin
+            assert (count != 6'd0);
             restore_none <= lookback_count == 6'd0;
-            restore_slot <= write_slot - lookback_count;
+            restore_slot <= write_slot - ((lookback_count == 6'd0) ? 6'd1 : lookback_count);
+          end else begin
+            restore_none <= 1'b0;
           end
           post_handoff <= 1'b0;
         end
diff -ruN a/rtl/galium_acq.sv b/rtl/galium_acq.sv
--- a/rtl/galium_acq.sv	2026-12-25 15:11:47.630487937 +0000
+++ b/rtl/galium_acq.sv	2026-12-25 15:11:47.637023677 +0000
@@ -348,9 +348,7 @@
 
   // control
   logic [1:0]  state_code;
-  logic        window_open;
-  logic        lost;
-  logic [7:0]  searches;
+  logic [7:0]  status_searches;
 
   acq_control control (
     .clk                  (core_clk),
@@ -406,9 +404,7 @@
     .handoff_valid        (handoff_valid),
     .status               (status),
     .state_code           (state_code),
-    .window_open          (window_open),
-    .lost                 (lost),
-    .searches             (searches),
+    .status_searches      (status_searches),
     .mbist_rise           (mbist_rise),
     .mbist_busy           (mbist_busy),
     .mbist_start          (mbist_start),
@@ -432,9 +428,9 @@
     .req_wdata      (ring_req_wdata),
     .req_write      (ring_req_write),
     .state          (state_code),
-    .window         (window_open),
-    .lost           (lost),
-    .searches       (searches),
+    .window         (status[2]),
+    .lost           (status[3]),
+    .searches       (status_searches),
     .peak_offset    (peak_best_offset),
     .peak_bin       (peak_signed_bin),
     .peak_detected  (peak_detected),
