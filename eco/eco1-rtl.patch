diff --git a/rtl/acq_control.sv b/rtl/acq_control.sv
index 14eecfa..642822e 100644
--- a/rtl/acq_control.sv
+++ b/rtl/acq_control.sv
@@ -22,6 +22,8 @@ module acq_control
   output logic [15:0]       pred_window_shift,
   input  logic              pred_busy,
   input  logic              pred_done,
+  input  logic              pred_coast_lost,
+  output logic              pred_coast_start,
   input  logic [23:0]       pred_centre,
   input  logic              pred_seed_load,
   input  logic [31:0]       pred_seed_phase,
@@ -168,6 +170,7 @@ module acq_control
   // state transitions
   logic search_begin;
   logic enter_coast;
+  logic coast_lost_exit;
   logic start_track;
   logic track_update;
 
@@ -179,6 +182,7 @@ module acq_control
     record_issue = 1'b0;
     record_cmd = CMD_UPDATE;
     enter_coast = 1'b0;
+    coast_lost_exit = 1'b0;
     start_track = 1'b0;
     track_update = 1'b0;
 
@@ -217,7 +221,10 @@ module acq_control
 
       COAST_WAIT: begin
         consume = record_valid;
-        if (command_complete) begin
+        if (command_complete && pred_coast_lost) begin
+          coast_lost_exit = 1'b1;
+          state_next = IDLE;
+        end else if (command_complete) begin
           state_next = ARM_WAIT;
         end
       end
@@ -305,7 +312,8 @@ module acq_control
   logic track_next;
   logic ready_next;
 
-  assign coast_next = (state_next != IDLE) && (state_next != TRACK);
+  // a coast that ends as lost still takes records in its last cycle, as every coast state does
+  assign coast_next = ((state_next != IDLE) && (state_next != TRACK)) || coast_lost_exit;
   assign track_next = state_next == TRACK;
   assign ready_next = started && (coast_next || (!transfer && !record_keep && !(track_next && (pending_next || pred_busy))));
 
@@ -371,7 +379,7 @@ module acq_control
 
       if (start_track) begin
         lost <= 1'b0;
-      end else if (search_lost) begin
+      end else if (search_lost || coast_lost_exit) begin
         lost <= 1'b1;
       end
 
@@ -448,6 +456,9 @@ module acq_control
     end
   end
 
+  // the count at the entry and the coast's live count start together
+  assign pred_coast_start = enter_coast;
+
   // the predictor reads the record while meas_ready is low
   assign pred_record = record_data;
   assign pred_last_index = capture_freeze_index;
diff --git a/rtl/acq_pkg.sv b/rtl/acq_pkg.sv
index ee7238e..f67c973 100644
--- a/rtl/acq_pkg.sv
+++ b/rtl/acq_pkg.sv
@@ -16,6 +16,10 @@ package acq_pkg;
   // samples from the window's last sample to the handoff seed
   localparam int HANDOFF_SEED_DELAY = 88;
 
+  // least distance of a coast's first seed point ahead of the live sample count (the K of the
+  // coast target test)
+  localparam int COAST_MARGIN = 256;
+
   // predictor commands
   localparam logic [2:0] CMD_INIT = 3'd0;
   localparam logic [2:0] CMD_UPDATE = 3'd1;
diff --git a/rtl/acq_predictor.sv b/rtl/acq_predictor.sv
index ae45c9a..43c733a 100644
--- a/rtl/acq_predictor.sv
+++ b/rtl/acq_predictor.sv
@@ -20,6 +20,9 @@ module acq_predictor
   input  logic [3:0]  rate_shift,
   input  logic [5:0]  lookback,
   input  logic [15:0] window_shift,
+  input  logic        coast_start,
+  input  logic        sample_strobe,
+  output logic        coast_lost,
   output logic        busy,
   output logic        done,
   output logic [23:0] centre,
@@ -298,6 +301,16 @@ module acq_predictor
   logic        divider_busy;
   logic [23:0] divider_gain;
 
+  // second term of the coast target test and the frame length of a command
+  logic [23:0] coast_count;
+  logic [23:0] coast_lead;
+  logic        coast_ahead;
+  logic [23:0] coast_far;
+  logic        flag_check;
+  logic        first_test;
+  // bit 11 of the frame length is always set, since lengths below 2,048 act as 2,048
+  logic [10:0] frame_len_q;
+
   logic [31:0] registers [REGISTERS];
   logic        register_write;
   logic        register_clk;
