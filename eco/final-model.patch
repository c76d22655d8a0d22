diff -ruN a/model/acq_model_pkg.sv b/model/acq_model_pkg.sv
--- a/model/acq_model_pkg.sv
+++ b/model/acq_model_pkg.sv
@@ -19,7 +19,9 @@
   localparam int CAPTURE_SAMPLES = 2048;
   localparam logic [127:0] HEADER = 128'h3d9c2ee15afbd02461e44c4313c12036;
   localparam logic [31:0] ID_VALUE = 32'h6A1C_0100;
-  localparam int HANDOFF_SEED_DELAY = 64;
+  localparam int HANDOFF_SEED_DELAY = 88;
+  localparam int FRACTION_MAX = 2047;
+  localparam int FRACTION_MIN = -2048;
   localparam int COAST_LEAD = 2048;
   localparam int DEROTATOR_LATENCY = 4;
 
@@ -116,6 +118,20 @@
     return 24'(sum);
   endfunction
 
+  // vertex of the parabola through three energies, lsb 2^-12 of a bin or an offset
+  function automatic int fraction(bit [31:0] centre, bit [31:0] below, bit [31:0] above);
+    longint denominator;
+    longint numerator;
+    longint magnitude;
+    denominator = 2 * longint'(centre) - longint'(below) - longint'(above);
+    numerator = longint'(above) - longint'(below);
+    if (denominator == 0 || numerator == 0) return 0;
+    magnitude = (numerator < 0) ? -numerator : numerator;
+    if (denominator < 0 || magnitude >= denominator) return (numerator > 0) ? FRACTION_MAX : FRACTION_MIN;
+    magnitude = (magnitude * 2048) / denominator;
+    return (numerator > 0) ? int'(magnitude) : -int'(magnitude);
+  endfunction
+
   class acq_model;
 
     acq_handoff_t handoff_q[$];
@@ -152,11 +168,15 @@
     bit [31:0] energy[BINS][OFFSETS];
     bit [31:0] lane_max[BINS];
     int lane_offset[BINS];
+    int lane_lowest[BINS];
 
     bit [7:0] peak_offset;
     bit [3:0] peak_bin;
+    int peak_lane;
     bit peak_detected;
     bit [31:0] peak_energy;
+    int freq_fraction;
+    int timing_fraction;
 
     bit [31:0] x_p;
     bit [31:0] x_f;
@@ -188,6 +208,7 @@
     int header_index;
     bit arm_pending;
     bit window_open;
+    int line_fill;
     int unsigned arm_point;
     int unsigned window_centre;
     int unsigned window_base;
@@ -252,11 +273,15 @@
       foreach (lane_max[b]) begin
         lane_max[b] = 0;
         lane_offset[b] = 0;
+        lane_lowest[b] = 0;
       end
       peak_offset = 0;
       peak_bin = 0;
+      peak_lane = 0;
       peak_detected = 0;
       peak_energy = 0;
+      freq_fraction = 0;
+      timing_fraction = 0;
 
       x_p = 0;
       x_f = 0;
@@ -284,6 +309,7 @@
       header_index = 0;
       arm_pending = 0;
       window_open = 0;
+      line_fill = 0;
       arm_point = 0;
       window_centre = 0;
       window_base = 0;
@@ -606,10 +632,17 @@
         foreach (lane_max[b]) begin
           lane_max[b] = 0;
           lane_offset[b] = 0;
+          lane_lowest[b] = OFFSETS;
         end
       end
     endfunction
 
+    // the predictor still busy past the arm point, so the seed and the arm wait for the sample at index
+    function void arm_late(int unsigned index);
+      arm_point = index & INDEX_MASK;
+      if (seed_pending) seed_sample = index & INDEX_MASK;
+    endfunction
+
     function void score_offset(int offset, int unsigned newest);
       int seg_re[8];
       int seg_im[8];
@@ -716,6 +749,7 @@
         value = 32'(x_re[b] * x_re[b] + x_im[b] * x_im[b]);
         if (header_index != 0) value = value + energy[b][offset];
         energy[b][offset] = value;
+        if (last && offset < lane_lowest[b]) lane_lowest[b] = offset;
         if (last && value > lane_max[b]) begin
           lane_max[b] = value;
           lane_offset[b] = offset;
@@ -727,6 +761,7 @@
       int best;
       best = 0;
       for (int b = 1; b < BINS; b++) if (lane_max[b] > lane_max[best]) best = b;
+      peak_lane = best;
       peak_offset = 8'(lane_offset[best]);
       peak_energy = lane_max[best];
       peak_detected = lane_max[best] > search_threshold;
@@ -735,6 +770,15 @@
       else peak_bin = (lane_max[3] > lane_max[5]) ? 4'd4 : 4'b1100;
     endfunction
 
+    // a timing neighbour below the lowest offset of the last header holds an older sum, so it is never used
+    function void interpolate();
+      int offset;
+      offset = int'(peak_offset);
+      freq_fraction = fraction(lane_max[peak_lane], energy[(peak_lane + BINS - 1) % BINS][offset], energy[(peak_lane + 1) % BINS][offset]);
+      if (offset == 0 || offset == OFFSETS - 1 || offset <= lane_lowest[peak_lane]) timing_fraction = 0;
+      else timing_fraction = fraction(lane_max[peak_lane], energy[peak_lane][offset - 1], energy[peak_lane][offset + 1]);
+    endfunction
+
     // state changes
 
     function void enter_coast(int unsigned entry_index, int unsigned entry_abs);
@@ -780,9 +824,9 @@
       handoff_k_r = gain(p_r, reg_r[2][23:0]);
       handoff_k_t = gain(p_t, reg_r[3][23:0]);
       sbin = int'($signed(peak_bin));
