diff --git a/tb/che_bench_pkg.sv b/tb/che_bench_pkg.sv
index 6864573..4310c53 100644
--- a/tb/che_bench_pkg.sv
+++ b/tb/che_bench_pkg.sv
@@ -230,6 +230,8 @@ package che_bench_pkg;
     longint start;
     longint done;
     longint start_hclk;
+    longint response_hclk;
+    longint end_hclk;
     longint effect;
     realtime address_edge;
     realtime end_edge;
@@ -253,6 +255,9 @@ package che_bench_pkg;
       waits = 0;
       start = -1;
       done = -1;
+      start_hclk = -1;
+      response_hclk = -1;
+      end_hclk = -1;
       effect = -1;
       taken = 0;
       complete = 0;
diff --git a/tb/che_top_tb.sv b/tb/che_top_tb.sv
index 1af1186..194a257 100644
--- a/tb/che_top_tb.sv
+++ b/tb/che_top_tb.sv
@@ -172,6 +172,19 @@ module che_top_tb;
   longint ready_rise;
   bit ready_after_release;
 
+  // error window of the latest compute reset, in hclk edges: from Ha to the edge at which the port sees the
+  // release, with the transfer in its data phase at Ha and clk edge R
+  longint window_start;
+  longint window_end;
+  longint window_armed;
+  che_transfer window_flight;
+
+  // a write of CONTROL met by a compute reset, whose effect on ls_ready its test judges
+  bit enable_unjudged;
+
+  // last credit of each port
+  longint credit_edge [256];
+
   // the write that sets CONTROL.enable: clk edge of its address phase and of its OKAY
   longint enable_taken;
   longint enable_okay;
@@ -464,6 +477,7 @@ module che_top_tb;
       end
       credit_port_known = 1;
       credit_port_last = ls_credit_port;