@@ -659,8 +672,8 @@ module acq_predictor
       S_RF: special = {8'd0, r_all[71:48]};
       S_RR: special = {8'd0, r_all[47:24]};
       S_RT: special = {8'd0, r_all[23:0]};
-      S_L: special = {20'd0, frame_len};
-      S_L8: special = {12'd0, frame_len, 8'd0};
+      S_L: special = {20'd0, frame_len[11], frame_len_q};
+      S_L8: special = {12'd0, frame_len[11], frame_len_q, 8'd0};
       S_WS: special = {{16{window_shift[15]}}, window_shift};
       S_NOW: special = {8'd0, now_index};
       S_LAST: special = {8'd0, last_index};
@@ -743,12 +756,57 @@ module acq_predictor
     endcase
   end
 
-  // the coast target test: signed24(result) >= 2048
+  // the coast target test, in two steps. The alu forms the distance of the seed point from the
+  // count at the entry and sets the flag if signed24(distance) >= 2048. In the next cycle, with the
+  // distance in R_DIFF, the flag stays set only if the seed point also lies at least COAST_MARGIN
+  // samples ahead of the live count (signed24(distance - coast_count) >= COAST_MARGIN). The loop's
+  // jump comes three cycles after its test and reads both terms; the first test's jump reads the
+  // first term alone, which there implies the second (see the specification, Coast entry).
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       flag <= 1'b0;
     end else if (e_alu && e_flag) begin
       flag <= !alu_result[23] && (alu_result[22:11] != 12'd0);
+    end else if (flag_check) begin
+      flag <= flag && coast_ahead;
+    end
+  end
+
+  // live count of the coast: valid samples since the count at the entry was taken, so that the
+  // sample index is always the entry count plus coast_count
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      coast_count <= '0;
+    end else if (coast_start) begin
+      coast_count <= '0;
+    end else if (sample_strobe) begin
+      coast_count <= coast_count + 24'd1;
+    end
+  end
+
+  assign coast_lead = registers[R_DIFF][23:0] - coast_count;
+  assign coast_ahead = !coast_lead[23] && (coast_lead[22:0] >= 23'(COAST_MARGIN));
+  assign coast_far = registers[R_DIFF][23:0] - {12'd0, frame_len[11], frame_len_q} - 24'd2049;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      flag_check <= 1'b0;
+      first_test <= 1'b0;
+      coast_lost <= 1'b0;
+      frame_len_q <= '0;
+    end else begin
+      flag_check <= e_alu && e_flag;
+      if (!busy && cmd_valid) begin
+        first_test <= cmd == CMD_COAST;
+        coast_lost <= 1'b0;
+        frame_len_q <= frame_len[10:0];
+      end else if (flag_check) begin
+        first_test <= 1'b0;
+        // a first seed point more than 2,048 + L samples after the entry count comes from no restore
+        if (first_test && !registers[R_DIFF][23] && !coast_far[23]) begin
+          coast_lost <= 1'b1;
+        end
+      end
     end
   end
 
diff --git a/rtl/galium_acq.sv b/rtl/galium_acq.sv
index af10de1..239fa46 100644
--- a/rtl/galium_acq.sv
+++ b/rtl/galium_acq.sv
@@ -288,6 +288,8 @@ module galium_acq
   logic [15:0] pred_window_shift;
   logic        pred_busy;
   logic        pred_done;
+  logic        pred_coast_start;
+  logic        pred_coast_lost;
   logic [23:0] pred_centre;
   logic [31:0] x_p;
   logic [31:0] x_f;
@@ -312,6 +314,9 @@ module galium_acq
     .rate_shift   (rate_shift),
     .lookback     (lookback),
     .window_shift (pred_window_shift),
+    .coast_start  (pred_coast_start),
+    .sample_strobe (raw_valid),
+    .coast_lost   (pred_coast_lost),
     .busy         (pred_busy),
     .done         (pred_done),
     .centre       (pred_centre),
@@ -380,6 +385,8 @@ module galium_acq
     .pred_window_shift    (pred_window_shift),
     .pred_busy            (pred_busy),
     .pred_done            (pred_done),
+    .pred_coast_lost      (pred_coast_lost),
+    .pred_coast_start     (pred_coast_start),
     .pred_centre          (pred_centre),
     .pred_seed_load       (seed_load),
     .pred_seed_phase      (seed_phase),
@@ -520,6 +527,10 @@ module galium_acq
 
   replay_from_frozen : assert property (@(posedge core_clk) disable iff (core_in_reset) !replay_start || capture_frozen);
 
+  // with every first window armed on time, the last header's first write is offset 0, so the
+  // interpolation's lowest-offset rule reduces to the offset-0 rule
+  lowest_offset_zero : assert property (@(posedge core_clk) disable iff (core_in_reset) !interp_start || lane_low_offset[8*LOW_OFFSET_BIN +: 8] == 8'd0);
+
   peak_bin_agrees : assert property (@(posedge core_clk) disable iff (core_in_reset) !peak_valid || peak_signed_bin[2:0] == peak_best_bin);
 
 endmodule
