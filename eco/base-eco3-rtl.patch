diff -ruN a/rtl/acq_control.sv b/rtl/acq_control.sv
--- a/rtl/acq_control.sv	2026-12-25 01:37:36.917792659 +0000
+++ b/rtl/acq_control.sv	2026-12-25 01:37:37.112938710 +0000
@@ -277,8 +277,9 @@
     endcase
   end
 
-  // a memory test starts only in idle, and never in the cycle that leaves it
-  assign mbist_start = mbist_rise && (state == IDLE) && (state_next == IDLE) && !mbist_busy;
+  // a memory test starts only in idle, never in the cycle that leaves it, and never while a replay
+  // still reads the capture macros (ECO 3): a rise then is refused like any other start outside idle
+  assign mbist_start = mbist_rise && (state == IDLE) && (state_next == IDLE) && !mbist_busy && !replay_active;
   assign mbist_refuse = mbist_rise && !mbist_start;
 
   // command issue
@@ -374,6 +375,8 @@
     end else begin
       state <= state_next;
       assert (!(mbist_start && (state_next != IDLE)));
+      assert (!(mbist_start && replay_active));
+      assert (!(mbist_busy && replay_active));
       assert (!(mbist_busy && ((state != IDLE) || (state_next != IDLE))));
 
       if (start_track) begin