+      credit_edge[ls_credit_port] = e;
     end else if (ls_credit_valid !== 1'b0) begin
       if (!lenient) fail("ls_credit_valid unknown");
     end else if (!lenient && credit_port_known && ls_credit_port !== credit_port_last) begin
@@ -512,7 +526,7 @@ module che_top_tb;
       if (release_edge < 0 || e < release_edge) begin
         if (ls_ready !== 1'b0) fail("ls_ready not low while rst_n is asserted");
       end else if (ls_ready === 1'b1) begin
-        if (enable_taken < 0) fail("ls_ready high while CONTROL.enable is 0");
+        if (enable_taken < 0 && !enable_unjudged) fail("ls_ready high while CONTROL.enable is 0");
         ready_after_release = 1;
         ready_rise = e;
       end else if (ls_ready !== 1'b0) begin
@@ -557,6 +571,10 @@ module che_top_tb;
         enable_okay_pending = 0;
         stream_blocked = 1;
         sop_cycles.delete();
+        window_start = hclk_after(reset_edge + 3, 2);
+        window_end = -1;
+        window_armed = -1;
+        window_flight = null;
         model.compute_reset(reset_edge);
         foreach (model.est_queue[i]) if (model.est_queue[i].due <= reset_edge + 1) model.est_queue[i].optional = 0;
         resets_seen++;
@@ -566,7 +584,7 @@ module che_top_tb;
         pulse_cycles = 0;
         rst_n = 1'b1;
         release_edge = cycle + 1;
-        model.compute_release(int'(release_edge - reset_edge));
+        window_end = port_release_edge();
         info($sformatf("rst_n released for edge %0d", release_edge));
       end
       reset_request = 0;
@@ -591,6 +609,16 @@ module che_top_tb;
     while (pulse_cycles > 0) @(posedge clk);
   endtask
 
+  // the next address phase is at or after the edge at which the port sees the release
+  task automatic wait_port_release();
+    while (window_end < 0 || hcycle + 1 < window_end) @(negedge hclk);
+  endtask
+
+  task automatic wait_released();
+    wait_cycles(RELEASE_CYCLES);
+    wait_port_release();
+  endtask
+
   task automatic wait_ready();
     int guard;
     guard = 0;
@@ -665,6 +693,60 @@ module che_top_tb;
     return longint'($floor(data_edge / clk_period + 0.5)) + 4;
   endfunction
 
+  // edge times: clk edge k at (k - 0.5) clk periods, hclk edge n at hclk_phase + (n - 0.5) hclk periods
+
+  function automatic realtime clk_time(longint k);
+    return (real'(k) - 0.5) * clk_period;
+  endfunction
+
+  function automatic realtime hclk_time(longint n);
+    return hclk_phase + (real'(n) - 0.5) * hclk_period;
+  endfunction
+
+  // the m-th rising hclk edge after clk edge k
+  function automatic longint hclk_after(longint k, int m);
+    return longint'($floor((clk_time(k) - hclk_phase) / hclk_period + 0.5)) + m;
+  endfunction
+
+  // the m-th rising clk edge after hclk edge n
+  function automatic longint clk_after(longint n, int m);
+    return longint'($floor(hclk_time(n) / clk_period + 0.5)) + m;
+  endfunction
+
+  // The port sees the release at the second hclk edge after clk edge R, the latest of r + 4, the third clk
+  // edge after hclk edge Ha + 1 and the third after the response of a transfer in its data phase at Ha
+  // began. The port passes the reset back only while hresetn is high, which counts at power-up.
+  function automatic longint port_release_edge();
+    longint handback;
+    longint response;
+    longint armed;
+    response = -1;
+    if (window_flight != null) begin
+      response = window_flight.response_hclk;
+      if (response < 0) return -1;
+    end
+    if (release_edge < 0 || hcycle < window_start) return -1;
+    if (hresetn !== 1'b1 || hreset_request > 0) return -1;
+    handback = (hreset_release > window_start + 1) ? hreset_release : window_start + 1;
+    armed = release_edge + 4;
+    if (clk_after(handback, 3) > armed) armed = clk_after(handback, 3);
+    if (response >= 0 && clk_after(response, 3) > armed) armed = clk_after(response, 3);
+    window_armed = armed;
+    return hclk_after(armed, 2);
+  endfunction
+
+  // a quarter hclk period after hclk edge n - 1, so that an access queued now has its address phase at n
+  task automatic until_address(longint n);
+    realtime target;
+    target = hclk_time(n - 1) + hclk_period / 4.0;
+    if ($realtime >= hclk_time(n) - hclk_period / 2.0) fail($sformatf("bench: hclk edge %0d already passed", n));
+    else if ($realtime < target) #(target - $realtime);
+  endtask
+
+  function automatic bit in_error_window(longint address_edge);
+    return address_edge >= window_start && (window_end < 0 || address_edge < window_end);
+  endfunction
+
   function automatic void begin_transfer(che_transfer t);
     t.taken = 1;
     t.start = cycle;
@@ -693,15 +775,21 @@ module che_top_tb;
     t.complete = 1;
     t.done = cycle;
     t.end_edge = hclk_rise + hclk_period;
+    t.end_hclk = hcycle + 1;
     t.error = response;
     t.rdata = data;
     transfers_done++;
+    if (response === 1'b0 && in_error_window(t.start_hclk))
+      fail($sformatf("%s %h at hclk edge %0d ended OKAY, inside the error window from Ha %0d to the release at %0d",
+                     t.write ? "write to" : "read of", t.address, t.start_hclk, window_start, window_end));
     quiet = t.busy_mark == activity && model.est_queue.size() == 0 && model.credit_queue.size() == 0;
     if (t.reset_mark != resets_seen) last_end = -1.0;
     if (quiet && last_end >= 0.0) begin
       limit = t.address_edge + 5.0 * hclk_period + 6.0 * clk_period;
       if (last_end + 6.0 * hclk_period + 9.0 * clk_period > limit)
         limit = last_end + 6.0 * hclk_period + 9.0 * clk_period;
+      // the second cycle of an ERROR response
+      if (response === 1'b1) limit += hclk_period;
       if (t.end_edge > limit + 0.0005)
         fail($sformatf("access to %h with the memories free ended %0.3f ns after its address phase and %0.3f ns %s",
                        t.address, t.end_edge - t.address_edge, t.end_edge - last_end,
@@ -709,7 +797,7 @@ module che_top_tb;
     end
     last_end = (response === 1'b0 && t.reset_mark == resets_seen) ? t.end_edge : -1.0;
     if (t.write) begin
-      // a write that meets a compute reset may end either way and leaves the reset values
+      // a write that meets a compute reset may end either way, and its test judges what it left
       if (t.expect_error == 2) return;
       expected_error = (t.expect_error >= 0) ? t.expect_error[0] : t.model_response[0];
       if (response !== expected_error)
@@ -762,6 +850,9 @@ module che_top_tb;
     logic response;
     logic [31:0] data;
 
+    // transfer in its data phase at Ha
+    if (hcycle == window_start) window_flight = data_phase;
+
     // hresetn, asserted and released on the falling edge so that the rising edge samples it
     if (hreset_request > 0) begin
       if (hresetn === 1'b1) begin
@@ -805,6 +896,7 @@ module che_top_tb;
     data = hrdata;
     if (data_phase != null) begin
       if (ready === 1'b1) begin
+        if (data_phase.response_hclk < 0) data_phase.response_hclk = hcycle;
         if (response === 1'b1 && !first_error_cycle) fail($sformatf("one-cycle ERROR response at %h", data_phase.address));
         if (response === 1'b0 && first_error_cycle) fail($sformatf("ERROR response at %h not completed", data_phase.address));
         end_transfer(data_phase, response, data);
@@ -812,6 +904,7 @@ module che_top_tb;
       end else if (ready === 1'b0) begin
         data_phase.waits++;
         if (response === 1'b1) begin
+          if (data_phase.response_hclk < 0) data_phase.response_hclk = hcycle;
           if (first_error_cycle) fail($sformatf("ERROR response at %h longer than two cycles", data_phase.address));
           first_error_cycle = 1;
         end else if (response !== 1'b0) begin
@@ -848,7 +941,10 @@ module che_top_tb;
   endfunction
 
   always @(negedge hclk) begin
-    if (model != null) ahb_step();
+    if (model != null) begin
+      ahb_step();
+      if (window_end < 0) window_end = port_release_edge();
+    end
   end
 
   // the master takes the OKAY at the next rising edge of hclk
@@ -1106,10 +1202,15 @@ module che_top_tb;
     stream_blocked = 1;
     hreset_request = 6;
     reset_probe = -1;
+    window_start = hclk_after(reset_edge + 3, 2);
+    window_end = -1;
+    window_armed = -1;
+    window_flight = null;
     repeat (powerup_edges) @(posedge clk);
     release_compute_reset();
     wait_cycles(RELEASE_CYCLES);
     while (hreset_request > 0 || hresetn !== 1'b1) @(negedge hclk);
+    wait_port_release();
   endtask
 
   // the stream waits for software after every compute reset
@@ -1130,7 +1231,7 @@ module che_top_tb;
     assert_compute_reset();
     wait_cycles(8);
     release_compute_reset();
-    wait_cycles(RELEASE_CYCLES);
+    wait_released();
   endtask
 
   task automatic end_run();
@@ -1334,7 +1435,7 @@ module che_top_tb;
     p = plan(11, 40, DATA_FULL);
     send(p);
     release_compute_reset();
-    wait_cycles(RELEASE_CYCLES);
+    wait_released();
     check_word(ADDRESS_WEIGHT);
     check_word(ADDRESS_DEFAULT);
     check_word(snr_address(6));
@@ -1511,33 +1612,23 @@ module che_top_tb;
   endtask
 
   // An access whose address phase is at the last hclk edge inside the error window after rst_n, or at the
-  // first edge after it. The port sees the release at the second hclk edge after clk edge release_edge + 4,
-  // with hclk edge n at hclk_phase + (n - 0.5) hclk periods.
+  // first edge after it
   task automatic probe_window(che_transfer t, bit last);
-    realtime armed_time;
-    realtime previous_edge;
-    longint seen;
     longint address_edge;
     che_transfer list [$];
-    armed_time = (real'(release_edge) + 3.5) * clk_period;
-    seen = longint'($floor((armed_time - hclk_phase) / hclk_period + 0.5)) + 2;
-    address_edge = last ? seen - 1 : seen;
-    do begin
-      @(posedge hclk);
-      #(hclk_period / 4.0);
-    end while (hcycle < address_edge - 1);
-    previous_edge = $realtime - hclk_period / 4.0;
-    if (last ? !(previous_edge < armed_time && armed_time < previous_edge + hclk_period)
-             : !(previous_edge - hclk_period < armed_time && armed_time < previous_edge))
-      fail($sformatf("bench: hclk edge %0d placed wrongly against clk edge %0d", address_edge, release_edge + 4));
+    while (window_end < 0) @(negedge hclk);
+    address_edge = last ? window_end - 1 : window_end;
+    until_address(address_edge);
+    if (!(hclk_time(window_end - 2) < clk_time(window_armed) && clk_time(window_armed) < hclk_time(window_end - 1)))
+      fail($sformatf("bench: hclk edge %0d placed wrongly against clk edge %0d", window_end, window_armed));
     if (last) t.expect_error = 1;
     list.push_back(t);
     run_transfers(list);
     if (t.start_hclk != address_edge)
       fail($sformatf("bench: transfer after rst_n taken at hclk edge %0d, not %0d", t.start_hclk, address_edge));
-    info($sformatf("address phase %0.3f ns after clk edge %0d, %s the window: %s",
-                   previous_edge + hclk_period - armed_time, release_edge + 4, last ? "inside" : "after",
-                   t.error ? "ERROR" : "OKAY"));
+    info($sformatf("address phase %0.3f ns after clk edge R = r + %0d, %s the window: %s",
+                   hclk_time(address_edge) - clk_time(window_armed), window_armed - release_edge,
+                   last ? "inside" : "after", outcome(t.error)));
   endtask
 
   // releases on both phases of hclk, probed at the last edge inside the window and at the first after
@@ -2183,7 +2274,7 @@ module che_top_tb;
     assert_compute_reset();
     wait_cycles(8);
     release_compute_reset();
-    wait_cycles(RELEASE_CYCLES);
+    wait_released();
     for (int i = 0; i < 15; i++) check_word(ds_address(i));
     for (int j = 0; j < 7; j++) check_word(snr_address(j));
     check_word(ADDRESS_WEIGHT);
@@ -2365,7 +2456,7 @@ module che_top_tb;
     assert_compute_reset();
     wait_cycles(8);
     release_compute_reset();
-    wait_cycles(RELEASE_CYCLES);
+    wait_released();
     wait_cycles(400);
     check_word(ADDRESS_CONTROL);
     check_word(ADDRESS_WEIGHT);
@@ -2480,7 +2571,7 @@ module che_top_tb;
     wait_cycles(8);
     if (cut_burst.received != 2) fail("receiver did not take the burst cut by the compute reset as cut");
     release_compute_reset();
-    wait_cycles(RELEASE_CYCLES);
+    wait_released();
     enable_stream();
 
     // the same port whole, then a burst cut by a gap and ended by the next est_sop
@@ -2582,7 +2673,7 @@ module che_top_tb;
     wait_started(p, 100);
     junk_idle = 1;
     pulse_compute_reset(13);
-    wait_cycles(RELEASE_CYCLES);
+    wait_released();
     write_word(ADDRESS_DEFAULT, 32'd11);
     enable_stream();
     send(plan(151, 16, DATA_FULL));
@@ -2592,7 +2683,7 @@ module che_top_tb;
     send(p);
     wait_started(p, 100);
     pulse_compute_reset(1);
-    wait_cycles(RELEASE_CYCLES);
+    wait_released();
     write_word(ADDRESS_DEFAULT, 32'd11);
     enable_stream();
     send(plan(152, 20));
@@ -2612,7 +2703,7 @@ module che_top_tb;
     if (reset_edge != asserted || release_edge != reset_edge + edges)
       fail($sformatf("bench: rst_n low from edge %0d to %0d, not %0d edges from %0d", reset_edge, release_edge, edges,
                      asserted));
-    wait_cycles(RELEASE_CYCLES);
+    wait_released();
     write_word(ADDRESS_DEFAULT, 32'd13);
     enable_stream();
     send(plan(port, 12, DATA_FULL));
@@ -2665,13 +2756,12 @@ module che_top_tb;
   endtask
 
   // Compute resets at a sweep of edges E1 = t + d after the last beat t of a completed burst, each followed by a
-  // read of the burst's row. Resets of four edges meet the update before, at and after its write at t + 55.
-  // Resets of one and two edges from t + 15 to t + 19 can leave the statistics out of step, which the next
-  // reset of four edges mends.
+  // read of the burst's row and of the row of a burst after the reset. Resets of four edges meet the update
+  // before, at and after its write at t + 55; resets of one and two edges cover t + 14 to t + 20, where the
+  // tiles still send the burst's statistics.
   task automatic test_update_resets();
     int distance [$];
     int edges [$];
-    bit stale;
     che_plan p;
     int port;
     distance = '{14, 15, 16, 18, 20, 24, 52, 53, 54, 56, 14, 15, 17, 19, 20, 15, 18, 19};
@@ -2687,28 +2777,16 @@ module che_top_tb;
       send(p);
       reset_at_end(p, distance[i] - LATENCY, edges[i], port + 1);
       read_row(port);
-      stale = (edges[i] == 1 && distance[i] >= 15 && distance[i] <= 19) ||
-              (edges[i] == 2 && distance[i] >= 15 && distance[i] <= 18);
-      if (model.statistics_in_step == stale)
-        fail($sformatf("bench: statistics taken as in step %0d, expected %0d, after a reset of %0d edges at t + %0d",
-                       model.statistics_in_step, !stale, edges[i], distance[i]));
-      if (stale) begin
-        read_known_row(port + 1);
-        resume_after_reset(4, port + 1);
-        read_row(port + 1);
-      end
+      read_row(port + 1);
       port += 2;
     end
   endtask
 
-  // The first test of a run with a power-up reset of one or two edges, after which the statistics can be out
-  // of step. Bursts started afresh estimate as usual, a port with history uses an undefined set, and rows
-  // written by updates are undefined until a reset of four edges and a fresh update, or an AHB write.
+  // The first test of a run with a power-up reset of one or two edges, after which the statistics are as
+  // after any other reset: bursts afresh and with history, a row written over the bus, then a reset of four
+  // edges and more bursts
   task automatic test_short_powerup();
     che_plan p;
-    if (model.statistics_in_step == (powerup_edges <= 2))
-      fail($sformatf("bench: statistics taken as in step %0d after a power-up reset of %0d edges",
-                     model.statistics_in_step, powerup_edges));
     write_word(ADDRESS_DEFAULT, 32'd13);
     load_set(13, SET_SMOOTH);
     load_set(14, SET_SHARP);
@@ -2725,15 +2803,14 @@ module che_top_tb;
     read_row(232);
     send(plan(232, 12, DATA_FULL));
     wait_drained();
-    for (int port = 230; port <= 232; port++) read_known_row(port);
+    for (int port = 230; port <= 232; port++) read_row(port);
 
     resume_after_reset(4, 233);
-    if (!model.statistics_in_step) fail("bench: statistics out of step after a reset of four edges");
     send(plan(230, 12));
     send(plan(232, 20));
     wait_drained();
     read_row(230);
-    read_known_row(231);
+    read_row(231);
     read_row(232);
     read_row(233);
   endtask
@@ -2815,11 +2892,18 @@ module che_top_tb;
     read_row(PORT);
   endtask
 
+  // A write met by a compute reset has its whole effect only if it ended OKAY and acted after the reset had
+  // cleared the registers. The register edge of a write on an idle port tells which.
+  function automatic bit write_survives(che_transfer t);
+    return t.complete && t.error === 1'b0 && t.effect >= reset_edge + RESET_ACTS;
+  endfunction
+
   // a threshold write met by a one-cycle compute reset, at a sweep of delays from its address phase,
   // so that the reset acts in the cycle in which the write is decoded
   task automatic test_reset_writes();
     che_transfer t;
     for (int delay = 0; delay < 10; delay++) begin
+      repeat (3) @(negedge hclk);
       t = write_of(ds_address(1), 32'h5a00 + delay);
       t.expect_error = 2;
       ahb_queue.push_back(t);
@@ -2827,7 +2911,10 @@ module che_top_tb;
       wait_cycles(delay);
       pulse_compute_reset(1);
       while (!t.complete) @(negedge hclk);
-      wait_cycles(12);
+      wait_released();
+      if (write_survives(t)) model.ds_threshold[1] = t.data[15:0];
+      info($sformatf("threshold write at register edge E1 %s ended %s", plus(t.effect - reset_edge),
+                     outcome(t.error)));
       check_word(ds_address(1));
     end
   endtask
@@ -2935,6 +3022,542 @@ module che_top_tb;
     access_probe();
   endtask
 
+  // rst_n low at exactly this many edges from clk edge first, driven between edges
+  task automatic reset_at(longint first, int edges);
+    @(negedge clk);
+    while (cycle + 2 < first) @(negedge clk);
+    #(clk_period / 4.0);
+    pulse_compute_reset(edges);
+    if (reset_edge != first || release_edge != first + edges)
+      fail($sformatf("bench: rst_n low from edge %0d to %0d, not %0d edges from %0d", reset_edge, release_edge, edges,
+                     first));
+  endtask
+
+  // transfers back to back from an address phase at hclk edge first
+  task automatic transfers_at(che_transfer list [$], longint first);
+    until_address(first);
+    run_transfers(list);
+    if (list[0].start_hclk != first)
+      fail($sformatf("bench: transfer to %h taken at hclk edge %0d, not %0d", list[0].address, list[0].start_hclk,
+                     first));
+  endtask
+
+  // E1 far enough ahead for an access seven hclk edges before it
+  function automatic longint first_edge(int lead);
+    return cycle + 10 + lead + longint'($ceil(7.0 * hclk_period / clk_period));
+  endfunction
+
+  // release edge of a reset with the bus idle at Ha
+  function automatic longint idle_release(longint first, int edges);
+    longint armed;
+    armed = first + edges + 4;
+    if (clk_after(hclk_after(first + 3, 2) + 1, 3) > armed) armed = clk_after(hclk_after(first + 3, 2) + 1, 3);
+    return hclk_after(armed, 2);
+  endfunction
+
+  function automatic string outcome(logic error);
+    if (error) return "ERROR";
+    return "OKAY";
+  endfunction
+
+  function automatic string plus(longint value);
+    return (value < 0) ? $sformatf("- %0d", -value) : $sformatf("+ %0d", value);
+  endfunction
+
+  function automatic string window_place(longint address_edge);
+    return $sformatf("hclk edge Ha %s (release %s)", plus(address_edge - window_start),
+                     plus(address_edge - window_end));
+  endfunction
+
+  // refused and accepted writes around short resets
+
+  task automatic refused_register(logic [15:0] address, logic [31:0] data, int edges, int offset, int lead,
+                                  inout int okay);
+    che_transfer t;
+    che_transfer list [$];
+    longint first;
+    longint okay_edge;
+    logic [31:0] value;
+    logic [31:0] expected;
+    bit survives;
+    string name;
+    string where;
+    name = (address == ADDRESS_CONTROL) ? "CONTROL" : "WEIGHT";
+    if (!ready_after_release) enable_stream();
+    repeat (3) @(negedge hclk);
+    first = first_edge(lead);
+    t = write_of(address, data);
+    t.expect_error = 2;
+    list.push_back(t);
+    enable_unjudged = 1;
+    fork
+      reset_at(first, edges);
+      transfers_at(list, hclk_after(first, 1) + offset);
+    join
+    wait_released();
+    wait_cycles(8);
+
+    survives = write_survives(t);
+    if (t.error === 1'b0) okay++;
+    where = $sformatf("write of %s = %0d at %s, register edge E1 %s, around a reset of %0d edges ended %s", name,
+                      data, window_place(t.start_hclk), plus(t.effect - reset_edge), edges, outcome(t.error));
+    if (address == ADDRESS_CONTROL) begin
+      expected = {31'h0, survives};
+      okay_edge = longint'($floor(t.end_edge / clk_period + 0.5));
+      if (ready_after_release != survives)
+        fail($sformatf("%s, yet ls_ready %s", where, ready_after_release ? "rose" : "stayed low"));
+      else if (survives && ready_rise > okay_edge + 3)
+        fail($sformatf("%s, and ls_ready rose after edge %0d, %0d edges after the OKAY", where, ready_rise,
+                       ready_rise - okay_edge));
+      model.enable = survives;
+    end else begin
+      expected = survives ? data : 32'd3;
+      model.weight = expected[2:0];
+    end
+    read_word(address, value, 0);
+    if (value !== expected) fail($sformatf("%s, and %s reads %0d after the release", where, name, value));
+    info(where);
+    enable_unjudged = 0;
+  endtask
+
+  // a coefficient word written in two halves back to back around a reset
+  task automatic refused_pair(int edges, int offset, int lead, int v, int set, inout int written);
+    che_transfer list [$];
+    che_transfer low;
+    che_transfer high;
+    logic [63:0] old_value;
+    logic [63:0] new_value;
+    logic [63:0] seen;
+    longint first;
+    string where;
+    old_value = set_word(SET_RANDOM, v, 5, rng);
+    new_value = ~old_value;
+    load_word(v, set, old_value);
+    repeat (3) @(negedge hclk);
+    first = first_edge(lead);
+    low = write_of(coef_address(v, set, 0), new_value[31:0]);
+    low.expect_error = 2;
+    high = write_of(coef_address(v, set, 1), new_value[63:32]);
+    high.expect_error = 2;
+    list.push_back(low);
+    list.push_back(high);
+    fork
+      reset_at(first, edges);
+      transfers_at(list, hclk_after(first, 1) + offset);
+    join
+    wait_released();
+
+    list.delete();
+    for (int h = 0; h < 2; h++) begin
+      list.push_back(read_of(coef_address(v, set, h)));
+      list[h].expect_error = 0;
+    end
+    run_transfers(list);
+    seen = {list[1].rdata, list[0].rdata};
+    where = $sformatf("halves of word %0d of set %0d at %s and Ha %s around a reset of %0d edges ended %s and %s", v,
+                      set, window_place(low.start_hclk), plus(high.start_hclk - window_start), edges,
+                      outcome(low.error), outcome(high.error));
+    if (seen !== old_value && seen !== new_value)
+      fail($sformatf("%s, and the word reads %h, neither %h nor %h", where, seen, old_value, new_value));
+    else if ((seen === new_value) != (high.error === 1'b0))
+      fail($sformatf("%s, and the word was %s", where, (seen === new_value) ? "written" : "not written"));
+    if (high.error === 1'b0 && low.error === 1'b1) fail($sformatf("%s: half 1 taken after half 0 was refused", where));
+    if (high.error === 1'b0 && low.effect < reset_edge + RESET_ACTS && high.start_hclk >= window_start)
+      fail($sformatf("%s: half 1 committed a half 0 staged before the reset", where));
+    if (seen === new_value) written++;
+    info(where);
+    model.settle_coef(v, set, seen);
+  endtask
+
+  // the last word of a coefficient word or a statistics row written alone around a reset, the other words
+  // staged before it
+  task automatic refused_last_word(bit row, int edges, int offset, int lead, int index, inout int written);
+    che_transfer list [$];
+    che_transfer t;
+    logic [127:0] old_value;
+    logic [127:0] new_value;
+    logic [127:0] seen;
+    logic [15:0] address [4];
+    longint first;
+    int words;
+    string where;
+    words = row ? 4 : 2;
+    for (int q = 0; q < words; q++) address[q] = row ? row_address(150 + index, q) : coef_address(4, index, q);
+    if (row) begin
+      old_value = random_row(rng.range(0, 127));
+      new_value = ~old_value;
+      write_row(150 + index, old_value);
+    end else begin
+      old_value = {64'h0, set_word(SET_RANDOM, 4, 5, rng)};
+      new_value = {64'h0, ~old_value[63:0]};
+      load_word(4, index, old_value[63:0]);
+    end
+    for (int q = 0; q < words - 1; q++) write_word(address[q], new_value[32 * q +: 32]);
+    repeat (3) @(negedge hclk);
+    first = first_edge(lead);
+    t = write_of(address[words - 1], new_value[32 * (words - 1) +: 32]);
+    t.expect_error = 2;
+    list.push_back(t);
+    fork
+      reset_at(first, edges);
+      transfers_at(list, hclk_after(first, 1) + offset);
+    join
+    wait_released();
+
+    list.delete();
+    for (int q = 0; q < words; q++) begin
+      list.push_back(read_of(address[q]));
+      list[q].expect_error = 0;
+    end
+    run_transfers(list);
+    seen = '0;
+    foreach (list[q]) seen[32 * q +: 32] = list[q].rdata;
+    where = $sformatf("last word of %s at %s, register edge E1 %s, around a reset of %0d edges ended %s",
+                      row ? $sformatf("row %0d", 150 + index) : $sformatf("coefficient word 4 of set %0d", index),
+                      window_place(t.start_hclk), plus(t.effect - reset_edge), edges, outcome(t.error));
+    if (seen !== old_value && seen !== new_value)
+      fail($sformatf("%s, and it reads %h, neither %h nor %h", where, seen, old_value, new_value));
+    else if ((seen === new_value) != (t.error === 1'b0))
+      fail($sformatf("%s, and it was %s", where, (seen === new_value) ? "written" : "not written"));
+    if (t.error === 1'b0 && t.effect >= reset_edge + RESET_ACTS)
+      fail($sformatf("%s: it committed words staged before the reset", where));
+    if (seen === new_value) written++;
+    info(where);
+    if (row) model.settle_row(150 + index, seen);
+    else model.settle_coef(4, index, seen[63:0]);
+  endtask
+
+  // Writes of CONTROL = 1 and WEIGHT = 5 stepped over the hclk edges around synchronous resets of one and two
+  // edges, then coefficient words and statistics rows written around resets of one, two and seven edges. A
+  // write that ends with ERROR has no effect, and one that ends OKAY has all of it.
+  task automatic test_refused_writes();
+    int lengths [$];
+    int okay;
+    int written;
+    int count;
+    lengths = '{1, 2};
+    okay = 0;
+    count = 0;
+    foreach (lengths[i])
+      for (int lead = 0; lead < 2; lead++)
+        for (int offset = -6; offset <= 10; offset++) begin
+          refused_register(ADDRESS_CONTROL, 32'h1, lengths[i], offset, lead, okay);
+          refused_register(ADDRESS_WEIGHT, 32'd5, lengths[i], offset, lead, okay);
+          count += 2;
+        end
+    info($sformatf("%0d register writes around short resets, %0d of them OKAY", count, okay));
+
+    lengths = '{1, 2, 7};
+    written = 0;
+    count = 0;
+    foreach (lengths[i])
+      for (int lead = 0; lead < 2; lead++)
+        for (int offset = -3; offset <= 10; offset++) begin
+          refused_pair(lengths[i], offset, lead, 2 + count / 64, 64 + count % 64, written);
+          count++;
+        end
+    info($sformatf("%0d coefficient words written in halves around resets, %0d of them written", count, written));
+
+    for (int row = 0; row < 2; row++) begin
+      written = 0;
+      count = 0;
+      foreach (lengths[i])
+        for (int lead = 0; lead < 2; lead++)
+          for (int offset = -6; offset <= 4; offset++) begin
+            refused_last_word(row, lengths[i], offset, lead, count, written);
+            count++;
+          end
+      if (row) info($sformatf("%0d statistics row last words written alone around resets, %0d of them written",
+                              count, written));
+      else info($sformatf("%0d coefficient last words written alone around resets, %0d of them written", count,
+                          written));
+    end
+  endtask
+
+  // reads at the release
+
+  task automatic release_reads_case(int edges, int back, int lead, int set, inout int okay, inout int probed);
+    che_transfer list [$];
+    che_transfer t;
+    logic [63:0] word [2];
+    longint first;
+    bit early;
+    do begin
+      word[0] = {rng.word(), rng.word()};
+      word[1] = {rng.word(), rng.word()};
+    end while (word[0][31:0] == word[0][63:32] || word[1][31:0] == word[1][63:32] || word[0][31:0] == word[1][31:0] ||
+               word[0][63:32] == word[1][63:32] || word[0][31:0] == word[1][63:32] || word[0][63:32] == word[1][31:0]);
+    for (int v = 0; v < 2; v++) load_word(v, set, word[v]);
+    repeat (3) @(negedge hclk);
+    first = first_edge(lead);
+    for (int k = 0; k < 4; k++) begin
+      t = read_of(coef_address(k / 2, set, k % 2));
+      t.expect_error = 2;
+      list.push_back(t);
+    end
+    fork
+      reset_at(first, edges);
+      transfers_at(list, idle_release(first, edges) - back);
+    join
+    wait_released();
+    early = 0;
+    foreach (list[k]) begin
+      if (list[k].error === 1'b0) okay++;
+      if (list[k].error === 1'b0 && list[k].start_hclk < window_start) early = 1;
+    end
+    info($sformatf("reads from %s after a reset of %0d edges: %s", window_place(list[0].start_hclk), edges,
+                   $sformatf("%s %s %s %s", outcome(list[0].error), outcome(list[1].error),
+                             outcome(list[2].error), outcome(list[3].error))));
+
+    // A refused read leaves the read latch as it was, so a half 1 read after its word is written again
+    // returns the new half. A read taken before Ha may have been served after the release, so a case with
+    // one that ended OKAY is not probed.
+    if (early) return;
+    probed++;
+    for (int v = 0; v < 2; v++) load_word(v, set, ~word[v]);
+    for (int v = 0; v < 2; v++) check_word(coef_address(v, set, 1));
+  endtask
+
+  // Coefficient reads four back to back from a few hclk edges before the port sees the release of a
+  // synchronous reset of one or two edges. Each read that ends OKAY returns its own word.
+  task automatic test_release_reads();
+    int lengths [$];
+    int set;
+    int okay;
+    int probed;
+    lengths = '{1, 2};
+    set = 100;
+    okay = 0;
+    probed = 0;
+    foreach (lengths[i])
+      for (int lead = 0; lead < 2; lead++)
+        for (int back = 1; back <= 7; back++) begin
+          release_reads_case(lengths[i], back, lead, set, okay, probed);
+          set = (set == 127) ? 100 : set + 1;
+        end
+    info($sformatf("%0d reads around the release ended OKAY, read latch probed after %0d resets", okay, probed));
+  endtask
+
+  // ID reads back to back from hclk edge start, or behind the transfer on the bus, until two have ended OKAY
+  // after Ha
+  task automatic read_train(longint start, longint ha, ref che_transfer train [$]);
+    che_transfer t;
+    int served;
+    bit open;
+    if (start >= 0) until_address(start);
+    served = 0;
+    do begin
+      if (ahb_queue.size() == 0 && served < 2 && train.size() < 80) begin
+        t = read_of(ADDRESS_ID);
+        t.expect_error = 2;
+        ahb_queue.push_back(t);
+        train.push_back(t);
+      end
+      @(posedge hclk);
+      #(hclk_period / 4.0);
+      served = 0;
+      open = 0;
+      foreach (train[i]) begin
+        if (train[i].complete && train[i].error === 1'b0 && train[i].start_hclk >= ha) served++;
+        if (!train[i].complete && !train[i].aborted) open = 1;
+      end
+    end while (open || (served < 2 && train.size() < 80));
+    if (served < 2) fail("bench: no read served after the reset");
+  endtask
+
+  // clk edges k, as offsets from r, whose second hclk edge after them is the given one
+  function automatic string armed_range(longint release_hclk);
+    longint low;
+    longint high;
+    low = NEVER;
+    high = -1;
+    for (longint k = release_edge; k < release_edge + 60; k++)
+      if (hclk_after(k, 2) == release_hclk) begin
+        if (k < low) low = k;
+        if (k > high) high = k;
+      end
+    return $sformatf("r + %0d to r + %0d", low - release_edge, high - release_edge);
+  endfunction
+
+  // time from clk edge k to the next hclk edge
+  function automatic realtime hclk_lag(longint k);
+    return hclk_time(hclk_after(k, 1)) - clk_time(k);
+  endfunction
+
+  // Modes: 0, bus idle as rst_n falls and the reads from Ha + step; 1, a read in flight as rst_n falls,
+  // half a clk period before E1, and the reads behind it; 2, a read at Ha - 1 - step, in its data phase
+  // at Ha, then the reads from the edge before the release edge, or from the release edge itself
+
+  task automatic release_edge_case(int edges, int mode, int lead, int step, int probe, inout realtime lag,
+                                   inout bit ahead, inout bit hit);
+    che_transfer train [$];
+    che_transfer t;
+    longint first;
+    longint ha;
+    longint start;
+    string flight_text;
+    string seen;
+    repeat (3) @(negedge hclk);
+    first = first_edge(lead);
+
+    // one phase of hclk against E1 for every case of a group
+    if (lag < 0.0) lag = hclk_lag(first);
+    while (hclk_lag(first) > lag + 0.001 || hclk_lag(first) < lag - 0.001) first++;
+    ha = hclk_after(first + 3, 2);
+    if (mode == 0) start = ha + step;
+    else if (mode == 1) start = longint'($floor((clk_time(first) - 0.5 * clk_period - hclk_phase) / hclk_period + 0.5))
+                                - step;
+    else start = ha - 1 - step;
+    fork
+      reset_at(first, edges);
+      if (mode < 2) begin
+        read_train(start, ha, train);
+      end else begin
+        t = read_of(ADDRESS_ID);
+        t.expect_error = 2;
+        train.push_back(t);
+        until_address(start);
+        ahb_queue.push_back(t);
+        while (reset_edge != first || window_end < 0 || !t.complete && hcycle + 2 < window_end + probe) begin
+          @(posedge hclk);
+          #(hclk_period / 4.0);
+        end
+
+        // the edge is out of reach while the first read still holds the bus
+        read_train(t.complete ? window_end - 1 + probe : -1, ha, train);
+      end
+    join
+    wait_port_release();
+    if (window_start != ha) fail($sformatf("bench: Ha at hclk edge %0d, not %0d", window_start, ha));
+
+    seen = "";
+    foreach (train[i]) begin
+      if (train[i].start_hclk < ha) continue;
+      seen = {seen, $sformatf(" %s:%s", plus(train[i].start_hclk - window_end), train[i].error ? "E" : "O")};
+      if (train[i].start_hclk == window_end - 1 && train[i].error === 1'b1) ahead = 1;
+      if (train[i].start_hclk == window_end && train[i].error === 1'b0) begin
+        hit = 1;
+        info($sformatf("read at the release edge ended %0d hclk edges after its address phase",
+                       train[i].end_hclk - train[i].start_hclk));
+      end
+      if (train[i].error === 1'b1 && train[i].start_hclk >= window_end)
+        fail($sformatf("read of ID at %s after a reset of %0d edges ended with ERROR",
+                       window_place(train[i].start_hclk), edges));
+    end
+    flight_text = "none in flight at Ha";
+    if (window_flight != null) begin
+      t = window_flight;
+      flight_text = $sformatf("read from Ha %s in flight at Ha, response at Ha %s and 3 clk on %0d",
+                              plus(t.start_hclk - ha), plus(t.response_hclk - ha), clk_after(t.response_hclk, 3));
+    end
+    info($sformatf("reset of %0d edges from %0d, %s: r + 4 = %0d, Ha + 1 + 3 clk = %0d, R = %0d; %s", edges,
+                   reset_edge, flight_text, release_edge + 4, clk_after(ha + 1, 3), window_armed,
+                   $sformatf("release at Ha + %0d, second hclk edge after clk edges %s; reads from the release edge%s",
+                             window_end - ha, armed_range(window_end), seen)));
+  endtask
+
+  // ID reads back to back through the release of resets of 1, 2, 3, 4 and 12 edges, with the bus idle, a read
+  // in flight when rst_n falls, or a read in its data phase at Ha. Reads from Ha up to the release edge end
+  // with ERROR, and from it on OKAY. An ERROR takes three hclk edges, so three starting edges, or a read put
+  // on each edge, probe the release edge and the one before it.
+  task automatic test_release_edge();
+    int lengths [$];
+    int pinned;
+    int groups;
+    realtime lag;
+    bit ahead;
+    bit hit;
+    lengths = '{1, 2, 3, 4, 12};
+    pinned = 0;
+    groups = 0;
+    foreach (lengths[i])
+      for (int lead = 0; lead < 2; lead++) begin
+        for (int mode = 0; mode < 2; mode++) begin
+          ahead = 0;
+          hit = 0;
+          lag = -1.0;
+          for (int step = 0; step < 3; step++) release_edge_case(lengths[i], mode, lead, step, 0, lag, ahead, hit);
+          if (mode == 0 && !(ahead && hit)) fail("bench: the reads missed the release edge or the edge before it");
+          groups++;
+          if (ahead && hit) pinned++;
+        end
+        for (int step = 0; step < 3; step++) begin
+          ahead = 0;
+          hit = 0;
+          lag = -1.0;
+          for (int probe = 0; probe < 2; probe++) release_edge_case(lengths[i], 2, lead, step, probe, lag, ahead, hit);
+          groups++;
+          if (ahead && hit) pinned++;
+        end
+      end
+    info($sformatf("release edge and the edge before it probed in %0d of %0d groups", pinned, groups));
+  endtask
+
+  // statistics after short resets
+
+  task automatic load_statistics_registers();
+    write_word(ADDRESS_WEIGHT, 32'd2);
+    write_word(ADDRESS_DEFAULT, 32'd5);
+    for (int j = 0; j < 7; j++) write_word(snr_address(j), 32'(256 << j));
+  endtask
+
+  function automatic che_plan statistics_plan(int port);
+    che_plan p;
+    p = plan(port, 12);
+    p.amplitude = rng.range(1000, 20000);
+    p.noise = rng.range(50, 4000);
+    return p;
+  endfunction
+
+  // bursts of 48 beats back to back, so that no header meets an update's row read or write
+  task automatic statistics_round(int ports [$], string reset_text);
+    che_plan round [$];
+    che_plan p;
+    foreach (ports[k]) begin
+      p = statistics_plan(ports[k]);
+      credit_edge[ports[k]] = -1;
+      round.push_back(p);
+      send(p);
+    end
+    wait_drained();
+    foreach (round[k])
+      if (credit_edge[round[k].port] != round[k].last_cycle + UPDATE_WRITE)
+        fail($sformatf("credit of port %0d at edge %0d, expected W = t' + %0d = %0d, %s", round[k].port,
+                       credit_edge[round[k].port], UPDATE_WRITE, round[k].last_cycle + UPDATE_WRITE, reset_text));
+    foreach (ports[k]) read_row(ports[k]);
+  endtask
+
+  // Resets of one edge with E1 at t + 15 to t + 19, and of two edges at t + 15 to t + 18, after the last beat
+  // t of a completed burst of port p. Two rounds of bursts on p and two other ports follow, each checked for
+  // its row and for its credit at W = t' + 55.
+  task automatic test_short_reset_stats();
+    int edges [$];
+    int distance [$];
+    int ports [$];
+    int port;
+    che_plan p;
+    edges = '{1, 1, 1, 1, 1, 2, 2, 2, 2};
+    distance = '{15, 16, 17, 18, 19, 15, 16, 17, 18};
+    for (int set = 0; set < 8; set++) load_set(set, (set % 2) ? SET_SHARP : SET_SMOOTH);
+    load_statistics_registers();
+    enable_stream();
+    port = 40;
+    foreach (distance[i]) begin
+      p = statistics_plan(port);
+      send(p);
+      wait_finished(p);
+      reset_at(p.last_cycle + distance[i], edges[i]);
+      wait_released();
+      load_statistics_registers();
+      enable_stream();
+      ports = '{port, port + 1, port + 2};
+      for (int round = 0; round < 2; round++)
+        statistics_round(ports, $sformatf("round %0d after a reset of %0d edges with E1 at t + %0d", round + 1,
+                                          edges[i], distance[i]));
+      port += 3;
+    end
+  endtask
+
   // tests joined by + run in turn, with a compute reset between them
   task automatic run_test();
     string names [$];
@@ -2979,6 +3602,10 @@ module che_top_tb;
         "reset_writes": test_reset_writes();
         "near_ties": test_near_ties();
         "cancel_ties": test_cancel_ties();
+        "refused_writes": test_refused_writes();
+        "release_reads": test_release_reads();
+        "release_edge": test_release_edge();
+        "short_reset_stats": test_short_reset_stats();
         default: fail($sformatf("no test named %s", names[i]));
       endcase
     end
@@ -3037,6 +3664,12 @@ module che_top_tb;
     first_error_cycle = 0;
     other_wait_left = 0;
     transfers_done = 0;
+    window_start = NEVER;
+    window_end = -1;
+    window_armed = -1;
+    window_flight = null;
+    enable_unjudged = 0;
+    foreach (credit_edge[p]) credit_edge[p] = -1;
     foreach (port_locked[p]) port_locked[p] = 0;
     limit_ns = 400000.0;
     void'($value$plusargs("limit_ns=%f", limit_ns));
