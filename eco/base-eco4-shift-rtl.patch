diff -ruN a/rtl/acq_control.sv b/rtl/acq_control.sv
--- a/rtl/acq_control.sv	2026-12-25 18:26:24.522042453 +0000
+++ b/rtl/acq_control.sv	2026-12-25 18:27:19.778589180 +0000
@@ -430,7 +430,9 @@
         header <= header + 2'd1;
       end
 
-      if (state == IDLE || state == TRACK || search_begin) begin
+      // the predictor's window shift follows the register in idle and is then held through track, so that the
+      // record's due point and every seed in track use one shift; a write in track applies from the next search
+      if (state == IDLE || search_begin) begin
         pred_window_shift <= window_shift;
       end
     end
