diff -ruN a/model/acq_model_pkg.sv b/model/acq_model_pkg.sv
--- a/model/acq_model_pkg.sv	2026-12-25 18:26:24.628613536 +0000
+++ b/model/acq_model_pkg.sv	2026-12-25 18:29:44.571981933 +0000
@@ -225,6 +225,7 @@
     int searches_done;
     int search_headers;
     bit [31:0] search_threshold;
+    // the window shift of every seed: read when a search starts and at the record that starts track, and held through track
     bit [15:0] search_shift;
     int header_index;
     bit arm_pending;
@@ -532,7 +533,7 @@
     endfunction
 
     function void seed_track();
-      seed_frame(reg_window_shift[15:0]);
+      seed_frame(search_shift);
       track_seed = seed_sample;
       track_seed_valid = 1;
     endfunction
@@ -577,6 +578,7 @@
       start_command();
       write_snapshot();
       predict();
+      search_shift = reg_window_shift[15:0];
       seed_track();
     endfunction
 
