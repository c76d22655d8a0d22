diff -ruN a/model/acq_model_pkg.sv b/model/acq_model_pkg.sv
--- a/model/acq_model_pkg.sv	2026-12-25 18:26:24.520862269 +0000
+++ b/model/acq_model_pkg.sv	2026-12-25 18:29:44.571726233 +0000
@@ -217,6 +217,7 @@
     int searches_done;
     int search_headers;
     bit [31:0] search_threshold;
+    // the window shift of every seed: read when a search starts and at the record that starts track, and held through track
     bit [15:0] search_shift;
     int header_index;
     bit arm_pending;
@@ -642,7 +643,8 @@
       start_command();
       write_snapshot();
       predict();
-      seed_frame(reg_window_shift[15:0]);
+      search_shift = reg_window_shift[15:0];
+      seed_frame(search_shift);
     endfunction
 
     function void predictor_update(bit [95:0] record);
@@ -673,7 +675,7 @@
       start_command();
       write_snapshot();
       predict();
-      seed_frame(reg_window_shift[15:0]);
+      seed_frame(search_shift);
     endfunction
 
     // capture and replay
@@ -998,7 +1000,7 @@
       p_t = shrink(p_t, handoff_k_t);
       start_command();
       predict();
-      seed_frame(reg_window_shift[15:0]);
+      seed_frame(search_shift);
       finish_pending = 0;
       state = ST_TRACK;
       post_handoff = 1;
@@ -1089,7 +1091,7 @@
             && !reached(index, (seed_sample + frame_len() - 255) & INDEX_MASK)) begin
           start_command();
           predict();
-          seed_frame(reg_window_shift[15:0]);
+          seed_frame(search_shift);
         end
         // the handoff fires when the seed's own sample leaves the derotator, and the count starts after that. The
         // coast is entered in the cycle after the last counted sample, so E also passes the sample taken then.
