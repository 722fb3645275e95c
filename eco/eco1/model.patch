--- a/model/che_model.sv
+++ b/model/che_model.sv
@@ -21,6 +21,17 @@
   // an error in the beat at edge t sets its flag at edge t + 2
   localparam int FLAG_DELAY = 2;
 
+  // a burst's update writes its row and returns its credit 55 edges after its last beat, and a compute
+  // reset acts at E3, two edges after E1
+  localparam int UPDATE_WRITE = 55;
+  localparam int RESET_ACTS = 2;
+
+  // the tiles are reset two edges after the top and send a burst's statistics after edges t + 18 to t + 21,
+  // so that a reset of fewer than three edges can leave the statistics out of step
+  localparam int TILE_RESET_LAG = 2;
+  localparam int STATS_FIRST = 18;
+  localparam int STATS_LAST = 21;
+
   // window and variant
 
   function automatic int window_start(int k, int n, int taps);
@@ -287,8 +298,16 @@
     // because the queues of an array of queues are merged by Verilator 5.046
     logic [127:0] unresolved [$];
 
+    // written while the statistics were out of step, so that nothing is known of it
+    bit undefined;
+
+    // unresolved holds the rows before and after an update that a compute reset met
+    bit doubt_from_reset;
+
     function new();
       seen = 0;
+      undefined = 0;
+      doubt_from_reset = 0;
     endfunction
 
     function bit known();
@@ -296,6 +315,7 @@
     endfunction
 
     function void write(logic [127:0] data, longint first, longint last);
+      undefined = 0;
       value.push_back(data);
       earliest.push_back(first);
       latest.push_back(last);
@@ -316,6 +336,7 @@
       earliest.delete();
       latest.delete();
       seen = 0;
+      doubt_from_reset = 0;
       write(data, 0, 0);
     endfunction
 
@@ -323,6 +344,24 @@
       return value[value.size() - 1];
     endfunction
 
+    function void forget();
+      value.delete();
+      earliest.delete();
+      latest.delete();
+      unresolved.delete();
+      seen = 0;
+      undefined = 1;
+      doubt_from_reset = 0;
+    endfunction
+
+    // an update abandoned before its write
+    function void drop_newest();
+      void'(value.pop_back());
+      void'(earliest.pop_back());
+      void'(latest.pop_back());
+      if (seen >= value.size()) seen = (value.size() > 0) ? value.size() - 1 : 0;
+    endfunction
+
     // versions a read somewhere in cycles first to last may return, oldest first
     function void candidates(longint first, longint last, output int index [$]);
       index.delete();
@@ -354,6 +393,10 @@
     bit abandoned;
     bit in_doubt;
 
+    // the row of the update, and whether a compute reset left it to chance
+    logic [127:0] row;
+    bit row_in_doubt;
+
     // how a receiver took it: 0 not yet, 1 whole, 2 cut
     int received;
 
@@ -371,6 +414,8 @@
       checked = 0;
       abandoned = 0;
       in_doubt = 0;
+      row = '0;
+      row_in_doubt = 0;
       received = 0;
     endfunction
   endclass
@@ -445,6 +490,12 @@
     che_sums last_sums [PORTS];
     bit last_fresh [PORTS];
 
+    // statistics path, for resets of one or two edges
+    bit statistics_in_step;
+    bit powered;
+    longint reset_first_edge;
+    longint last_complete_edge;
+
     // the ahb write in flight
     map_t write_kind;
     int write_index;
@@ -464,6 +515,9 @@
       foreach (set_uses[s]) set_uses[s] = 0;
       completed_bursts = 0;
       error_events = 0;
+      statistics_in_step = 1;
+      powered = 0;
+      last_complete_edge = -NEVER;
       compute_reset(0);
     endfunction
 
@@ -499,10 +553,11 @@
       clear_staging();
       coef_latch_key = -1;
       stat_latch_key = -1;
+      reset_first_edge = cycle;
       for (int p = 0; p < PORTS; p++) begin
         history[p] = 0;
         outstanding[p] = 0;
-        if (open_update[p] != null) rows[p].close(NEVER);
+        if (open_update[p] != null) reset_update(p, cycle);
         open_update[p] = null;
       end
       if (in_burst) active.abandoned = 1;
@@ -525,6 +580,49 @@
       credit_queue = keep_credit;
     endfunction
 
+    // A reset with E1 at cycle abandons an update whose write it precedes. From the write's nominal edge on
+    // the row may hold either value, until the credit or a read back shows which.
+    function void reset_update(int port, longint cycle);
+      che_burst b;
+      logic [127:0] old_row;
+      bit old_known;
+      b = open_update[port];
+      if (!rows[port].known()) return;
+      if (rows[port].unresolved.size() > 0 || rows[port].current() !== b.row) begin
+        rows[port].close(NEVER);
+        return;
+      end
+      old_known = rows[port].value.size() > 1;
+      if (old_known) old_row = rows[port].value[rows[port].value.size() - 2];
+      if (cycle + RESET_ACTS < b.last_edge + UPDATE_WRITE) begin
+        rows[port].drop_newest();
+      end else if (old_known) begin
+        rows[port].close(NEVER);
+        rows[port].unresolved.push_back(old_row);
+        rows[port].unresolved.push_back(b.row);
+        rows[port].doubt_from_reset = 1;
+        b.row_in_doubt = 1;
+      end else begin
+        rows[port].forget();
+      end
+    endfunction
+
+    // rst_n released after it was low at the given number of edges. Without this call every reset counts
+    // as long enough for the statistics. The top takes the tiles' statistics output from its own release
+    // until the tiles' reset.
+    function void compute_release(int edges);
+      longint first_stale;
+      longint last_stale;
+      first_stale = reset_first_edge + edges + 1;
+      last_stale = reset_first_edge + TILE_RESET_LAG + 1;
+      if (edges > TILE_RESET_LAG) statistics_in_step = 1;
+      else if (!powered) statistics_in_step = 0;
+      else statistics_in_step = !(last_stale >= last_complete_edge + STATS_FIRST &&
+                                  first_stale <= last_complete_edge + STATS_LAST);
+      powered = 1;
+      last_complete_edge = -NEVER;
+    endfunction
+
     function void ahb_reset();
       clear_staging();
     endfunction
