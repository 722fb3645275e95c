diff --git a/model/che_model.sv b/model/che_model.sv
index b6f7ec4..bb6c77c 100644
--- a/model/che_model.sv
+++ b/model/che_model.sv
@@ -26,12 +26,6 @@ package che_model_pkg;
   localparam int UPDATE_WRITE = 55;
   localparam int RESET_ACTS = 2;
 
-  // the tiles are reset two edges after the top and send a burst's statistics after edges t + 18 to t + 21,
-  // so that a reset of fewer than three edges can leave the statistics out of step
-  localparam int TILE_RESET_LAG = 2;
-  localparam int STATS_FIRST = 18;
-  localparam int STATS_LAST = 21;
-
   // window and variant
 
   function automatic int window_start(int k, int n, int taps);
@@ -298,7 +292,7 @@ package che_model_pkg;
     // because the queues of an array of queues are merged by Verilator 5.046
     logic [127:0] unresolved [$];
 
-    // written while the statistics were out of step, so that nothing is known of it
+    // nothing is known of it, as when a reset meets an update of a row that held nothing known
     bit undefined;
 
     // unresolved holds the rows before and after an update that a compute reset met
@@ -490,12 +484,6 @@ package che_model_pkg;
     che_sums last_sums [PORTS];
     bit last_fresh [PORTS];
 
-    // statistics path, for resets of one or two edges
-    bit statistics_in_step;
-    bit powered;
-    longint reset_first_edge;
-    longint last_complete_edge;
-
     // the ahb write in flight
     map_t write_kind;
     int write_index;
@@ -515,9 +503,6 @@ package che_model_pkg;
       foreach (set_uses[s]) set_uses[s] = 0;
       completed_bursts = 0;
       error_events = 0;
-      statistics_in_step = 1;
-      powered = 0;
-      last_complete_edge = -NEVER;
       compute_reset(0);
     endfunction
 
@@ -553,7 +538,6 @@ package che_model_pkg;
       clear_staging();
       coef_latch_key = -1;
       stat_latch_key = -1;
-      reset_first_edge = cycle;
       for (int p = 0; p < PORTS; p++) begin
         history[p] = 0;
         outstanding[p] = 0;
@@ -607,22 +591,6 @@ package che_model_pkg;
       end
     endfunction
 
-    // rst_n released after it was low at the given number of edges. Without this call every reset counts
-    // as long enough for the statistics. The top takes the tiles' statistics output from its own release
-    // until the tiles' reset.
-    function void compute_release(int edges);
-      longint first_stale;
-      longint last_stale;
-      first_stale = reset_first_edge + edges + 1;
-      last_stale = reset_first_edge + TILE_RESET_LAG + 1;
-      if (edges > TILE_RESET_LAG) statistics_in_step = 1;
-      else if (!powered) statistics_in_step = 0;
-      else statistics_in_step = !(last_stale >= last_complete_edge + STATS_FIRST &&
-                                  first_stale <= last_complete_edge + STATS_LAST);
-      powered = 1;
-      last_complete_edge = -NEVER;
-    endfunction
-
     function void ahb_reset();
       clear_staging();
     endfunction
@@ -655,7 +623,6 @@ package che_model_pkg;
       est_queue.push_back(item);
       if (active.x.size() == 4 * active.nsc) begin
         active.complete = 1;
-        last_complete_edge = cycle;
         in_burst = 0;
         active = null;
       end
@@ -847,7 +814,7 @@ package che_model_pkg;
         rows[b.port].unresolved.push_back(update_row(sums, rows[b.port].unresolved[0], b.fresh, int'(weight),
                                                 ds_threshold, snr_threshold));
       end
-      if (!statistics_in_step || (!b.fresh && rows[b.port].undefined)) rows[b.port].forget();
+      if (!b.fresh && rows[b.port].undefined) rows[b.port].forget();
       else rows[b.port].write(fresh_row, b.last_edge, NEVER);
       history[b.port] = 1;
       open_update[b.port] = b;
