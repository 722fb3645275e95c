--- a/tb/che_top_tb.sv
+++ b/tb/che_top_tb.sv
@@ -96,8 +96,8 @@
   // cycles after rst_n is released before the registers are written
   localparam int RELEASE_CYCLES = 8;
 
-  // shortest rst_n pulse after which est_data reads 0
-  localparam int CLEAR_RESET_CYCLES = 13;
+  // rising edges of rst_n low at power-up
+  int powerup_edges;
 
   che_model model;
   che_random rng;
@@ -118,7 +118,19 @@
   realtime last_end;
   int resets_seen;
 
-  always @(posedge clk) cycle++;
+  // E1 of each compute reset, the first rising edge that samples rst_n low
+  bit rst_n_sampled_high;
+  longint sampled_reset_edge;
+
+  always @(posedge clk) begin
+    cycle++;
+    if (rst_n === 1'b1) begin
+      rst_n_sampled_high = 1;
+    end else if (rst_n_sampled_high) begin
+      rst_n_sampled_high = 0;
+      sampled_reset_edge = cycle;
+    end
+  end
 
   always @(posedge hclk) begin
     hcycle++;
@@ -172,7 +184,9 @@
   logic [9:0] est_nsc_last;
   bit est_data_known;
   logic [511:0] est_data_last;
-  bit est_data_cleared;
+  bit reset_window;
+  longint window_edges;
+  int compute_resets;
   bit credit_port_known;
   logic [7:0] credit_port_last;
   longint est_beats;
@@ -373,7 +387,7 @@
     receiver_count++;
   endfunction
 
-  function automatic void check_estimates(bit lenient, bit held);
+  function automatic void check_estimates(bit held);
     che_est_item item;
     longint e;
     e = cycle;
@@ -385,7 +399,7 @@
     if (est_valid === 1'b1) begin
       if (trace_on) est_trace.push_back(e);
       est_beats++;
-      if (est_sop === 1'b1 && sop_cycles.size() > 0 && !lenient) begin
+      if (est_sop === 1'b1 && sop_cycles.size() > 0) begin
         if (e - sop_cycles[0] < latency_min) latency_min = e - sop_cycles[0];
         if (e - sop_cycles[0] > latency_max) latency_max = e - sop_cycles[0];
         void'(sop_cycles.pop_front());
@@ -411,24 +425,26 @@
       est_nsc_last = est_nsc;
       est_data_known = 1;
       est_data_last = est_data;
-      est_data_cleared = 0;
+      reset_window = 0;
     end else if (est_valid !== 1'b0) begin
-      // before the first reset has acted outputs may still be unknown
-      if (!lenient) fail("est_valid unknown");
+      fail("est_valid unknown");
     end else begin
       if (model.est_queue.size() > 0 && model.est_queue[0].due == e) begin
         item = model.est_queue.pop_front();
         if (!item.optional) fail($sformatf("estimate of port %0d beat %0d missing", item.burst.port, item.beat));
         settle_item(item, '0, 0);
       end
-      if (!lenient) begin
-        if (est_sop !== 1'b0) fail("est_sop high without est_valid");
+      if (est_sop !== 1'b0) fail("est_sop high without est_valid");
+      if (reset_window) begin
+        window_edges++;
+        if (est_port !== 8'h00 || est_nsc !== 10'h000 || est_data !== '0)
+          fail($sformatf("estimate outputs not 0 at edge E3 + %0d of the compute reset from edge %0d: est_port %h, %s",
+                         e - reset_edge - 2, reset_edge, est_port, $sformatf("est_nsc %h, est_data %s", est_nsc,
+                         (est_data === '0) ? "0" : lane_difference(est_data, '0))));
+      end else begin
         if (est_port_known && est_port !== est_port_last) fail("est_port changed without est_valid");
         if (est_nsc_known && est_nsc !== est_nsc_last) fail("est_nsc changed without est_valid");
-        if (est_data_known && est_data !== est_data_last)
-          fail(est_data_cleared ? $sformatf("est_data not 0 after a compute reset of %0d cycles: %s",
-                                            release_edge - reset_edge, lane_difference(est_data, '0))
-                                : "est_data changed without est_valid");
+        if (est_data_known && est_data !== est_data_last) fail("est_data changed without est_valid");
       end
     end
   endfunction
@@ -475,22 +491,23 @@
 
     if (scan_out !== '0) fail("scan_out not zero in functional mode");
 
+    if (e == reset_edge && sampled_reset_edge != reset_edge)
+      fail($sformatf("bench: rst_n first sampled low at edge %0d, asserted for edge %0d", sampled_reset_edge,
+                     reset_edge));
+
     if (held) begin
+      // from E3 the estimate outputs read 0 until the first new estimate
       if (e == reset_edge + 2) begin
         receiver_close("the compute reset");
         est_port_known = 1;
         est_port_last = 8'h00;
         est_nsc_known = 1;
         est_nsc_last = 10'h000;
-        est_data_known = 0;
-        est_data_cleared = 0;
-        credit_port_known = !$isunknown(ls_credit_port);
-        credit_port_last = ls_credit_port;
-      end
-      if (release_edge - reset_edge >= CLEAR_RESET_CYCLES && e == release_edge + 2) begin
         est_data_known = 1;
         est_data_last = '0;
-        est_data_cleared = 1;
+        reset_window = 1;
+        credit_port_known = !$isunknown(ls_credit_port);
+        credit_port_last = ls_credit_port;
       end
       if (release_edge < 0 || e < release_edge) begin
         if (ls_ready !== 1'b0) fail("ls_ready not low while rst_n is asserted");
@@ -509,7 +526,7 @@
       fail("ls_ready fell outside a compute reset");
     end
 
-    check_estimates(lenient, held && !ready_after_release);
+    check_estimates(held && !ready_after_release);
     check_credits(lenient, held && !ready_after_release);
 
     if (current != null) activity++;
@@ -541,12 +558,15 @@
         stream_blocked = 1;
         sop_cycles.delete();
         model.compute_reset(reset_edge);
+        foreach (model.est_queue[i]) if (model.est_queue[i].due <= reset_edge + 1) model.est_queue[i].optional = 0;
         resets_seen++;
+        compute_resets++;
         info($sformatf("rst_n asserted for edge %0d", reset_edge));
       end else if (reset_request == 2 || (pulse_cycles > 0 && cycle + 1 == reset_edge + pulse_cycles)) begin
         pulse_cycles = 0;
         rst_n = 1'b1;
         release_edge = cycle + 1;
+        model.compute_release(int'(release_edge - reset_edge));
         info($sformatf("rst_n released for edge %0d", release_edge));
       end
       reset_request = 0;
@@ -1086,7 +1106,7 @@
     stream_blocked = 1;
     hreset_request = 6;
     reset_probe = -1;
-    repeat (12) @(posedge clk);
+    repeat (powerup_edges) @(posedge clk);
     release_compute_reset();
     wait_cycles(RELEASE_CYCLES);
     while (hreset_request > 0 || hresetn !== 1'b1) @(negedge hclk);
@@ -1129,6 +1149,8 @@
                    model.accepted_bursts, model.completed_bursts, est_beats, credits_seen, model.error_events,
                    transfers_done));
     info($sformatf("receiver: %0d bursts whole, %0d cut", receiver_whole, receiver_cut));
+    info($sformatf("%0d compute resets after power-up, estimate outputs judged at 0 at %0d edges from E3", compute_resets,
+                   window_edges));
     if (latency_min != latency_max && latency_max >= 0)
       fail($sformatf("latency from %0d to %0d cycles", latency_min, latency_max));
     if (failures == 0 && model.errors == 0) begin
@@ -2547,7 +2569,7 @@
       fail($sformatf("bursts of 12 after one of 816 moved P by %0.2f and R by %0.2f times", ratio_p, ratio_r));
   endtask
 
-  // rst_n pulses in mid-burst: the shortest after which est_data reads 0, and one of a single cycle
+  // rst_n pulses of thirteen cycles and of one in mid-burst
 
   task automatic test_reset_pulses();
     che_plan p;
@@ -2559,7 +2581,7 @@
     send(p);
     wait_started(p, 100);
     junk_idle = 1;
-    pulse_compute_reset(CLEAR_RESET_CYCLES);
+    pulse_compute_reset(13);
     wait_cycles(RELEASE_CYCLES);
     write_word(ADDRESS_DEFAULT, 32'd11);
     enable_stream();
@@ -2580,6 +2602,142 @@
     for (int port = 150; port <= 152; port++) read_row(port);
   endtask
 
+  // a synchronous reset of exactly this many edges, then traffic on a new port
+  task automatic resume_after_reset(int edges, int port);
+    longint asserted;
+    @(negedge clk);
+    #(clk_period / 4.0);
+    asserted = cycle + 2;
+    pulse_compute_reset(edges);
+    if (reset_edge != asserted || release_edge != reset_edge + edges)
+      fail($sformatf("bench: rst_n low from edge %0d to %0d, not %0d edges from %0d", reset_edge, release_edge, edges,
+                     asserted));
+    wait_cycles(RELEASE_CYCLES);
+    write_word(ADDRESS_DEFAULT, 32'd13);
+    enable_stream();
+    send(plan(port, 12, DATA_FULL));
+    wait_drained();
+  endtask
+
+  // rst_n asserted for the edge at which the estimate of the last beat of p stands, plus offset
+  task automatic reset_at_end(che_plan p, int offset, int edges, int port);
+    wait_finished(p);
+    while (cycle + 3 < p.last_cycle + LATENCY + offset) @(negedge clk);
+    resume_after_reset(edges, port);
+    if (reset_edge != p.last_cycle + LATENCY + offset)
+      fail($sformatf("bench: rst_n asserted for edge %0d, %0d edges after the last estimate of port %0d", reset_edge,
+                     reset_edge - p.last_cycle - LATENCY, p.port));
+  endtask
+
+  // Compute resets of one edge, two, twelve, thirteen and more, each in mid-burst, at the end of a burst and
+  // with the stream idle. The burst at whose end a reset comes is cut by a gap, so that no update of it
+  // meets the reset.
+  task automatic test_reset_lengths();
+    int lengths [5];
+    che_plan p;
+    int port;
+    lengths = '{1, 2, 12, 13, 30};
+    write_word(ADDRESS_DEFAULT, 32'd13);
+    load_set(13, SET_RANDOM);
+    enable_stream();
+    port = 200;
+    foreach (lengths[i]) begin
+      p = plan(port, 40, DATA_FULL);
+      send(p);
+      wait_started(p, LATENCY + 8 * i + 3);
+      resume_after_reset(lengths[i], port + 1);
+
+      for (int offset = -2; offset <= 1; offset++) begin
+        p = plan(port + 2, 12, DATA_FULL);
+        p.beats = 30;
+        p.gap = 40;
+        send(p);
+        reset_at_end(p, offset, lengths[i], port + 3);
+      end
+
+      send(plan(port + 4, 20, DATA_FULL));
+      wait_drained();
+      wait_cycles(20 + i);
+      resume_after_reset(lengths[i], port + 5);
+      read_row(port + 5);
+      port += 6;
+    end
+  endtask
+
+  // Compute resets at a sweep of edges E1 = t + d after the last beat t of a completed burst, each followed by a
+  // read of the burst's row. Resets of four edges meet the update before, at and after its write at t + 55.
+  // Resets of one and two edges from t + 15 to t + 19 can leave the statistics out of step, which the next
+  // reset of four edges mends.
+  task automatic test_update_resets();
+    int distance [$];
+    int edges [$];
+    bit stale;
+    che_plan p;
+    int port;
+    distance = '{14, 15, 16, 18, 20, 24, 52, 53, 54, 56, 14, 15, 17, 19, 20, 15, 18, 19};
+    edges = '{4, 4, 4, 4, 4, 4, 4, 4, 4, 4, 1, 1, 1, 1, 1, 2, 2, 2};
+    write_word(ADDRESS_DEFAULT, 32'd13);
+    load_set(13, SET_SMOOTH);
+    load_set(14, SET_SHARP);
+    enable_stream();
+    port = 200;
+    foreach (distance[i]) begin
+      write_row(port, random_row(14));
+      p = plan(port, 12, DATA_FULL);
+      send(p);
+      reset_at_end(p, distance[i] - LATENCY, edges[i], port + 1);
+      read_row(port);
+      stale = (edges[i] == 1 && distance[i] >= 15 && distance[i] <= 19) ||
+              (edges[i] == 2 && distance[i] >= 15 && distance[i] <= 18);
+      if (model.statistics_in_step == stale)
+        fail($sformatf("bench: statistics taken as in step %0d, expected %0d, after a reset of %0d edges at t + %0d",
+                       model.statistics_in_step, !stale, edges[i], distance[i]));
+      if (stale) begin
+        read_known_row(port + 1);
+        resume_after_reset(4, port + 1);
+        read_row(port + 1);
+      end
+      port += 2;
+    end
+  endtask
+
+  // The first test of a run with a power-up reset of one or two edges, after which the statistics can be out
+  // of step. Bursts started afresh estimate as usual, a port with history uses an undefined set, and rows
+  // written by updates are undefined until a reset of four edges and a fresh update, or an AHB write.
+  task automatic test_short_powerup();
+    che_plan p;
+    if (model.statistics_in_step == (powerup_edges <= 2))
+      fail($sformatf("bench: statistics taken as in step %0d after a power-up reset of %0d edges",
+                     model.statistics_in_step, powerup_edges));
+    write_word(ADDRESS_DEFAULT, 32'd13);
+    load_set(13, SET_SMOOTH);
+    load_set(14, SET_SHARP);
+    load_set(7, SET_RANDOM);
+    enable_stream();
+    send(plan(230, 20, DATA_FULL));
+    send(plan(231, 12));
+    wait_drained();
+    send(plan(230, 16));
+    p = plan(231, 24);
+    p.init = 1;
+    send(p);
+    write_row(232, random_row(14));
+    read_row(232);
+    send(plan(232, 12, DATA_FULL));
+    wait_drained();
+    for (int port = 230; port <= 232; port++) read_known_row(port);
+
+    resume_after_reset(4, 233);
+    if (!model.statistics_in_step) fail("bench: statistics out of step after a reset of four edges");
+    send(plan(230, 12));
+    send(plan(232, 20));
+    wait_drained();
+    read_row(230);
+    read_known_row(231);
+    read_row(232);
+    read_row(233);
+  endtask
+
   // SNR_THRESHOLD[0] and DS_THRESHOLD[14] written back to back while an update selects its set, at a
   // sweep of offsets. Each pair turns both over, so the four register mixes give four different sets,
   // and the set must come from one of the three states that the writes step through.
@@ -2813,6 +2971,9 @@
         "nsc_cut": test_nsc_cut();
         "short_average": test_short_average();
         "reset_pulses": test_reset_pulses();
+        "reset_lengths": test_reset_lengths();
+        "update_resets": test_update_resets();
+        "short_powerup": test_short_powerup();
         "threshold_writes": test_threshold_writes();
         "access_times": test_access_times();
         "reset_writes": test_reset_writes();
@@ -2831,6 +2992,7 @@
     if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.0;
     if (!$value$plusargs("hclk_ns=%f", hclk_period)) hclk_period = 2.0;
     if (!$value$plusargs("hclk_phase_ns=%f", hclk_phase)) hclk_phase = 0.3;
+    if (!$value$plusargs("powerup_edges=%d", powerup_edges)) powerup_edges = 12;
     rng = new(seed * 1000 + 17);
     ahb_rng = new(seed * 7919 + 3);
     stream_rng = new(seed * 104729 + 11);
@@ -2852,7 +3014,11 @@
     est_port_known = 0;
     est_nsc_known = 0;
     est_data_known = 0;
-    est_data_cleared = 0;
+    reset_window = 0;
+    window_edges = 0;
+    compute_resets = 0;
+    rst_n_sampled_high = 1;
+    sampled_reset_edge = -1;
     receiver_open = 0;
     receiver_whole = 0;
     receiver_cut = 0;
--- a/tb/che_reset_check_tb.sv
+++ b/tb/che_reset_check_tb.sv
@@ -81,6 +81,37 @@
   int checked;
   int transfers;
 
+  // No beat is ever sent, so the estimate outputs must read 0 from the edge E3 of the first compute
+  // reset, two edges after the first rising edge that samples rst_n low, to the end of the run.
+  longint edges;
+  longint clear_edge;
+  int estimate_samples;
+
+  initial begin
+    edges = 0;
+    clear_edge = -1;
+    estimate_samples = 0;
+  end
+
+  always @(posedge clk) begin
+    edges++;
+    if (rst_n === 1'b0 && clear_edge < 0) clear_edge = edges + 2;
+  end
+
+  always @(negedge clk) begin
+    if (clear_edge >= 0 && edges >= clear_edge) begin
+      estimate_samples++;
+      if ({est_valid, est_sop, est_port, est_nsc, est_data} !== '0) begin
+        failures++;
+        if (failures <= 20)
+          $display("[%0t] FAIL estimate outputs at edge E3 + %0d: est_valid %b, est_sop %b, est_port %h, est_nsc %h, %s",
+                   $time, edges - clear_edge, est_valid, est_sop, est_port, est_nsc,
+                   $sformatf("est_data %0d bits unknown and %0d high", $countbits(est_data, 1'bx, 1'bz),
+                             $countones(est_data)));
+      end
+    end
+  end
+
   task automatic check_known(input string phase);
     checked++;
     if ($isunknown(control)) begin
@@ -193,7 +224,8 @@
     transfer("rst_n", 1, COEF_HIGH, 32'h4444_4444, 1, 0);
     transfer("rst_n", 0, ADDRESS_WEIGHT, 0, 0, 32'h3);
     coefficient_word("rst_n", 64'h0aaa_5555_0f0f_f0f0);
-    $display("%0d samples of the control outputs and %0d transfers checked", checked, transfers);
+    $display("%0d samples of the control outputs, %0d of the estimate outputs and %0d transfers checked", checked,
+             estimate_samples, transfers);
     if (failures == 0) begin
       $display("BENCH PASS");
     end else begin
