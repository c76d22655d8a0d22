diff -ruN a/model/acq_model_pkg.sv b/model/acq_model_pkg.sv
--- a/model/acq_model_pkg.sv	2026-12-25 03:16:18.664400538 +0000
+++ b/model/acq_model_pkg.sv	2026-12-25 03:40:53.093354598 +0000
@@ -492,7 +492,14 @@
       return state == ST_IDLE;
     endfunction
 
-    // a rise of bit 0 starts a run only with the engine idle and no run busy; a fall clears the results at once
+    // A packet stays in replay_q from the handoff until the bench takes its beat with replay_tlast, so a packet cut
+    // short by a coast entry still counts until its last beat. The model cannot place that beat itself.
+    function bit replay_open();
+      return replay_q.size() != 0;
+    endfunction
+
+    // a rise of bit 0 starts a run only with the engine idle, no replay open and no run busy; a fall clears the
+    // results at once
     function void mbist_control(bit run);
       if (run == mbist_run) return;
       mbist_run = run;
@@ -503,7 +510,7 @@
         if (mbist_busy) mbist_cleared = 1;
         return;
       end
-      if (mbist_busy || !engine_idle()) begin
+      if (mbist_busy || !engine_idle() || replay_open()) begin
         mbist_refused = 1;
         if (mbist_busy && mbist_cleared) mbist_done_open = 1;
         return;
