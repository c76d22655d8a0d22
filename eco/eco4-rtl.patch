diff -ruN a/rtl/acq_control.sv b/rtl/acq_control.sv
--- a/rtl/acq_control.sv	2026-12-25 15:17:47.123215579 +0000
+++ b/rtl/acq_control.sv	2026-12-25 15:18:02.690463562 +0000
@@ -65,9 +65,7 @@
   output logic              handoff_valid,
   output logic [3:0]        status,
   output logic [1:0]        state_code,
-  output logic              window_open,
-  output logic              lost,
-  output logic [7:0]        searches
+  output logic [7:0]        status_searches
 );
 
   typedef enum logic [2:0] {
@@ -136,6 +134,20 @@
   assign done_all = done_seen | lane_done;
   assign window_end = &done_all;
 
+  // frame without a record
+  logic [23:0] track_seed;
+  logic        track_seed_valid;
+  logic [23:0] record_due;
+  logic [23:0] due_offset;
+  logic        frame_missed;
+
+  // A record is due 512 samples before the next seed point, so a sample past that point moves the state on a
+  // frame. Only the first 256 samples past it count: a due point further behind comes from a record far behind
+  // the count, which is left to the coast entry as before.
+  assign record_due = track_seed + {12'd0, frame_len} - 24'd511;
+  assign due_offset = raw_index - record_due;
+  assign frame_missed = raw_valid && track_seed_valid && (due_offset[23:8] == 16'd0);
+
   // missing-record timeout
   logic [15:0] timeout_limit;
   logic [15:0] timeout_count;
@@ -159,6 +171,9 @@
   assign fire = (state == HANDOFF_WAIT) && handoff_loaded && seeded_now && command_free && !command_wanted;
 
   // search decision
+  logic [7:0] searches;
+  logic       window_open;
+  logic       lost;
   logic [3:0] limit_used;
   logic       search_failed;
   logic       search_lost;
@@ -173,6 +188,7 @@
   logic coast_lost_exit;
   logic start_track;
   logic track_update;
+  logic track_predict;
 
   always_comb begin
     state_next = state;
@@ -185,6 +201,7 @@
     coast_lost_exit = 1'b0;
     start_track = 1'b0;
     track_update = 1'b0;
+    track_predict = 1'b0;
 
     case (state)
       IDLE: begin
@@ -211,11 +228,16 @@
           record_issue = 1'b1;
           record_cmd = CMD_UPDATE;
           track_update = 1'b1;
+        end else if (!record_valid && frame_missed && command_free && !command_wanted) begin
+          track_predict = 1'b1;
         end
         if (enter_coast) begin
           request = 1'b1;
           request_cmd = CMD_COAST;
           state_next = COAST_WAIT;
+        end else if (track_predict) begin
+          request = 1'b1;
+          request_cmd = CMD_PREDICT;
         end
       end
 
@@ -510,6 +532,19 @@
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
@@ -525,16 +560,18 @@
     end
   end
 
-  // status
+  // status, with the register's search count at the same stage
   always_ff @(posedge clk or negedge rst_n) begin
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
--- a/rtl/acq_predictor.sv	2026-12-25 15:17:47.124166724 +0000
+++ b/rtl/acq_predictor.sv	2026-12-25 15:17:47.139065792 +0000
@@ -967,9 +967,14 @@
           post_handoff <= 1'b0;
         end
         CMD_COAST: begin
+          assert (post_handoff || (count != 6'd0));
+          // a coast with no look-back keeps its state but marks the last snapshot, which the coast
+          // after a handoff restores, so that a false detection never becomes its starting point
           if (!post_handoff) begin
             restore_none <= lookback_count == 6'd0;
-            restore_slot <= write_slot - lookback_count;
+            restore_slot <= write_slot - ((lookback_count == 6'd0) ? 6'd1 : lookback_count);
+          end else begin
+            restore_none <= 1'b0;
           end
           post_handoff <= 1'b0;
         end
diff -ruN a/rtl/galium_acq.sv b/rtl/galium_acq.sv
--- a/rtl/galium_acq.sv	2026-12-25 15:17:47.124649429 +0000
+++ b/rtl/galium_acq.sv	2026-12-25 15:17:47.139324858 +0000
@@ -362,9 +362,7 @@
 
   // control
   logic [1:0]  state_code;
-  logic        window_open;
-  logic        lost;
-  logic [7:0]  searches;
+  logic [7:0]  status_searches;
 
   acq_control control (
     .clk                  (core_clk),
@@ -424,9 +422,7 @@
     .handoff_valid        (handoff_valid),
     .status               (status),
     .state_code           (state_code),
-    .window_open          (window_open),
-    .lost                 (lost),
-    .searches             (searches)
+    .status_searches      (status_searches)
   );
 
   // register ring, request and acknowledge cross as raw levels
@@ -446,9 +442,9 @@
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