-      error_f = 32'(sbin) << 25;
+      error_f = (32'(sbin) << 25) + (32'(freq_fraction) << 13);
       start = (window_centre - 128 + int'(peak_offset)) & INDEX_MASK;
-      error_t = (32'(start) << 8) - x_t;
+      error_t = (32'(start) << 8) + 32'(timing_fraction >>> 4) - x_t;
       x_f = x_f + apply_gain(handoff_k_f, error_f, 24);
       x_r = x_r + apply_gain(handoff_k_r, error_f, 8 + rate_shift_setting());
       x_t = x_t + apply_gain(handoff_k_t, error_t, 24);
@@ -791,7 +835,8 @@
       extrapolate(longint'(signed24(handoff_seed - header_start())), phase, freq);
       load_seed(phase, freq, handoff_seed);
 
-      handoff_data = {phase, freq, handoff_seed[23:0], peak_offset, peak_bin, 12'h000, 12'h000, 2'(search_headers - 1), 2'b00};
+      handoff_data = {phase, freq, handoff_seed[23:0], peak_offset, peak_bin, 12'(freq_fraction), 12'(timing_fraction),
+                      2'(search_headers - 1), 2'b00};
       item.data = handoff_data;
       item.last_index_abs = last_abs;
       handoff_q.push_back(item);
@@ -828,6 +873,7 @@
       find_peak();
       searches_done++;
       if (peak_detected) begin
+        interpolate();
         start_handoff(last_index, last_abs);
       end else if (searches_done >= coast_limit) begin
         lost = 1;
@@ -881,10 +927,13 @@
         if (arm_pending && reached(index, arm_point)) begin
           arm_pending = 0;
           window_open = 1;
+          line_fill = 0;
         end
         if (window_open) begin
           offset = (index - window_base) & INDEX_MASK;
-          if (offset < OFFSETS) score_offset(int'(offset), sample_abs);
+          // nothing is scored until the delay line holds 128 samples from the arm on, which matters only for a late arm
+          if (line_fill < 127) line_fill++;
+          else if (offset < OFFSETS) score_offset(int'(offset), sample_abs);
           if (offset == OFFSETS - 1) end_window(index, sample_abs);
         end
         if (finish_pending && reached(index, finish_sample)) finish_handoff(sample_abs);
@@ -932,9 +981,10 @@
       endcase
     endfunction
 
-    // derotated vectors straight into the lanes, bypassing the derotator and control
+    // derotated vectors straight into the lanes, bypassing the derotator and control. Offsets below first keep
+    // their words, as in a window armed late.
 
-    function void score_derotated(int header, int headers, int vector_i[$], int vector_q[$]);
+    function void score_derotated(int header, int headers, int vector_i[$], int vector_q[$], int first = 0);
       header_index = header;
       search_headers = headers;
       if (header == 0) search_threshold = reg_threshold;
@@ -942,14 +992,18 @@
         foreach (lane_max[b]) begin
           lane_max[b] = 0;
           lane_offset[b] = 0;
+          lane_lowest[b] = OFFSETS;
         end
       end
       for (int k = 0; k < vector_i.size(); k++) begin
         history_i[k & 127] = vector_i[k];
         history_q[k & 127] = vector_q[k];
-        if (k >= 127 && k - 127 < OFFSETS) score_offset(k - 127, k);
+        if (k - 127 >= first && k - 127 < OFFSETS) score_offset(k - 127, k);
+      end
+      if (header == headers - 1) begin
+        find_peak();
+        if (peak_detected) interpolate();
       end
-      if (header == headers - 1) find_peak();
     endfunction
 
   endclass
diff -ruN a/model/acq_model_run.sv b/model/acq_model_run.sv
--- a/model/acq_model_run.sv
+++ b/model/acq_model_run.sv
@@ -124,6 +124,11 @@
         model.push_record(record);
       end
 
+      "arm_late": begin
+        void'($sscanf(line, "%s %d", command, count));
+        model.arm_late(count);
+      end
+
       "beat": begin
         void'($sscanf(line, "%s %d", command, count));
         repeat (count) model.replay_beat_accepted();
@@ -136,9 +141,10 @@
       end
 
       "vscore": begin
-        void'($sscanf(line, "%s %d %d", command, first, second));
+        third = 0;
+        void'($sscanf(line, "%s %d %d %d", command, first, second, third));
         if (vector_i.size() != 383) fail($sformatf("vector holds %0d samples, 383 needed", vector_i.size()));
-        else model.score_derotated(first, second, vector_i, vector_q);
+        else model.score_derotated(first, second, vector_i, vector_q, third);
         vector_i.delete();
         vector_q.delete();
       end
@@ -210,6 +216,22 @@
         check($sformatf("lane %0d offset", first), 128'(model.lane_offset[first]), 128'(second));
       end
 
+      "exp_lowest": begin
+        void'($sscanf(line, "%s %d %d", command, first, second));
+        check($sformatf("lane %0d lowest offset", first), 128'(model.lane_lowest[first]), 128'(second));
+      end
+
+      "exp_frac": begin
+        void'($sscanf(line, "%s %h %h %h %d", command, word, word2, word3, first));
+        check($sformatf("fraction of %h %h %h", word, word2, word3), 128'(fraction(word, word2, word3)), 128'(first));
+      end
+
+      "exp_fraction": begin
+        void'($sscanf(line, "%s %d %d", command, first, second));
+        check("frequency fraction", 128'(model.freq_fraction), 128'(first));
+        check("timing fraction", 128'(model.timing_fraction), 128'(second));
+      end
+
       "exp_trig": begin
         void'($sscanf(line, "%s %d %d %d", command, first, second, third));
         check($sformatf("cos %0d", first), 128'(model.cos_table[first]), 128'(second));