@@ -557,6 +655,7 @@
       est_queue.push_back(item);
       if (active.x.size() == 4 * active.nsc) begin
         active.complete = 1;
+        last_complete_edge = cycle;
         in_burst = 0;
         active = null;
       end
@@ -573,14 +672,19 @@
         flag(FLAG_BUSY, port, cycle);
         return;
       end
-      if (rows[port].unresolved.size() > 0) fail($sformatf("bench: header of port %0d before its row was read back", port));
       fresh = !history[port] || init;
-      set = fresh ? int'(default_set) : int'(rows[port].current() & 128'h7f);
+      if (!fresh && rows[port].unresolved.size() > 0)
+        fail($sformatf("bench: header of port %0d before its row was read back", port));
+
+      // the set of an undefined row is unknown, and so are the estimates
+      if (fresh) set = int'(default_set);
+      else if (rows[port].undefined) set = -1;
+      else set = int'(rows[port].current() & 128'h7f);
       active = new(next_id++, port, nsc, set, fresh, cycle);
       in_burst = 1;
       outstanding[port] = 1;
       accepted_bursts++;
-      set_uses[set]++;
+      if (set >= 0) set_uses[set]++;
       take_beat(cycle, data);
     endfunction
 
@@ -630,7 +734,7 @@
       v = k - s;
       value.delete();
       version.delete();
-      defined = (sweep * n + s + taps - 1) < b.x.size();
+      defined = (sweep * n + s + taps - 1) < b.x.size() && b.set >= 0;
       if (!defined) return;
       if (!coef[v][b.set].known()) begin
         fail($sformatf("bench: set %0d variant %0d used before it was loaded", b.set, v));
@@ -719,18 +823,32 @@
       che_credit_item credit;
       logic [127:0] stored;
       logic [127:0] fresh_row;
+
+      // a burst still in flight at a compute reset is abandoned before its write
+      if (b.in_doubt) begin
+        b.abandoned = 1;
+        return;
+      end
+
       sums = burst_sums(b);
       if (!fits_row(scaled(sums))) fail($sformatf("bench: scaled sums of port %0d beyond their fields", b.port));
       last_sums[b.port] = sums;
       last_fresh[b.port] = b.fresh;
       stored = rows[b.port].known() ? rows[b.port].current() : '0;
-      if (!b.fresh && !rows[b.port].known()) fail($sformatf("bench: port %0d has history and no known row", b.port));
+      if (!b.fresh && !rows[b.port].known() && !rows[b.port].undefined)
+        fail($sformatf("bench: port %0d has history and no known row", b.port));
       fresh_row = update_row(sums, stored, b.fresh, int'(weight), ds_threshold, snr_threshold);
+      b.row = fresh_row;
+      if (b.fresh && rows[b.port].doubt_from_reset) begin
+        rows[b.port].unresolved.delete();
+        rows[b.port].doubt_from_reset = 0;
+      end
       if (rows[b.port].unresolved.size() > 0) begin
         rows[b.port].unresolved.push_back(update_row(sums, rows[b.port].unresolved[0], b.fresh, int'(weight),
                                                 ds_threshold, snr_threshold));
       end
-      rows[b.port].write(fresh_row, b.last_edge, NEVER);
+      if (!statistics_in_step || (!b.fresh && rows[b.port].undefined)) rows[b.port].forget();
+      else rows[b.port].write(fresh_row, b.last_edge, NEVER);
       history[b.port] = 1;
       open_update[b.port] = b;
       completed_bursts++;
@@ -750,6 +868,7 @@
         if (credit_queue[i].port != port) continue;
         if (cycle < credit_queue[i].earliest || cycle > credit_queue[i].deadline) continue;
         delay = cycle - (credit_queue[i].earliest - 1);
+        if (credit_queue[i].burst.row_in_doubt) rows[port].settle(credit_queue[i].burst.row);
         outstanding[port] = 0;
         rows[port].close(cycle);
         open_update[port] = null;
@@ -872,6 +991,13 @@
     function void stat_write(int port, logic [127:0] row, longint start, longint done);
       che_burst b;
       b = open_update[port];
+
+      // the write lands after whichever row a compute reset left
+      if (rows[port].doubt_from_reset) begin
+        rows[port].unresolved.delete();
+        rows[port].doubt_from_reset = 0;
+      end
+
       if (b != null) begin
         // the write may land before the update's read or after its write
         rows[port].unresolved.delete();
