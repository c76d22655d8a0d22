diff --git a/rtl/acq_control.sv b/rtl/acq_control.sv
index cb64ff7..c837fa4 100644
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
@@ -163,6 +165,7 @@ module acq_control
   // state transitions
   logic search_begin;
   logic enter_coast;
+  logic coast_lost_exit;
   logic start_track;
   logic track_update;
 
@@ -174,6 +177,7 @@ module acq_control
     record_issue = 1'b0;
     record_cmd = CMD_UPDATE;
     enter_coast = 1'b0;
+    coast_lost_exit = 1'b0;
     start_track = 1'b0;
     track_update = 1'b0;
 
@@ -212,7 +216,10 @@ module acq_control
 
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
@@ -292,7 +299,8 @@ module acq_control
   logic track_next;
   logic ready_next;
 
-  assign coast_next = (state_next != IDLE) && (state_next != TRACK);
+  // a coast that ends as lost still takes records in its last cycle, as every coast state does
+  assign coast_next = ((state_next != IDLE) && (state_next != TRACK)) || coast_lost_exit;
   assign track_next = state_next == TRACK;
   assign ready_next = started && (coast_next || (!transfer && !record_keep && !(track_next && (pending_next || pred_busy))));
 
@@ -358,7 +366,7 @@ module acq_control
 
       if (start_track) begin
         lost <= 1'b0;
-      end else if (search_lost) begin
+      end else if (search_lost || coast_lost_exit) begin
         lost <= 1'b1;
       end
 
@@ -435,6 +443,15 @@ module acq_control
     end
   end
 
+  // coast entry a cycle late, for the predictor's live count
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      pred_coast_start <= 1'b0;
+    end else begin
+      pred_coast_start <= enter_coast;
+    end
+  end
+
   // the predictor reads the record while meas_ready is low
   assign pred_record = record_data;
   assign pred_last_index = capture_freeze_index;
diff --git a/rtl/acq_nco.sv b/rtl/acq_nco.sv
index 9ffb21b..28bf1cf 100644
--- a/rtl/acq_nco.sv
+++ b/rtl/acq_nco.sv
@@ -10,6 +10,7 @@ module acq_nco (
   input  logic [31:0] seed_rate,
   input  logic [23:0] seed_sample,
   output logic        raw_valid,
+  output logic        sample_strobe,
   output logic [7:0]  raw_i,
   output logic [7:0]  raw_q,
   output logic [23:0] raw_index,
@@ -43,6 +44,15 @@ module acq_nco (
   assign raw_index = accepted;
   assign sample_count = accepted + {23'd0, raw_valid};
 
+  // raw_valid a cycle late for the coast's live count, which sits far from here
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      sample_strobe <= 1'b0;
+    end else begin
+      sample_strobe <= raw_valid;
+    end
+  end
+
   // staged seed
   logic        seed_pending;
   logic [31:0] staged_phase;
diff --git a/rtl/acq_pkg.sv b/rtl/acq_pkg.sv
index 42ce311..7172c39 100644
--- a/rtl/acq_pkg.sv
+++ b/rtl/acq_pkg.sv
@@ -13,6 +13,9 @@ package acq_pkg;
   // samples from the window's last sample to the handoff seed
   localparam int HANDOFF_SEED_DELAY = 64;
 
+  // least lead of a coast's first seed point over the live sample count
+  localparam int COAST_MARGIN = 256;
+
   // predictor commands
   localparam logic [2:0] CMD_INIT = 3'd0;
   localparam logic [2:0] CMD_UPDATE = 3'd1;
diff --git a/rtl/acq_predictor.sv b/rtl/acq_predictor.sv
index 25f0f7a..a0c7c9a 100644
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
 
+  // second term of the coast target test, lost exit and frame length of a command
+  logic [23:0] coast_count;
+  logic [23:0] coast_lead;
+  logic        coast_ahead;
+  logic [23:0] coast_far;
+  logic        flag_check;
+  logic        first_test;
+  // bit 11 of the frame length is always set, since lengths below 2,048 act as 2,048
+  logic [10:0] command_frame_length;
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
+      S_L: special = {20'd0, frame_len[11], command_frame_length};
+      S_L8: special = {12'd0, frame_len[11], command_frame_length, 8'd0};
       S_WS: special = {{16{window_shift[15]}}, window_shift};
       S_NOW: special = {8'd0, now_index};
       S_LAST: special = {8'd0, last_index};
@@ -743,12 +756,57 @@ module acq_predictor
     endcase
   end
 
-  // the coast target test: signed24(result) >= 2048
+  // coast target test
+  // The loop's jump reads the flag two cycles after its flag step executes, so the second term is
+  // formed while that step executes, from the old distance plus the frame length, and joins the
+  // flag in the next cycle. At the first test it comes after the jump and changes nothing.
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
+  // live count, valid samples since the coast entry as seen through the registered strobes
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
+  assign coast_lead = registers[R_DIFF][23:0] + {12'd0, frame_len[11], command_frame_length} - coast_count;
+  assign coast_far = registers[R_DIFF][23:0] - {12'd0, frame_len[11], command_frame_length} - 24'd2049;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      coast_ahead <= 1'b0;
+      flag_check <= 1'b0;
+      first_test <= 1'b0;
+      coast_lost <= 1'b0;
+      command_frame_length <= '0;
+    end else begin
+      flag_check <= e_alu && e_flag;
+      if (e_alu && e_flag) begin
+        coast_ahead <= !coast_lead[23] && (coast_lead[22:0] >= 23'(COAST_MARGIN));
+      end
+      if (!busy && cmd_valid) begin
+        first_test <= cmd == CMD_COAST;
+        coast_lost <= 1'b0;
+        command_frame_length <= frame_len[10:0];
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
index c67cf21..0b85af5 100644
--- a/rtl/galium_acq.sv
+++ b/rtl/galium_acq.sv
@@ -73,6 +73,7 @@ module galium_acq
   logic [31:0] seed_rate;
   logic [23:0] seed_sample;
   logic        raw_valid;
+  logic        sample_strobe;
   logic [7:0]  raw_i;
   logic [7:0]  raw_q;
   logic [23:0] raw_index;
@@ -95,6 +96,7 @@ module galium_acq
     .seed_rate    (seed_rate),
     .seed_sample  (seed_sample),
     .raw_valid    (raw_valid),
+    .sample_strobe (sample_strobe),
     .raw_i        (raw_i),
     .raw_q        (raw_q),
     .raw_index    (raw_index),
@@ -236,6 +238,8 @@ module galium_acq
   logic [15:0] pred_window_shift;
   logic        pred_busy;
   logic        pred_done;
+  logic        pred_coast_start;
+  logic        pred_coast_lost;
   logic [23:0] pred_centre;
   logic [31:0] x_p;
   logic [31:0] x_f;
@@ -260,6 +264,9 @@ module galium_acq
     .rate_shift   (rate_shift),
     .lookback     (lookback),
     .window_shift (pred_window_shift),
+    .coast_start  (pred_coast_start),
+    .sample_strobe (sample_strobe),
+    .coast_lost   (pred_coast_lost),
     .busy         (pred_busy),
     .done         (pred_done),
     .centre       (pred_centre),
@@ -328,6 +335,8 @@ module galium_acq
     .pred_window_shift    (pred_window_shift),
     .pred_busy            (pred_busy),
     .pred_done            (pred_done),
+    .pred_coast_lost      (pred_coast_lost),
+    .pred_coast_start     (pred_coast_start),
     .pred_centre          (pred_centre),
     .pred_seed_load       (seed_load),
     .pred_seed_phase      (seed_phase),
