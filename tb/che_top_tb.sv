module che_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import che_model_pkg::*;
  import che_bench_pkg::*;

  logic clk;
  logic rst_n;
  logic hclk;
  logic hresetn;
  logic ls_valid;
  logic ls_sop;
  logic [7:0] ls_port;
  logic [9:0] ls_nsc;
  logic ls_init;
  logic [511:0] ls_data;
  logic ls_ready;
  logic ls_credit_valid;
  logic [7:0] ls_credit_port;
  logic est_valid;
  logic est_sop;
  logic [7:0] est_port;
  logic [9:0] est_nsc;
  logic [511:0] est_data;
  logic hsel;
  logic [15:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [2:0] hburst;
  logic [3:0] hprot;
  logic [31:0] hwdata;
  logic hready;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic scan_en;
  logic [71:0] scan_in;
  logic [71:0] scan_out;

  // another subordinate's data phase holds hready low
  logic other_wait;
  assign hready = hreadyout & !other_wait;

  che_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .ls_valid        (ls_valid),
    .ls_sop          (ls_sop),
    .ls_port         (ls_port),
    .ls_nsc          (ls_nsc),
    .ls_init         (ls_init),
    .ls_data         (ls_data),
    .ls_ready        (ls_ready),
    .ls_credit_valid (ls_credit_valid),
    .ls_credit_port  (ls_credit_port),
    .est_valid       (est_valid),
    .est_sop         (est_sop),
    .est_port        (est_port),
    .est_nsc         (est_nsc),
    .est_data        (est_data),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hburst          (hburst),
    .hprot           (hprot),
    .hwdata          (hwdata),
    .hready          (hready),
    .hrdata          (hrdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_WEIGHT = 16'h0004;
  localparam logic [15:0] ADDRESS_DEFAULT = 16'h0008;
  localparam logic [15:0] ADDRESS_STATUS = 16'h000c;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0010;

  // run settings
  string test;
  longint unsigned seed;
  real clk_period;
  real hclk_period;
  real hclk_phase;
  real limit_ns;

  // cycles after rst_n is released before the registers are written
  localparam int RELEASE_CYCLES = 8;

  // shortest rst_n pulse after which est_data reads 0
  localparam int CLEAR_RESET_CYCLES = 13;

  che_model model;
  che_random rng;
  che_random stream_rng;
  che_random ahb_rng;

  longint cycle;
  longint hcycle;
  int failures;
  int model_errors_seen;

  // edges at which hresetn was low, so that no output is judged before the reset has acted
  longint hreset_edges;

  // last rising edge of hclk, and the end of the last transfer that ended with OKAY since either reset,
  // which is the next rising edge after the one at which hreadyout rose
  realtime hclk_rise;
  realtime last_end;
  int resets_seen;

  always @(posedge clk) cycle++;

  always @(posedge hclk) begin
    hcycle++;
    hclk_rise = $realtime;
    if (hresetn === 1'b1) hreset_edges = 0;
    else hreset_edges++;
  end

  function automatic void fail(string message);
    failures++;
    if (failures <= 40) $display("[%0t] FAIL cycle %0d: %s", $realtime, cycle, message);
    if (failures == 40) $display("further failures are counted only");
  endfunction

  function automatic void info(string message);
    $display("[%0t] %s", $realtime, message);
  endfunction

  // stream driver

  che_plan plans [$];
  che_plan current;
  che_plan history_plans [$];
  int idle_left;
  int sent;
  bit port_locked [256];
  bit junk_idle;
  bit junk_offer;
  bit offer_bursts;
  int offer_left;
  bit stream_blocked;
  longint beats_sent;
  longint activity;
  longint sop_cycles [$];

  // reset tracking, in clk edges
  longint reset_edge;
  longint release_edge;
  longint ready_rise;
  bit ready_after_release;

  // the write that sets CONTROL.enable: clk edge of its address phase and of its OKAY
  longint enable_taken;
  longint enable_okay;
  bit enable_okay_pending;

  // output monitor
  bit est_port_known;
  logic [7:0] est_port_last;
  bit est_nsc_known;
  logic [9:0] est_nsc_last;
  bit est_data_known;
  logic [511:0] est_data_last;
  bit est_data_cleared;
  bit credit_port_known;
  logic [7:0] credit_port_last;
  longint est_beats;
  longint credits_seen;
  longint latency_min;
  longint latency_max;
  longint credit_delay_max;
  bit trace_on;
  longint est_trace [$];
  longint beats_in_doubt;
  longint beats_in_doubt_new;

  // receiver, which places beats by est_sop and est_nsc alone
  bit receiver_open;
  che_burst receiver_burst;
  int receiver_nsc;
  int receiver_count;
  longint receiver_whole;
  longint receiver_cut;

  function automatic void drive_idle_stream();
    ls_valid = 1'b0;
    if (junk_idle) begin
      ls_sop = stream_rng.chance(30);
      ls_port = stream_rng.word();
      ls_nsc = stream_rng.word();
      ls_init = stream_rng.chance(50);
      ls_data = stream_rng.beat();
    end else begin
      ls_sop = 1'b0;
      ls_init = 1'b0;
    end
  endfunction

  function automatic bit may_start(che_plan plan);
    if (plan.at >= 0 && cycle + 1 < plan.at) return 0;
    if (plan.force_send) return 1;
    return !model.outstanding[plan.port] && !port_locked[plan.port];
  endfunction

  function automatic void drive_stream();
    bit ready;
    bit sop;
    logic [511:0] beat;
    ready = (ls_ready === 1'b1);

    // the upstream sends only while ls_ready is high and drops its burst when it falls
    if (!ready) begin
      if (current != null) begin
        current.finished = 1;
        current = null;
      end
      drive_idle_stream();
      if (offer_bursts) begin
        // whole bursts of random ports, which must all be ignored
        ls_valid = 1'b1;
        ls_sop = (offer_left == 0);
        if (offer_left == 0) begin
          ls_nsc = stream_rng.range(12, 40);
          ls_port = stream_rng.range(0, 255);
          ls_init = stream_rng.chance(20);
          offer_left = 4 * int'(ls_nsc);
        end
        ls_data = stream_rng.beat();
        offer_left--;
      end else if (junk_offer) begin
        ls_valid = 1'b1;
        ls_sop = stream_rng.chance(50);
        ls_port = stream_rng.word();
        ls_nsc = stream_rng.range(12, 100);
        ls_data = stream_rng.beat();
      end
      return;
    end
    // beats between a reset's assertion and its effect are abandoned with it
    if (stream_blocked && ready_after_release) begin
      stream_blocked = 0;
      idle_left = 0;
    end
    offer_left = 0;

    // null tests stay out of conditions with integer tests, which Verilator 5.046 folds wrongly
    if (current == null) begin
      if (idle_left == 0 && plans.size() > 0 && !stream_blocked && may_start(plans[0])) begin
        current = plans.pop_front();
        if (!current.prepared) make_data(current, stream_rng);
        current.started = 1;
        current.first_cycle = cycle + 1;
        sent = 0;
        history_plans.push_back(current);
          end
    end

    if (current != null) begin
      sop = (sent == 0) && !current.headless;
      beat = current.data[sent];
      ls_valid = 1'b1;
      ls_sop = sop;
      ls_data = beat;
      if (sop || !junk_idle) begin
        ls_port = current.port[7:0];
        ls_nsc = current.nsc[9:0];
        ls_init = current.init;
      end else begin
        ls_port = stream_rng.word();
        ls_nsc = stream_rng.word();
        ls_init = stream_rng.chance(50);
      end
      if (!stream_blocked) begin
        model.stream_beat(cycle + 1, 1'b1, sop, current.port, current.nsc, current.init, beat);
        if (sop && model.in_burst && model.active.first_edge == cycle + 1) sop_cycles.push_back(cycle + 1);
      end
      beats_sent++;
      sent++;
      if (sent == current.length()) begin
        current.last_cycle = cycle + 1;
        current.finished = 1;
        idle_left = current.gap;
        current = null;
      end
    end else begin
      if (idle_left > 0) idle_left--;
      drive_idle_stream();
      if (!stream_blocked) model.stream_beat(cycle + 1, 1'b0, ls_sop, ls_port, ls_nsc, ls_init, ls_data);
    end
  endfunction

  // output checks

  function automatic string lane_difference(logic [511:0] got, logic [511:0] expected);
    for (int lane = 0; lane < LANES; lane++)
      if (got[32 * lane +: 32] !== expected[32 * lane +: 32])
        return $sformatf("lane %0d got %h expected %h", lane, got[32 * lane +: 32], expected[32 * lane +: 32]);
    return "no lane differs";
  endfunction

  function automatic void settle_item(che_est_item item, logic [511:0] seen, bit compare);
    logic [511:0] value [$];
    int version [$];
    int agree [$];
    bit defined;
    che_burst b;
    int k;
    b = item.burst;
    model.expect_estimate(item, value, version, defined);
    if (!defined) begin
      model.estimate_checked(item, seen, agree, cycle);
      return;
    end
    if (compare) begin
      foreach (value[c]) if (seen === value[c]) agree.push_back(version[c]);
      if (value.size() > 1) begin
        beats_in_doubt++;
        if (agree.size() == 1 && agree[0] == version[version.size() - 1]) beats_in_doubt_new++;
      end
      if (agree.size() == 0) begin
        k = item.beat % b.nsc;
        fail($sformatf("est_data of port %0d beat %0d (sweep %0d, k %0d, nsc %0d, set %0d): %s", b.port, item.beat,
                       item.beat / b.nsc, k, b.nsc, b.set, lane_difference(seen, value[0])));
      end
    end
    model.estimate_checked(item, (agree.size() > 0) ? seen : value[0], agree, cycle);
  endfunction

  // a burst whose beats number fewer than 4 * est_nsc before the next est_sop or a reset was cut
  function automatic void receiver_close(string reason);
    bit whole;
    bit expected;
    if (!receiver_open) return;
    receiver_open = 0;
    whole = (receiver_count == 4 * receiver_nsc);
    if (receiver_count > 4 * receiver_nsc)
      fail($sformatf("%0d estimate beats of port %0d before %s, more than 4 * est_nsc (%0d)", receiver_count,
                     receiver_burst.port, reason, receiver_nsc));
    if (whole) receiver_whole++;
    else receiver_cut++;
    receiver_burst.received = whole ? 1 : 2;
    expected = receiver_burst.complete && !receiver_burst.abandoned;
    if (!receiver_burst.in_doubt && whole != expected)
      fail($sformatf("receiver took the burst of port %0d (nsc %0d) as %s from %0d beats before %s, est_nsc %0d",
                     receiver_burst.port, receiver_burst.nsc, whole ? "whole" : "cut", receiver_count, reason,
                     receiver_nsc));
  endfunction

  function automatic void receive(che_est_item item);
    if (est_sop === 1'b1) begin
      receiver_close("the next est_sop");
      receiver_open = 1;
      receiver_burst = item.burst;
      receiver_nsc = int'(est_nsc);
      receiver_count = 0;
    end else if (!receiver_open) begin
      fail($sformatf("estimate beat of port %0d with no est_sop before it", item.burst.port));
      return;
    end else if (item.burst != receiver_burst) begin
      fail($sformatf("estimate beat of port %0d inside the burst of port %0d", item.burst.port, receiver_burst.port));
    end
    receiver_count++;
  endfunction

  function automatic void check_estimates(bit lenient, bit held);
    che_est_item item;
    longint e;
    e = cycle;
    while (model.est_queue.size() > 0 && model.est_queue[0].due < e) begin
      item = model.est_queue.pop_front();
      if (!item.optional) fail($sformatf("estimate of port %0d beat %0d missing", item.burst.port, item.beat));
      settle_item(item, '0, 0);
    end
    if (est_valid === 1'b1) begin
      if (trace_on) est_trace.push_back(e);
      est_beats++;
      if (est_sop === 1'b1 && sop_cycles.size() > 0 && !lenient) begin
        if (e - sop_cycles[0] < latency_min) latency_min = e - sop_cycles[0];
        if (e - sop_cycles[0] > latency_max) latency_max = e - sop_cycles[0];
        void'(sop_cycles.pop_front());
      end
      if (held) fail("est_valid high while the compute domain is in reset");
      if (model.est_queue.size() > 0 && model.est_queue[0].due == e) begin
        item = model.est_queue.pop_front();
        if (est_sop !== (item.beat == 0))
          fail($sformatf("est_sop %b on port %0d beat %0d", est_sop, item.burst.port, item.beat));
        if (est_port !== item.burst.port[7:0])
          fail($sformatf("est_port %h, expected %h (beat %0d)", est_port, item.burst.port, item.beat));
        if (est_nsc !== item.burst.nsc[9:0])
          fail($sformatf("est_nsc %0d, expected %0d (port %0d beat %0d)", est_nsc, item.burst.nsc, item.burst.port,
                         item.beat));
        receive(item);
        settle_item(item, est_data, 1);
      end else begin
        fail($sformatf("estimate of port %h that no accepted beat explains", est_port));
      end
      est_port_known = 1;
      est_port_last = est_port;
      est_nsc_known = 1;
      est_nsc_last = est_nsc;
      est_data_known = 1;
      est_data_last = est_data;
      est_data_cleared = 0;
    end else if (est_valid !== 1'b0) begin
      // before the first reset has acted outputs may still be unknown
      if (!lenient) fail("est_valid unknown");
    end else begin
      if (model.est_queue.size() > 0 && model.est_queue[0].due == e) begin
        item = model.est_queue.pop_front();
        if (!item.optional) fail($sformatf("estimate of port %0d beat %0d missing", item.burst.port, item.beat));
        settle_item(item, '0, 0);
      end
      if (!lenient) begin
        if (est_sop !== 1'b0) fail("est_sop high without est_valid");
        if (est_port_known && est_port !== est_port_last) fail("est_port changed without est_valid");
        if (est_nsc_known && est_nsc !== est_nsc_last) fail("est_nsc changed without est_valid");
        if (est_data_known && est_data !== est_data_last)
          fail(est_data_cleared ? $sformatf("est_data not 0 after a compute reset of %0d cycles: %s",
                                            release_edge - reset_edge, lane_difference(est_data, '0))
                                : "est_data changed without est_valid");
      end
    end
  endfunction

  function automatic void check_credits(bit lenient, bit held);
    longint e;
    longint delay;
    che_credit_item keep [$];
    e = cycle;
    if (ls_credit_valid === 1'b1) begin
      if (held) fail("ls_credit_valid high while the compute domain is in reset");
      if (!model.credit_seen(int'(ls_credit_port), e, delay)) begin
        fail($sformatf("credit of port %0d that no completed burst explains", ls_credit_port));
      end else begin
        credits_seen++;
        if (delay > credit_delay_max) credit_delay_max = delay;
      end
      credit_port_known = 1;
      credit_port_last = ls_credit_port;
    end else if (ls_credit_valid !== 1'b0) begin
      if (!lenient) fail("ls_credit_valid unknown");
    end else if (!lenient && credit_port_known && ls_credit_port !== credit_port_last) begin
      fail("ls_credit_port changed without ls_credit_valid");
    end
    foreach (model.credit_queue[i]) begin
      if (e > model.credit_queue[i].deadline) begin
        if (!model.credit_queue[i].optional)
          fail($sformatf("credit of port %0d not back within %0d cycles of its last estimate",
                         model.credit_queue[i].port, CREDIT_LIMIT));
      end else begin
        keep.push_back(model.credit_queue[i]);
      end
    end
    model.credit_queue = keep;
  endfunction

  function automatic void check_outputs();
    longint e;
    bit lenient;
    bit held;
    e = cycle;
    lenient = (e >= reset_edge && e <= reset_edge + 1);
    held = (e >= reset_edge + 2) && !ready_after_release;

    if (scan_out !== '0) fail("scan_out not zero in functional mode");

    if (held) begin
      if (e == reset_edge + 2) begin
        receiver_close("the compute reset");
        est_port_known = 1;
        est_port_last = 8'h00;
        est_nsc_known = 1;
        est_nsc_last = 10'h000;
        est_data_known = 0;
        est_data_cleared = 0;
        credit_port_known = !$isunknown(ls_credit_port);
        credit_port_last = ls_credit_port;
      end
      if (release_edge - reset_edge >= CLEAR_RESET_CYCLES && e == release_edge + 2) begin
        est_data_known = 1;
        est_data_last = '0;
        est_data_cleared = 1;
      end
      if (release_edge < 0 || e < release_edge) begin
        if (ls_ready !== 1'b0) fail("ls_ready not low while rst_n is asserted");
      end else if (ls_ready === 1'b1) begin
        if (enable_taken < 0) fail("ls_ready high while CONTROL.enable is 0");
        ready_after_release = 1;
        ready_rise = e;
      end else if (ls_ready !== 1'b0) begin
        fail("ls_ready unknown after reset");
      end else if (enable_okay >= 0 && e >= enable_okay + 3) begin
        fail($sformatf("ls_ready still low 3 cycles after the OKAY of the write that set CONTROL.enable (edge %0d)",
                       enable_okay));
        enable_okay = -1;
      end
    end else if (!lenient && ls_ready !== 1'b1) begin
      fail("ls_ready fell outside a compute reset");
    end

    check_estimates(lenient, held && !ready_after_release);
    check_credits(lenient, held && !ready_after_release);

    if (current != null) activity++;
    else if (model.est_queue.size() > 0 || model.credit_queue.size() > 0 || model.in_burst) activity++;
    if (model.errors != model_errors_seen) begin
      model_errors_seen = model.errors;
      fail($sformatf("model: %s", model.last_error));
    end
  endfunction

  // rst_n changes here, after the checks of the cycle and before the next beat
  int reset_request;
  int pulse_cycles;
  bit powered;

  always @(negedge clk) begin
    if (model != null) begin
      // outputs before the power-up reset has acted are not judged
      if (cycle >= reset_edge + 2) powered = 1;
      if (powered) check_outputs();
      if (reset_request == 1) begin
        rst_n = 1'b0;
        reset_edge = cycle + 1;
        release_edge = -1;
        ready_after_release = 0;
        enable_taken = -1;
        enable_okay = -1;
        enable_okay_pending = 0;
        stream_blocked = 1;
        sop_cycles.delete();
        model.compute_reset(reset_edge);
        resets_seen++;
        info($sformatf("rst_n asserted for edge %0d", reset_edge));
      end else if (reset_request == 2 || (pulse_cycles > 0 && cycle + 1 == reset_edge + pulse_cycles)) begin
        pulse_cycles = 0;
        rst_n = 1'b1;
        release_edge = cycle + 1;
        info($sformatf("rst_n released for edge %0d", release_edge));
      end
      reset_request = 0;
      drive_stream();
    end
  end

  task automatic assert_compute_reset();
    reset_request = 1;
    while (reset_request != 0) @(posedge clk);
  endtask

  task automatic release_compute_reset();
    reset_request = 2;
    while (reset_request != 0) @(posedge clk);
  endtask

  // rst_n low at exactly this many rising edges of clk
  task automatic pulse_compute_reset(int cycles);
    pulse_cycles = cycles;
    assert_compute_reset();
    while (pulse_cycles > 0) @(posedge clk);
  endtask

  task automatic wait_ready();
    int guard;
    guard = 0;
    while (!ready_after_release) begin
      @(negedge clk);
      guard++;
      if (guard > 200) begin
        fail("ls_ready never rose after reset");
        return;
      end
    end
  endtask

  // ahb master

  che_transfer ahb_queue [$];
  che_transfer address_phase;
  che_transfer data_phase;
  bit address_taken;
  bit first_error_cycle;
  int hreset_request;
  int reset_probe;
  longint hreset_release;
  bit junk_ahb;
  int other_wait_left;
  longint transfers_done;

  function automatic void drive_ahb_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    hburst = 3'b000;
    if (junk_ahb) begin
      case (ahb_rng.range(0, 3))
        0: begin
          hsel = 1'b1;
          htrans = 2'b00;
        end
        1: begin
          hsel = 1'b1;
          htrans = 2'b01;
          hburst = 3'b001;
        end
        2: begin
          hsel = 1'b0;
          htrans = 2'b10;
        end
        default: ;
      endcase
      haddr = ahb_rng.word();
      hwrite = ahb_rng.chance(50);
      hsize = ahb_rng.word();
      hprot = ahb_rng.word();
    end
  endfunction

  function automatic void drive_address(che_transfer t);
    hsel = 1'b1;
    haddr = t.address;
    htrans = t.trans;
    hwrite = t.write;
    hsize = t.size;
    hburst = junk_ahb ? ahb_rng.word() : 3'b000;
    hprot = junk_ahb ? ahb_rng.word() : 4'b0011;
  endfunction

  // A register write on an idle port acts at the fourth clk edge after the hclk edge that follows its
  // address phase. Called on the falling hclk edge before the address phase, with clk edge k at
  // (k - 0.5) clk periods.
  function automatic longint register_edge();
    realtime data_edge;
    data_edge = $realtime + 1.5 * hclk_period;
    return longint'($floor(data_edge / clk_period + 0.5)) + 4;
  endfunction

  function automatic void begin_transfer(che_transfer t);
    t.taken = 1;
    t.start = cycle;
    t.start_hclk = hcycle + 1;
    t.address_edge = hclk_rise + hclk_period;
    t.reset_mark = resets_seen;
    t.busy_mark = activity;
    if (t.write) t.effect = register_edge();
    if (t.write && t.expect_error < 0)
      t.model_response = (model.ahb_write_start(t.address, t.size, t.data, t.start) == AHB_ERROR) ? 1 : 0;
    if (sets_enable(t) && enable_taken < 0) enable_taken = cycle;
  endfunction

  function automatic bit sets_enable(che_transfer t);
    if (!t.write || t.address != ADDRESS_CONTROL || !t.data[0]) return 0;
    return (t.expect_error < 0) ? t.model_response == 0 : t.expect_error == 0;
  endfunction

  function automatic void end_transfer(che_transfer t, logic response, logic [31:0] data);
    logic [31:0] value [$];
    bit checkable;
    bit expected_error;
    bit quiet;
    realtime limit;
    che_resp_t read_response;
    t.complete = 1;
    t.done = cycle;
    t.end_edge = hclk_rise + hclk_period;
    t.error = response;
    t.rdata = data;
    transfers_done++;
    quiet = t.busy_mark == activity && model.est_queue.size() == 0 && model.credit_queue.size() == 0;
    if (t.reset_mark != resets_seen) last_end = -1.0;
    if (quiet && last_end >= 0.0) begin
      limit = t.address_edge + 5.0 * hclk_period + 6.0 * clk_period;
      if (last_end + 6.0 * hclk_period + 9.0 * clk_period > limit)
        limit = last_end + 6.0 * hclk_period + 9.0 * clk_period;
      if (t.end_edge > limit + 0.0005)
        fail($sformatf("access to %h with the memories free ended %0.3f ns after its address phase and %0.3f ns %s",
                       t.address, t.end_edge - t.address_edge, t.end_edge - last_end,
                       $sformatf("after the previous transfer, %0.3f ns beyond the bound", t.end_edge - limit)));
    end
    last_end = (response === 1'b0 && t.reset_mark == resets_seen) ? t.end_edge : -1.0;
    if (t.write) begin
      // a write that meets a compute reset may end either way and leaves the reset values
      if (t.expect_error == 2) return;
      expected_error = (t.expect_error >= 0) ? t.expect_error[0] : t.model_response[0];
      if (response !== expected_error)
        fail($sformatf("write %h to %h: hresp %b, expected %b", t.data, t.address, response, expected_error));
      else if (t.model_response == 0) model.ahb_write_end(t.done, t.effect);
      if (sets_enable(t) && response === 1'b0 && enable_okay < 0) enable_okay_pending = 1;
      return;
    end
    // an access that meets a compute reset may end either way, and an OKAY read is still checked
    if (t.expect_error == 2 && response === 1'b1) return;
    if (t.expect_error == 0 || t.expect_error == 1) begin
      if (response !== t.expect_error[0])
        fail($sformatf("read of %h: hresp %b, expected %b", t.address, response, t.expect_error[0]));
      return;
    end
    read_response = model.ahb_read(t.address, t.size, t.start, t.done, value, checkable);
    if (response !== (read_response == AHB_ERROR)) begin
      fail($sformatf("read of %h: hresp %b, expected %b", t.address, response, read_response == AHB_ERROR));
      return;
    end
    if (read_response == AHB_ERROR) return;
    if (!checkable) begin
      fail($sformatf("bench: read of %h, which holds nothing known", t.address));
      return;
    end
    checkable = 0;
    foreach (value[c]) if (data === value[c]) checkable = 1;
    if (!checkable) begin
      fail($sformatf("read of %h returned %h, expected %h%s", t.address, data, value[0],
                     (value.size() > 1) ? " or a later version" : ""));
      return;
    end
    if (value.size() > 1)
      info($sformatf("read of %h while its row changed returned the %s version", t.address,
                     (data === value[value.size() - 1]) ? "newer" : "older"));
    model.read_returned(t.address, data);
  endfunction

  function automatic void abort_transfers();
    if (address_phase != null) address_phase.aborted = 1;
    if (data_phase != null) data_phase.aborted = 1;
    address_phase = null;
    data_phase = null;
    address_taken = 0;
    first_error_cycle = 0;
  endfunction

  function automatic void ahb_step();
    logic ready;
    logic response;
    logic [31:0] data;

    // hresetn, asserted and released on the falling edge so that the rising edge samples it
    if (hreset_request > 0) begin
      if (hresetn === 1'b1) begin
        hresetn = 1'b0;
        abort_transfers();
        model.ahb_reset();
        resets_seen++;
      end else if (hreset_edges > 0 && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
        fail("hreadyout low or hresp high while hresetn is asserted");
      end
      hreset_request--;
      drive_ahb_idle();

      // an address phase offered while hresetn is low must not be taken
      if (reset_probe >= 0) begin
        hsel = 1'b1;
        htrans = 2'b10;
        hwrite = 1'b1;
        hsize = 3'd2;
        haddr = reset_probe[15:0];
        hwdata = ahb_rng.word();
      end
      return;
    end
    if (hresetn !== 1'b1) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0) fail("hreadyout low or hresp high while hresetn is asserted");
      hresetn = 1'b1;
      hreset_release = hcycle + 1;
    end

    if (address_taken) begin
      data_phase = address_phase;
      address_phase = null;
      address_taken = 0;
      first_error_cycle = 0;
      hwdata = data_phase.write ? data_phase.data : ahb_rng.word();
    end

    ready = hreadyout;
    response = hresp;
    data = hrdata;
    if (data_phase != null) begin
      if (ready === 1'b1) begin
        if (response === 1'b1 && !first_error_cycle) fail($sformatf("one-cycle ERROR response at %h", data_phase.address));
        if (response === 1'b0 && first_error_cycle) fail($sformatf("ERROR response at %h not completed", data_phase.address));
        end_transfer(data_phase, response, data);
        data_phase = null;
      end else if (ready === 1'b0) begin
        data_phase.waits++;
        if (response === 1'b1) begin
          if (first_error_cycle) fail($sformatf("ERROR response at %h longer than two cycles", data_phase.address));
          first_error_cycle = 1;
        end else if (response !== 1'b0) begin
          fail("hresp unknown");
        end
        if (data_phase.waits > 3000) begin
          fail($sformatf("access to %h never completed", data_phase.address));
          data_phase.aborted = 1;
          data_phase = null;
        end
      end else begin
        fail("hreadyout unknown");
      end
    end else if (ready !== 1'b1 || response !== 1'b0) begin
      fail("hreadyout low or hresp high with no access in its data phase");
    end

    if (address_phase == null) begin
      if (ahb_queue.size() > 0) begin
        address_phase = ahb_queue.pop_front();
        other_wait_left = address_phase.hold;
      end
    end
    if (address_phase != null) drive_address(address_phase);
    else drive_ahb_idle();
    other_wait = (other_wait_left > 0);
    if (other_wait_left > 0) other_wait_left--;
    if (address_phase != null) begin
      if (ready === 1'b1 && !other_wait) begin
        address_taken = 1;
        begin_transfer(address_phase);
      end
    end
  endfunction

  always @(negedge hclk) begin
    if (model != null) ahb_step();
  end

  // the master takes the OKAY at the next rising edge of hclk
  always @(posedge hclk) begin
    if (enable_okay_pending) begin
      enable_okay = cycle;
      enable_okay_pending = 0;
    end
  end

  // transfers, whole rows and sets

  // transfers are made here because Verilator 5.046 passes a call among new's arguments as zero
  function automatic che_transfer write_of(logic [15:0] address, logic [31:0] data, logic [2:0] size = 3'd2);
    che_transfer t;
    t = new(1, address, data, size);
    return t;
  endfunction

  function automatic che_transfer read_of(logic [15:0] address, logic [2:0] size = 3'd2);
    che_transfer t;
    t = new(0, address, 32'h0, size);
    return t;
  endfunction

  task automatic run_transfers(che_transfer list [$]);
    bit busy;
    foreach (list[i]) ahb_queue.push_back(list[i]);
    do begin
      @(negedge hclk);
      busy = 0;
      foreach (list[i]) if (!list[i].complete && !list[i].aborted) busy = 1;
    end while (busy);
  endtask

  task automatic write_word(logic [15:0] address, logic [31:0] data, int expect_error = -1);
    che_transfer t;
    che_transfer list [$];
    t = write_of(address, data);
    if (expect_error >= 0) t.expect_error = expect_error;
    list.push_back(t);
    run_transfers(list);
  endtask

  task automatic read_word(logic [15:0] address, output logic [31:0] data, input int expect_error = -1);
    che_transfer t;
    che_transfer list [$];
    t = read_of(address);
    if (expect_error >= 0) t.expect_error = expect_error;
    list.push_back(t);
    run_transfers(list);
    data = t.rdata;
  endtask

  task automatic check_word(logic [15:0] address);
    logic [31:0] data;
    read_word(address, data);
  endtask

  function automatic logic [15:0] coef_address(int v, int set, int half);
    return 16'h4000 + 16'(v * 'h400 + set * 8 + half * 4);
  endfunction

  function automatic logic [15:0] row_address(int port, int word);
    return 16'h8000 + 16'(port * 16 + word * 4);
  endfunction

  task automatic load_set(int set, set_kind_t kind);
    logic [63:0] word;
    che_transfer list [$];
    che_transfer t;
    for (int v = 0; v < VARIANTS; v++) begin
      word = set_word(kind, v, 5, rng);
      t = write_of(coef_address(v, set, 0), word[31:0]);
      list.push_back(t);
      t = write_of(coef_address(v, set, 1), word[63:32]);
      list.push_back(t);
    end
    run_transfers(list);
  endtask

  task automatic load_word(int v, int set, logic [63:0] word);
    che_transfer list [$];
    che_transfer t;
    t = write_of(coef_address(v, set, 0), word[31:0]);
    list.push_back(t);
    t = write_of(coef_address(v, set, 1), word[63:32]);
    list.push_back(t);
    run_transfers(list);
  endtask

  task automatic read_set_word(int v, int set);
    che_transfer list [$];
    che_transfer t;
    t = read_of(coef_address(v, set, 0));
    list.push_back(t);
    t = read_of(coef_address(v, set, 1));
    list.push_back(t);
    run_transfers(list);
  endtask

  task automatic write_row(int port, logic [127:0] row);
    che_transfer list [$];
    che_transfer t;
    for (int q = 0; q < 4; q++) begin
      t = write_of(row_address(port, q), row[32 * q +: 32]);
      list.push_back(t);
    end
    run_transfers(list);
  endtask

  // rows that the run never wrote hold nothing known and are left out
  task automatic read_known_row(int port);
    if (model.rows[port].known()) read_row(port);
  endtask

  task automatic read_row(int port);
    che_transfer list [$];
    che_transfer t;
    for (int q = 0; q < 4; q++) begin
      t = read_of(row_address(port, q));
      list.push_back(t);
    end
    run_transfers(list);
  endtask

  // a row as the block returns it
  task automatic read_fields(int port, output che_fields_t fields);
    che_transfer list [$];
    che_transfer t;
    logic [127:0] row;
    for (int q = 0; q < 4; q++) begin
      t = read_of(row_address(port, q));
      list.push_back(t);
    end
    run_transfers(list);
    foreach (list[q]) row[32 * q +: 32] = list[q].rdata;
    fields = unpack_row(row);
  endtask

  function automatic logic [127:0] random_row(int set);
    che_fields_t f;
    f.set = set;
    f.p = longint'(rng.word() & 32'h0fff_ffff);
    f.cr = longint'($signed(rng.word())) >>> 3;
    f.ci = longint'($signed(rng.word())) >>> 3;
    f.r = longint'(rng.word() & 32'h3fff_ffff);
    return pack_row(f);
  endfunction

  task automatic check_status();
    logic [31:0] data;
    read_word(16'h000c, data);
  endtask

  task automatic clear_status(logic [3:0] bits);
    write_word(16'h000c, {28'h0, bits});
  endtask

  // stream tasks

  function automatic che_plan plan(int port, int nsc, data_kind_t kind = DATA_CHANNEL, int gap = 0);
    che_plan p;
    p = new(port, nsc, kind, gap);
    return p;
  endfunction

  task automatic send(che_plan p);
    plans.push_back(p);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_started(che_plan p, int beats = 0);
    while (!p.finished && !(p.started && cycle + 1 - p.first_cycle >= beats)) @(negedge clk);
  endtask

  task automatic wait_finished(che_plan p);
    while (!p.finished) @(negedge clk);
  endtask

  function automatic bit stream_busy();
    if (current != null) return 1;
    return plans.size() > 0 || model.in_burst || model.est_queue.size() > 0 || model.credit_queue.size() > 0;
  endfunction

  function automatic bit ahb_busy();
    if (address_phase != null) return 1;
    if (data_phase != null) return 1;
    return ahb_queue.size() > 0;
  endfunction

  task automatic wait_drained(int limit = 200000);
    int guard;
    guard = 0;
    while (stream_busy()) begin
      @(negedge clk);
      guard++;
      if (guard > limit) begin
        fail("stream did not drain");
        return;
      end
    end
    wait_cycles(4);
  endtask

  // credit of a port back, as the upstream sees it
  task automatic wait_credit(int port);
    int guard;
    guard = 0;
    while (model.outstanding[port]) begin
      @(negedge clk);
      guard++;
      if (guard > 20000) begin
        fail($sformatf("credit of port %0d never came", port));
        return;
      end
    end
  endtask

  // run start and end

  task automatic start_run();
    rst_n = 1'b0;
    hresetn = 1'b0;
    ls_valid = 1'b0;
    ls_sop = 1'b0;
    ls_port = '0;
    ls_nsc = '0;
    ls_init = 1'b0;
    ls_data = '0;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'b000;
    hprot = 4'b0011;
    hwdata = '0;
    other_wait = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    model = new(5);
    reset_request = 0;
    pulse_cycles = 0;
    powered = 0;
    reset_edge = 1;
    release_edge = -1;
    ready_after_release = 0;
    enable_taken = -1;
    enable_okay = -1;
    enable_okay_pending = 0;
    stream_blocked = 1;
    hreset_request = 6;
    reset_probe = -1;
    repeat (12) @(posedge clk);
    release_compute_reset();
    wait_cycles(RELEASE_CYCLES);
    while (hreset_request > 0 || hresetn !== 1'b1) @(negedge hclk);
  endtask

  // the stream waits for software after every compute reset
  task automatic enable_stream();
    write_word(ADDRESS_CONTROL, 32'h1);
    wait_ready();
  endtask

  // a compute reset between two tests of one run, so that each starts from reset values
  task automatic restart();
    wait_drained();
    while (ahb_busy()) @(negedge hclk);
    junk_idle = 0;
    junk_offer = 0;
    junk_ahb = 0;
    offer_bursts = 0;
    wait_cycles(4);
    assert_compute_reset();
    wait_cycles(8);
    release_compute_reset();
    wait_cycles(RELEASE_CYCLES);
  endtask

  task automatic end_run();
    wait_drained();
    while (ahb_busy()) @(negedge hclk);
    check_status();
    wait_cycles(8);
    receiver_close("the end of the run");
    if (latency_max >= 0) $display("FIGURE latency_cycles %0d", latency_max);
    if (credits_seen > 0) $display("FIGURE credit_cycles %0d", credit_delay_max);
    info($sformatf("sets used: %s", model.sets_used()));
    if (beats_in_doubt > 0)
      info($sformatf("%0d estimate beats met a coefficient write, %0d of them with the new word only", beats_in_doubt,
                     beats_in_doubt_new));
    info($sformatf("%0d bursts accepted, %0d completed, %0d estimate beats, %0d credits, %0d errors flagged, %0d ahb transfers",
                   model.accepted_bursts, model.completed_bursts, est_beats, credits_seen, model.error_events,
                   transfers_done));
    info($sformatf("receiver: %0d bursts whole, %0d cut", receiver_whole, receiver_cut));
    if (latency_min != latency_max && latency_max >= 0)
      fail($sformatf("latency from %0d to %0d cycles", latency_min, latency_max));
    if (failures == 0 && model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d failures)", failures);
      $error("che_top_tb: %0d failures", failures);
    end
    $finish;
  endtask

  // tests

  function automatic logic [15:0] ds_address(int i);
    return 16'h0040 + 16'(4 * i);
  endfunction

  function automatic logic [15:0] snr_address(int j);
    return 16'h0080 + 16'(4 * j);
  endfunction

  // traffic on a pool of ports while a test works the ahb port
  bit feeding;
  int feed_ports [$];
  int feed_nsc_low;
  int feed_nsc_high;

  task automatic feeder();
    che_plan p;
    int port;
    while (feeding) begin
      if (plans.size() < 2) begin
        port = feed_ports[rng.range(0, feed_ports.size() - 1)];
        p = plan(port, rng.range(feed_nsc_low, feed_nsc_high));
        p.amplitude = rng.range(2000, 20000);
        p.noise = rng.range(50, 3000);
        send(p);
      end
      @(negedge clk);
    end
  endtask

  task automatic start_feeder(int ports [$], int low, int high);
    feed_ports = ports;
    feed_nsc_low = low;
    feed_nsc_high = high;
    feeding = 1;
    fork
      feeder();
    join_none
  endtask

  task automatic stop_feeder();
    feeding = 0;
    @(negedge clk);
  endtask

  // the next burst of port to end, from the upstream's side
  task automatic wait_burst_end(int port);
    che_plan found;
    found = null;
    while (found == null) begin
      foreach (history_plans[i])
        if (history_plans[i].port == port && !history_plans[i].finished) found = history_plans[i];
      if (found == null) @(negedge clk);
    end
    wait_finished(found);
  endtask

  // workload of four comb offsets at two ports each, back to back

  task automatic test_workload();
    int ports [8];
    int sizes [8];
    int noise [8];
    che_plan p;
    longint first;
    longint last;
    longint count;
    ports = '{0, 1, 64, 65, 128, 129, 192, 193};
    sizes = '{96, 48, 136, 24, 68, 102, 34, 80};
    noise = '{150, 2400, 400, 1600, 80, 3000, 800, 1200};
    write_word(ADDRESS_DEFAULT, 32'd3);
    write_word(ds_address(0), 32'd64500);
    write_word(snr_address(6), 32'd20000);
    load_set(3, SET_SMOOTH);
    load_set(6, SET_SMOOTH);
    load_set(7, SET_SHARP);
    load_set(14, SET_SMOOTH);
    load_set(15, SET_SHARP);
    enable_stream();
    trace_on = 1;
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 8; i++) begin
        p = plan(ports[i], sizes[(i + round) % 8]);
        p.amplitude = 5000 + 2000 * i;
        p.noise = noise[(i + 3 * round) % 8];
        p.init = (round == 2 && i == 3);
        send(p);
      end
    end
    wait_drained();
    trace_on = 0;

    // steady state from the second burst's first estimate to the second last burst's last one
    first = history_plans[1].first_cycle + LATENCY;
    last = history_plans[history_plans.size() - 2].last_cycle + LATENCY;
    count = 0;
    foreach (est_trace[i]) if (est_trace[i] >= first && est_trace[i] <= last) count++;
    $display("FIGURE estimates_per_kcycle %0d", (16 * 1000 * count) / (last - first + 1));
    $display("FIGURE steady_start_ns %0d", longint'((real'(first) - 0.5) * clk_period));
    $display("FIGURE steady_end_ns %0d", longint'((real'(last) - 0.5) * clk_period));
    foreach (ports[i]) read_row(ports[i]);
  endtask

  // rst_n alone in mid-burst, then a burst in the first cycle that ls_ready is high

  task automatic test_reset_stream();
    che_plan p;
    che_plan cut;
    che_transfer t;
    che_transfer list [$];
    write_word(ADDRESS_DEFAULT, 32'd5);
    write_word(ADDRESS_WEIGHT, 32'd6);
    write_word(snr_address(6), 32'hffff);
    write_word(ds_address(14), 32'd1);
    load_set(0, SET_SMOOTH);
    load_set(5, SET_SHARP);
    load_set(6, SET_RANDOM);
    load_set(7, SET_SMOOTH);
    load_set(14, SET_SHARP);
    load_set(15, SET_SMOOTH);
    enable_stream();
    for (int round = 0; round < 2; round++)
      for (int port = 10; port <= 12; port++) send(plan(port, 12 + 10 * (port - 10) + round));
    wait_drained();

    // a row staged in part, which the reset must drop
    write_word(row_address(200, 0), rng.word());
    write_word(row_address(200, 1), rng.word());
    write_word(row_address(200, 2), rng.word());

    // port 11's update is under way when the reset cuts port 12's burst
    p = plan(11, 12);
    send(p);
    cut = plan(12, 300, DATA_FULL);
    send(cut);
    wait_started(cut, 20);
    junk_offer = 1;
    junk_idle = 1;

    // a read already on its way to the compute domain when the reset comes, held there by the stream's
    // reads of the same memory
    t = read_of(coef_address(2, model.active.set, 0));
    t.expect_error = 2;
    ahb_queue.push_back(t);
    while (!(t.taken && data_phase == t && t.waits >= 2) && !t.complete) @(posedge hclk);
    if (t.complete) fail("bench: read done before rst_n");
    assert_compute_reset();
    while (!t.complete) @(negedge hclk);
    info($sformatf("read met by the compute reset ended with %s", t.error ? "ERROR" : "OKAY"));
    wait_cycles(24);

    // accesses while the compute domain is in reset end with ERROR
    t = read_of(ADDRESS_ID);
    t.expect_error = 1;
    list.push_back(t);
    t = write_of(ADDRESS_WEIGHT, 32'd7);
    t.expect_error = 1;
    list.push_back(t);
    t = read_of(row_address(10, 0));
    t.expect_error = 1;
    list.push_back(t);
    t = write_of(ADDRESS_CONTROL, 32'h1);
    t.expect_error = 1;
    list.push_back(t);
    run_transfers(list);
    wait_cycles(4);

    // registers are back at their reset values and the staged words are gone; ls_ready waits for enable
    p = plan(11, 40, DATA_FULL);
    send(p);
    release_compute_reset();
    wait_cycles(RELEASE_CYCLES);
    check_word(ADDRESS_WEIGHT);
    check_word(ADDRESS_DEFAULT);
    check_word(snr_address(6));
    check_word(ds_address(14));
    check_word(ADDRESS_CONTROL);
    check_status();
    write_word(row_address(200, 3), rng.word());
    wait_cycles(20);
    enable_stream();
    wait_started(p, 1);
    if (p.first_cycle != ready_rise + 1)
      fail($sformatf("bench: first burst after reset at edge %0d, ls_ready rose after edge %0d", p.first_cycle, ready_rise));
    if (cut.finished && cut.last_cycle >= 0) fail("bench: the burst that the reset should cut was sent whole");
    junk_offer = 0;
    wait_drained();
    read_row(11);

    // every port lost its history, so the default set is back for them
    send(plan(10, 30));
    send(plan(12, 25));
    send(plan(11, 12));
    wait_drained();
    read_row(10);
    read_row(12);
    read_row(11);
  endtask

  // hresetn alone with an access in flight; new accesses at the release edge

  task automatic cut_access(che_transfer victim, int delay, che_transfer following [$]);
    bit busy;
    ahb_queue.push_back(victim);
    while (!victim.complete && !(victim.taken && data_phase == victim && victim.waits >= delay)) @(posedge hclk);
    if (victim.complete) begin
      fail($sformatf("bench: access to %h ended before hresetn", victim.address));
      return;
    end
    hreset_request = 5;
    foreach (following[i]) ahb_queue.push_back(following[i]);
    do begin
      @(negedge hclk);
      busy = 0;
      foreach (following[i]) if (!following[i].complete && !following[i].aborted) busy = 1;
    end while (busy);
    if (!victim.aborted) fail("bench: access not cut by hresetn");
    if (following[0].start_hclk != hreset_release)
      fail($sformatf("bench: first access after hresetn taken at hclk %0d, released at %0d", following[0].start_hclk,
                     hreset_release));
  endtask

  // one of two values, as a cut write leaves a coefficient word
  task automatic settle_word(int v, int set, logic [63:0] old_value, logic [63:0] new_value);
    che_transfer list [$];
    che_transfer t;
    logic [63:0] seen;
    for (int h = 0; h < 2; h++) begin
      t = read_of(coef_address(v, set, h));
      t.expect_error = 0;
      list.push_back(t);
    end
    run_transfers(list);
    seen = {list[1].rdata, list[0].rdata};
    if (seen !== old_value && seen !== new_value)
      fail($sformatf("coefficient word after a cut write is %h, neither %h nor %h", seen, old_value, new_value));
    info($sformatf("cut coefficient write %s", (seen === new_value) ? "done" : "not done"));
    model.settle_coef(v, set, seen);
  endtask

  task automatic settle_row(int port, logic [127:0] old_value, logic [127:0] new_value);
    che_transfer list [$];
    che_transfer t;
    logic [127:0] seen;
    for (int q = 0; q < 4; q++) begin
      t = read_of(row_address(port, q));
      t.expect_error = 0;
      list.push_back(t);
    end
    run_transfers(list);
    seen = {list[3].rdata, list[2].rdata, list[1].rdata, list[0].rdata};
    if (seen !== old_value && seen !== new_value)
      fail($sformatf("row %0d after a cut write is %h, neither %h nor %h", port, seen, old_value, new_value));
    info($sformatf("cut row write %s", (seen === new_value) ? "done" : "not done"));
    model.settle_row(port, seen);
  endtask

  task automatic test_reset_ahb();
    int pool [$];
    logic [63:0] old_value;
    logic [63:0] new_value;
    logic [127:0] row_before;
    logic [127:0] row_after;
    che_transfer victim;
    che_transfer list [$];
    che_transfer t;
    write_word(ADDRESS_DEFAULT, 32'd2);
    load_set(2, SET_SMOOTH);
    load_set(7, SET_SHARP);
    old_value = set_word(SET_RANDOM, 1, 5, rng);
    load_word(1, 90, old_value);
    row_before = random_row(7);
    write_row(150, row_before);
    enable_stream();
    pool = '{30, 31, 32, 33};
    start_feeder(pool, 12, 80);
    wait_cycles(100);

    // a coefficient word's last half cut as it enters its data phase
    new_value = set_word(SET_RANDOM, 1, 5, rng);
    write_word(coef_address(1, 90, 0), new_value[31:0]);
    victim = write_of(coef_address(1, 90, 1), new_value[63:32]);
    list.delete();
    t = write_of(coef_address(3, 92, 0), 32'h0123_4567);
    list.push_back(t);
    t = read_of(ADDRESS_ID);
    list.push_back(t);
    cut_access(victim, 0, list);
    write_word(coef_address(3, 92, 1), 32'h0089_abcd);
    read_set_word(3, 92);
    settle_word(1, 90, old_value, new_value);

    // a statistics row's last word cut one cycle into its data phase
    row_after = random_row(2);
    for (int q = 0; q < 3; q++) write_word(row_address(150, q), row_after[32 * q +: 32]);
    victim = write_of(row_address(150, 3), row_after[127:96]);
    list.delete();
    t = write_of(coef_address(3, 93, 0), 32'h7654_3210);
    list.push_back(t);
    t = read_of(ADDRESS_WEIGHT);
    list.push_back(t);
    cut_access(victim, 1, list);
    write_word(coef_address(3, 93, 1), 32'h0fed_cba9);
    read_set_word(3, 93);
    settle_row(150, row_before, row_after);

    // a read cut two cycles in; the staged halves and words it leaves behind are dropped, and a write
    // offered while hresetn is low stages nothing
    reset_probe = coef_address(0, 95, 0);
    write_word(coef_address(0, 94, 0), rng.word());
    for (int q = 0; q < 3; q++) write_word(row_address(151, q), rng.word());
    victim = read_of(ADDRESS_ID);
    list.delete();
    t = write_of(coef_address(0, 94, 1), rng.word());
    list.push_back(t);
    t = read_of(ADDRESS_DEFAULT);
    list.push_back(t);
    cut_access(victim, 2, list);
    reset_probe = -1;
    if (list[0].error !== 1'b1) fail("coefficient half staged before hresetn was still there after it");
    write_word(coef_address(0, 95, 1), rng.word());
    write_word(row_address(151, 3), rng.word());
    read_row(150);

    // hresetn with the bus idle; the write offered while it is low must leave nothing to run after the release
    reset_probe = ds_address(5);
    hreset_request = 5;
    while (hreset_request > 0 || hresetn !== 1'b1) @(negedge hclk);
    reset_probe = -1;
    repeat (8) @(negedge hclk);
    check_word(ds_address(5));

    stop_feeder();
    wait_drained();
    foreach (pool[i]) read_known_row(pool[i]);
  endtask

  // rst_n released for a clk edge of the given parity, which at an hclk of twice the clk period puts the
  // release on either phase of hclk
  task automatic release_on(int parity);
    do begin
      @(negedge clk);
      #(clk_period / 4.0);
    end while ((cycle + 2) % 2 != parity);
    release_compute_reset();
  endtask

  // An access whose address phase is at the last hclk edge inside the error window after rst_n, or at the
  // first edge after it. The port sees the release at the second hclk edge after clk edge release_edge + 4,
  // with hclk edge n at hclk_phase + (n - 0.5) hclk periods.
  task automatic probe_window(che_transfer t, bit last);
    realtime armed_time;
    realtime previous_edge;
    longint seen;
    longint address_edge;
    che_transfer list [$];
    armed_time = (real'(release_edge) + 3.5) * clk_period;
    seen = longint'($floor((armed_time - hclk_phase) / hclk_period + 0.5)) + 2;
    address_edge = last ? seen - 1 : seen;
    do begin
      @(posedge hclk);
      #(hclk_period / 4.0);
    end while (hcycle < address_edge - 1);
    previous_edge = $realtime - hclk_period / 4.0;
    if (last ? !(previous_edge < armed_time && armed_time < previous_edge + hclk_period)
             : !(previous_edge - hclk_period < armed_time && armed_time < previous_edge))
      fail($sformatf("bench: hclk edge %0d placed wrongly against clk edge %0d", address_edge, release_edge + 4));
    if (last) t.expect_error = 1;
    list.push_back(t);
    run_transfers(list);
    if (t.start_hclk != address_edge)
      fail($sformatf("bench: transfer after rst_n taken at hclk edge %0d, not %0d", t.start_hclk, address_edge));
    info($sformatf("address phase %0.3f ns after clk edge %0d, %s the window: %s",
                   previous_edge + hclk_period - armed_time, release_edge + 4, last ? "inside" : "after",
                   t.error ? "ERROR" : "OKAY"));
  endtask

  // releases on both phases of hclk, probed at the last edge inside the window and at the first after
  // it, the last release left to the caller
  task automatic probe_releases();
    che_transfer t;
    for (int i = 0; i < 3; i++) begin
      release_on(i / 2);
      t = read_of((i % 2 == 0) ? ADDRESS_ID : ADDRESS_WEIGHT);
      probe_window(t, i % 2 == 0);
      assert_compute_reset();
      wait_cycles(8);
    end
  endtask

  // the error window alone, for runs at other clock phases and periods
  task automatic test_release_window();
    che_transfer t;
    assert_compute_reset();
    wait_cycles(8);
    probe_releases();
    release_on(1);
    t = read_of(ADDRESS_WEIGHT);
    probe_window(t, 0);
  endtask

  // rst_n alone under a long burst and ahb traffic; the error window after each release, to the hclk edge

  task automatic test_rst_n_release();
    che_plan p;
    che_plan cut;
    che_transfer t;
    che_transfer list [$];
    write_word(ADDRESS_WEIGHT, 32'd4);
    write_word(ADDRESS_DEFAULT, 32'd6);
    load_set(6, SET_SMOOTH);
    load_set(7, SET_SHARP);
    enable_stream();
    send(plan(140, 12));
    cut = plan(141, 400, DATA_FULL);
    send(cut);
    wait_started(cut, 200);
    junk_idle = 1;

    // a read of the set in use waits behind the stream's reads when the reset comes
    t = read_of(coef_address(2, model.active.set, 1));
    t.expect_error = 2;
    ahb_queue.push_back(t);
    while (!t.complete && !(t.taken && data_phase == t && t.waits >= 1)) @(posedge hclk);
    assert_compute_reset();
    while (!t.complete) @(negedge hclk);
    wait_cycles(12);

    list.delete();
    t = read_of(ADDRESS_WEIGHT);
    t.expect_error = 1;
    list.push_back(t);
    t = write_of(ADDRESS_DEFAULT, 32'd9);
    t.expect_error = 1;
    list.push_back(t);
    run_transfers(list);
    while (ahb_busy()) @(negedge hclk);

    probe_releases();
    p = plan(141, 24);
    send(p);
    release_on(1);
    t = write_of(ADDRESS_WEIGHT, 32'd5);
    probe_window(t, 0);

    // registers at reset values but the one just written, and no flag from the cut burst
    check_word(ADDRESS_WEIGHT);
    check_word(ADDRESS_DEFAULT);
    check_word(ADDRESS_CONTROL);
    check_status();
    write_word(ADDRESS_DEFAULT, 32'd6);
    enable_stream();
    wait_started(p, 1);
    if (p.first_cycle != ready_rise + 1)
      fail($sformatf("bench: first burst after rst_n at edge %0d, ls_ready rose after edge %0d", p.first_cycle,
                     ready_rise));
    junk_idle = 0;
    send(plan(140, 16));
    send(plan(142, 12));
    wait_drained();
    for (int port = 140; port <= 142; port++) read_row(port);
  endtask

  // hresetn alone under a long burst, with a transfer in its data phase; the stream runs on

  task automatic test_hresetn_release();
    che_plan long_burst;
    che_burst burst;
    che_transfer victim;
    che_transfer list [$];
    che_transfer t;
    write_word(ADDRESS_WEIGHT, 32'd2);
    write_word(ADDRESS_DEFAULT, 32'd6);
    load_set(6, SET_SMOOTH);
    load_set(7, SET_SHARP);
    write_row(152, random_row(7));
    enable_stream();
    send(plan(150, 12));
    long_burst = plan(151, 300);
    send(long_burst);
    wait_started(long_burst, 100);
    burst = burst_of(long_burst);
    if (burst == null) begin
      fail("bench: the long burst was not taken");
      return;
    end

    // three words of a row staged, which the reset drops, and a write offered while hresetn is low
    for (int q = 0; q < 3; q++) write_word(row_address(152, q), rng.word());
    reset_probe = ds_address(9);
    victim = read_of(ADDRESS_ID);
    t = write_of(ADDRESS_DEFAULT, 32'd7);
    list.push_back(t);
    t = write_of(row_address(152, 3), rng.word());
    list.push_back(t);
    t = read_of(ADDRESS_DEFAULT);
    list.push_back(t);
    cut_access(victim, 1, list);
    reset_probe = -1;
    if (list[1].error !== 1'b1) fail("row words staged before hresetn were still there after it");
    if (!model.in_burst || model.active != burst)
      fail("bench: the long burst ended before the transfers after hresetn");

    // the stream and the registers are untouched
    check_word(ADDRESS_WEIGHT);
    check_word(ds_address(9));
    check_word(ADDRESS_CONTROL);
    read_row(152);
    send(plan(150, 20));
    wait_drained();
    if (burst.received != 1) fail("the burst that ran through hresetn was not received whole");
    read_row(150);
    read_row(151);
  endtask

  // ahb loads, reads and writes while the stream runs

  task automatic test_ahb_traffic();
    int pool [$];
    che_plan p;
    che_transfer list [$];
    che_transfer t;
    logic [15:0] unmapped [$];
    logic [31:0] data;
    int set;
    int v;

    // fields, read-only bits and errors, before traffic
    write_word(ADDRESS_WEIGHT, 32'hffff_fff2);
    check_word(ADDRESS_WEIGHT);
    write_word(ADDRESS_DEFAULT, 32'hffff_ff81);
    check_word(ADDRESS_DEFAULT);
    write_word(ds_address(3), 32'hbeef_0000);
    check_word(ds_address(3));
    write_word(snr_address(2), 32'h1234_0000);
    check_word(snr_address(2));
    write_word(ADDRESS_ID, 32'h0);
    check_word(ADDRESS_ID);
    write_word(ADDRESS_STATUS, 32'hffff_ffff);
    check_status();
    write_word(ADDRESS_CONTROL, 32'hffff_fffe);
    check_word(ADDRESS_CONTROL);
    list.delete();
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      t = write_of(ADDRESS_WEIGHT, 32'd5, size[2:0]);
      list.push_back(t);
      t = read_of(ADDRESS_ID, size[2:0]);
      list.push_back(t);
    end
    unmapped = '{16'h0002, 16'h0006, 16'h4001, 16'h8003, 16'h0014, 16'h003c, 16'h007c, 16'h009c, 16'h3ffc,
                 16'h5400, 16'h5ffc, 16'h6000, 16'h7ffc, 16'h9000, 16'hfffc};
    foreach (unmapped[i]) begin
      t = (i % 2) ? write_of(unmapped[i], rng.word()) : read_of(unmapped[i]);
      list.push_back(t);
    end
    run_transfers(list);
    check_word(ADDRESS_WEIGHT);

    load_set(1, SET_SMOOTH);
    load_set(7, SET_SMOOTH);
    write_row(30, random_row(1));

    // enable is set by a one and cleared by nothing but a compute reset
    write_word(ADDRESS_CONTROL, 32'hffff_ffff);
    wait_ready();
    check_word(ADDRESS_CONTROL);
    write_word(ADDRESS_CONTROL, 32'h0);
    check_word(ADDRESS_CONTROL);
    pool = '{20, 21, 22, 23, 24, 25, 30};
    junk_ahb = 1;
    start_feeder(pool, 24, 120);

    // loads and read-back during traffic
    load_set(2, SET_SHARP);
    for (int v = 0; v < VARIANTS; v++) read_set_word(v, 2);

    // words of the set in use, rewritten under the stream
    for (int i = 0; i < 3; i++) begin
      while (!model.in_burst) @(negedge clk);
      set = model.active.set;
      v = (i == 0) ? 2 : (i == 1) ? 1 : 3;
      load_word(v, set, set_word(SET_SHARP, v, 5, rng));
      read_set_word(v, set);
      wait_cycles(100);
    end

    // a row read while its port's update runs
    p = plan(21, 24);
    send(p);
    p = plan(21, 30);
    send(p);
    wait_finished(p);
    wait_cycles(10);
    read_row(21);

    // a row written early in its port's burst is what the update averages
    p = plan(22, 200);
    send(p);
    wait_started(p, 10);
    write_row(22, random_row(7));

    // rows written in part; the rows hold known values first, so a failed last word must leave them
    write_row(110, random_row(1));
    write_row(111, random_row(2));
    load_word(1, 3, set_word(SET_RANDOM, 1, 5, rng));
    write_word(coef_address(1, 3, 1), rng.word());
    read_set_word(1, 3);
    write_word(row_address(110, 0), rng.word());
    write_word(row_address(110, 1), rng.word());
    write_word(row_address(110, 3), rng.word());
    for (int q = 0; q < 3; q++) write_word(row_address(111, q), rng.word());
    write_word(row_address(112, 0), rng.word());
    write_word(row_address(111, 3), rng.word());
    write_row(112, random_row(5));
    read_row(112);
    write_word(row_address(113, 2), rng.word());
    write_word(row_address(113, 0), rng.word());
    write_word(row_address(113, 1), rng.word());
    write_word(row_address(113, 0), rng.word());
    write_word(row_address(113, 3), rng.word());
    read_row(113);
    write_word(row_address(113, 3), rng.word());
    write_word(coef_address(1, 3, 0), rng.word());
    write_row(114, random_row(9));
    write_word(coef_address(1, 3, 1), rng.word());
    read_set_word(1, 3);
    read_row(114);
    read_row(111);
    read_row(110);

    // another subordinate holds hready low while this port's address phase waits
    t = read_of(ADDRESS_WEIGHT);
    t.hold = 3;
    list.delete();
    list.push_back(t);
    t = write_of(coef_address(2, 3, 0), rng.word());
    t.hold = 2;
    list.push_back(t);
    t = write_of(coef_address(2, 3, 1), rng.word());
    list.push_back(t);
    run_transfers(list);
    read_set_word(2, 3);

    // a row written while its port's update runs lands in either order, settled by a read after the credit
    wait_burst_end(23);
    port_locked[23] = 1;
    wait_cycles(6);
    write_row(23, random_row(7));
    wait_credit(23);
    wait_cycles(2);
    read_row(23);
    port_locked[23] = 0;

    read_known_row(20);
    stop_feeder();
    junk_ahb = 0;
    wait_drained();
    foreach (pool[i]) read_known_row(pool[i]);
    read_row(22);
    read_word(ADDRESS_ID, data);
  endtask

  // isolated minimum bursts

  task automatic test_min_bursts();
    che_plan p;
    data_kind_t kinds [4];
    kinds = '{DATA_FULL, DATA_EXTREME, DATA_ODD, DATA_CHANNEL};
    load_set(0, SET_RANDOM);
    load_set(7, SET_RANDOM);
    enable_stream();
    for (int i = 0; i < 24; i++) begin
      p = plan(40 + i % 3, (i % 5 == 4) ? 12 + i % 3 : 12, kinds[i % 4], 24 + i % 7);
      p.init = (i % 7 == 5);
      send(p);
    end
    for (int i = 0; i < 4; i++) send(plan(43, 12, DATA_FULL, 0));

    // short bursts back to back, so that headers meet the statistics updates of earlier bursts
    for (int i = 0; i < 20; i++) send(plan(45 + i % 4, 12 + i % 4, DATA_CHANNEL, (i % 5 == 4) ? i % 3 : 0));
    p = plan(44, 12, DATA_EXTREME, 40);
    send(p);
    wait_drained();
    for (int port = 40; port <= 48; port++) read_row(port);
  endtask

  // full scale at nsc 816

  task automatic test_full_scale();
    che_plan p;
    write_word(ADDRESS_WEIGHT, 32'd1);
    load_set(20, SET_LOW);
    load_set(21, SET_IDENTITY);
    load_set(7, SET_HALF);
    enable_stream();

    // every estimate at -32768 against inputs at 32767, for the largest P, Cr and R
    write_word(ADDRESS_DEFAULT, 32'd20);
    p = plan(50, 816, DATA_CONSTANT);
    p.constant = 32'h7fff_7fff;
    send(p);
    wait_started(p, 1);

    // a quarter turn a subcarrier passed through unchanged, for Ci near its largest
    write_word(ADDRESS_DEFAULT, 32'd21);
    p = plan(51, 816, DATA_ROTATE);
    send(p);
    wait_started(p, 1);

    // odd inputs at half gain give a tie in every sum, averaged onto the full-scale row
    p = plan(50, 816, DATA_ODD);
    send(p);

    // full scale of opposite signs on neighbouring subcarriers, for the largest R
    p = plan(52, 816, DATA_ALTERNATE);
    send(p);
    wait_drained();
    read_row(50);
    read_row(51);
    read_row(52);
  endtask

  // ports without history, ls_init and the default set

  task automatic test_default_set();
    che_plan p;
    write_word(ADDRESS_DEFAULT, 32'd9);
    write_word(ADDRESS_WEIGHT, 32'd2);
    load_set(9, SET_SMOOTH);
    load_set(7, SET_SHARP);
    load_set(12, SET_RANDOM);
    load_set(33, SET_SMOOTH);
    enable_stream();
    send(plan(60, 20));
    send(plan(60, 24));
    p = plan(60, 16);
    p.init = 1;
    send(p);
    wait_drained();
    read_row(60);
    write_word(ADDRESS_DEFAULT, 32'd12);
    check_word(ADDRESS_DEFAULT);
    send(plan(61, 20, DATA_FULL));
    p = plan(60, 28);
    p.init = 1;
    send(p);
    wait_drained();
    write_row(62, random_row(33));
    write_row(63, random_row(33));
    send(plan(62, 30));
    p = plan(63, 14);
    p.init = 1;
    send(p);
    send(plan(64, 12));
    wait_drained();
    for (int port = 60; port <= 64; port++) read_row(port);
    send(plan(62, 18));
    send(plan(63, 18));
    send(plan(64, 18));
    wait_drained();
    for (int port = 62; port <= 64; port++) read_row(port);
  endtask

  // protocol errors

  task automatic test_errors();
    che_plan p;
    load_set(0, SET_SMOOTH);
    load_set(7, SET_SHARP);
    enable_stream();
    junk_idle = 1;

    // beats without a header are dropped without a flag
    p = plan(69, 12);
    p.headless = 1;
    p.gap = 2;
    send(p);
    send(plan(69, 12));
    wait_drained();
    check_status();

    // gap, then the same port again at once
    p = plan(70, 20);
    p.beats = 30;
    p.gap = 3;
    send(p);
    send(plan(71, 12));
    p = plan(72, 16);
    p.beats = 10;
    p.gap = 1;
    send(p);
    p = plan(72, 16);
    p.force_send = 1;
    send(p);
    wait_drained();
    check_status();
    clear_status(4'b0001);
    check_status();

    // ls_sop inside a burst, by the same port and by another
    p = plan(73, 30);
    p.beats = 50;
    send(p);
    p = plan(73, 14);
    p.force_send = 1;
    send(p);
    p = plan(74, 30);
    p.beats = 7;
    send(p);
    p = plan(75, 12);
    p.force_send = 1;
    send(p);
    wait_drained();
    check_status();

    // nsc outside 12 to 816
    p = plan(76, 11);
    p.beats = 44;
    p.force_send = 1;
    send(p);
    p = plan(77, 817);
    p.beats = 20;
    p.force_send = 1;
    send(p);
    p = plan(78, 0);
    p.beats = 3;
    p.force_send = 1;
    p.gap = 2;
    send(p);
    p = plan(79, 1023);
    p.beats = 10;
    p.force_send = 1;
    send(p);
    send(plan(76, 12));
    wait_drained();
    check_status();
    clear_status(4'b0110);
    check_status();

    // a port sent again before its credit
    send(plan(80, 40));
    p = plan(80, 20);
    p.beats = 12;
    p.force_send = 1;
    send(p);
    send(plan(81, 12));
    send(plan(80, 16));
    wait_drained();
    check_status();

    // the port of the latest error, and flags cleared one by one
    p = plan(85, 20);
    p.beats = 5;
    p.gap = 4;
    send(p);
    p = plan(86, 5);
    p.beats = 8;
    p.force_send = 1;
    send(p);
    wait_drained();
    check_status();
    clear_status(4'b0101);
    check_status();
    clear_status(4'b1111);
    check_status();
    send(plan(87, 12));
    send(plan(85, 12));
    wait_drained();
    read_row(85);
    read_row(80);
  endtask

  // two errors at one header: the cut burst's flag and the header's own

  task automatic expect_status(logic [3:0] flags, logic [7:0] port);
    logic [31:0] data;
    read_word(ADDRESS_STATUS, data);
    if (data !== {16'h0, port, 4'h0, flags})
      fail($sformatf("STATUS %h, expected flags %b and port %0d", data, flags, port));
  endtask

  task automatic test_error_pairs();
    che_plan p;
    load_set(0, SET_SMOOTH);
    load_set(7, SET_SHARP);
    enable_stream();
    junk_idle = 1;

    // nsc below the range cuts a burst of another port
    p = plan(130, 20);
    p.beats = 33;
    send(p);
    p = plan(131, 11);
    p.beats = 8;
    p.force_send = 1;
    send(p);
    wait_drained();
    expect_status(4'b0110, 8'd131);
    clear_status(4'b1111);

    // a port whose credit is still out cuts another port's burst in place of its last beat
    send(plan(132, 12));
    p = plan(133, 12);
    p.beats = 47;
    send(p);
    p = plan(132, 16);
    p.beats = 6;
    p.force_send = 1;
    send(p);
    wait_drained();
    expect_status(4'b1010, 8'd132);

    // nsc above the range from a port whose credit is out: nsc beside the cut's sop, and no busy
    send(plan(134, 12));
    p = plan(135, 30);
    p.beats = 17;
    send(p);
    p = plan(134, 817);
    p.beats = 4;
    p.force_send = 1;
    send(p);
    wait_drained();
    expect_status(4'b1110, 8'd134);
    clear_status(4'b1010);
    expect_status(4'b0100, 8'd134);

    // a cut by an accepted header, and two beats later a cut by a rejected one
    p = plan(136, 12);
    p.beats = 10;
    send(p);
    p = plan(137, 12);
    p.beats = 2;
    p.force_send = 1;
    send(p);
    p = plan(138, 1023);
    p.beats = 3;
    p.force_send = 1;
    send(p);
    wait_drained();
    expect_status(4'b0110, 8'd138);
    clear_status(4'b1111);

    // every port of the pairs takes a burst again, and STATUS stays clear
    for (int port = 130; port <= 138; port++) send(plan(port, 12));
    wait_drained();
    expect_status(4'b0000, 8'd138);
    for (int port = 130; port <= 138; port++) read_row(port);
  endtask

  // a clear of nsc against a new nsc error one edge before, at and one edge after the clear's edge

  task automatic test_status_clear();
    che_plan p;
    che_transfer t;
    logic [3:0] flags;
    enable_stream();

    // a gap, which every clear below leaves set; its beats end before any window is whole
    p = plan(150, 12);
    p.beats = 2;
    p.gap = 2;
    send(p);
    wait_drained();
    expect_status(4'b0001, 8'd150);

    for (int offset = -1; offset <= 1; offset++) begin
      // the timing of a clear holds only with the port idle for two hclk cycles before it
      repeat (3) @(negedge hclk);
      t = write_of(ADDRESS_STATUS, 32'h4);
      ahb_queue.push_back(t);
      while (!t.taken) @(negedge clk);
      p = plan(152 + offset, 5);
      p.beats = 1;
      p.force_send = 1;
      p.at = t.effect - FLAG_DELAY + offset;
      send(p);
      while (!t.complete) @(negedge hclk);
      wait_drained();
      if (p.first_cycle != p.at)
        fail($sformatf("bench: header of port %0d at edge %0d, not %0d", p.port, p.first_cycle, p.at));
      flags = (offset < 0) ? 4'b0001 : 4'b0101;
      expect_status(flags, 8'(152 + offset));
    end
  endtask

  // every port's outstanding flag and history, and every threshold across a compute reset

  task automatic test_ports();
    che_plan p;
    che_plan sweep [$];
    write_word(ADDRESS_DEFAULT, 32'd2);
    load_set(2, SET_SMOOTH);
    load_set(7, SET_SHARP);
    enable_stream();

    // each port sent twice more before its credit, so that its flag must outlast a rejection
    for (int port = 0; port < PORTS; port++) begin
      send(plan(port, 12));
      for (int i = 0; i < 2; i++) begin
        p = plan(port, 12);
        p.beats = 1;
        p.force_send = 1;
        send(p);
      end
    end
    wait_drained();
    check_status();
    clear_status(4'b1111);

    // thresholds
    for (int i = 0; i < 15; i++) write_word(ds_address(i), rng.word());
    for (int j = 0; j < 7; j++) write_word(snr_address(j), rng.word());
    for (int i = 0; i < 15; i++) check_word(ds_address(i));
    for (int j = 0; j < 7; j++) check_word(snr_address(j));

    // compute reset, after which every row holds set 7 and no port has history
    assert_compute_reset();
    wait_cycles(8);
    release_compute_reset();
    wait_cycles(RELEASE_CYCLES);
    for (int i = 0; i < 15; i++) check_word(ds_address(i));
    for (int j = 0; j < 7; j++) check_word(snr_address(j));
    check_word(ADDRESS_WEIGHT);
    check_word(ADDRESS_DEFAULT);
    check_word(ADDRESS_CONTROL);
    write_word(ADDRESS_DEFAULT, 32'd2);
    enable_stream();

    // every port takes the default set again. The row two ports ahead is read at the start of each
    // burst, so that the update of the burst before is written while the bus holds that row's address
    for (int port = 0; port < PORTS; port++) begin
      p = plan(port, 16);
      sweep.push_back(p);
      send(p);
    end
    foreach (sweep[port]) begin
      wait_started(sweep[port], 1);
      if (port + 2 < PORTS) check_word(row_address(port + 2, 0));
    end
    wait_drained();

    // each port cut by a gap and taken again at once
    for (int port = 0; port < PORTS; port++) begin
      for (int i = 0; i < 2; i++) begin
        p = plan(port, 12);
        p.beats = 2;
        p.gap = 1;
        send(p);
      end
    end
    wait_drained();
    check_status();
    read_row(0);
    read_row(PORTS - 1);
  endtask

  // random traffic, errors and accesses

  task automatic test_random();
    int pool [$];
    int reach [$];
    int last_port;
    che_plan p;
    che_transfer list [$];
    int v;
    int set;
    int chunk;
    int index;
    int port;
    int nsc;
    int gap;
    data_kind_t data;
    set_kind_t kind;
    write_word(ADDRESS_WEIGHT, rng.range(0, 7));
    write_word(ADDRESS_DEFAULT, rng.range(0, 127));
    index = rng.range(0, 14);
    write_word(ds_address(index), rng.range(62000, 65535));
    index = rng.range(0, 6);
    write_word(snr_address(index), rng.range(5000, 40000));
    reach = '{6, 7, 14, 15};
    reach.push_back(int'(model.default_set));
    foreach (reach[i]) begin
      kind = (rng.range(0, 2) == 0) ? SET_RANDOM : (rng.range(0, 1) ? SET_SMOOTH : SET_SHARP);
      load_set(reach[i], kind);
    end
    for (int i = 0; i < 8; i++) pool.push_back(rng.range(0, 255));
    junk_idle = rng.chance(50);
    junk_ahb = rng.chance(50);
    enable_stream();
    last_port = -1;
    for (chunk = 0; chunk < 3; chunk++) begin
      for (int i = 0; i < 10; i++) begin
        port = pool[rng.range(0, pool.size() - 1)];
        nsc = rng.chance(80) ? rng.range(12, 60) : rng.range(61, 200);
        data = data_kind_t'(rng.chance(60) ? DATA_CHANNEL : rng.range(1, 5));
        gap = rng.chance(50) ? 0 : rng.range(1, 6);
        p = plan(port, nsc, data, gap);
        p.amplitude = rng.range(500, 30000);
        p.noise = rng.range(0, 4000);
        p.init = rng.chance(10);
        case (rng.range(0, 19))
          0: begin
            p.beats = rng.range(1, 4 * p.nsc - 1);
            p.gap = rng.range(1, 3);
          end
          1: begin
            p.beats = rng.range(1, 4 * p.nsc - 1);
            p.gap = 0;
            send(p);
            p = plan(p.port, rng.range(12, 40));
            p.force_send = 1;
          end
          2: begin
            p.nsc = rng.chance(50) ? rng.range(0, 11) : rng.range(817, 1023);
            p.beats = rng.range(1, 60);
            p.force_send = 1;
            p.gap = rng.range(0, 3);
          end
          3: begin
            if (last_port >= 0) begin
              p.port = last_port;
              p.beats = rng.range(1, 30);
              p.force_send = 1;
            end
          end
          default: ;
        endcase
        send(p);
        last_port = p.gap == 0 ? p.port : -1;
      end

      // accesses beside the traffic
      wait_cycles(rng.range(50, 400));
      read_known_row(pool[rng.range(0, pool.size() - 1)]);
      v = rng.range(0, 4);
      set = reach[rng.range(0, reach.size() - 1)];
      load_word(v, set, set_word((rng.range(0, 1) == 0) ? SET_SMOOTH : SET_RANDOM, v, 5, rng));
      check_word(ADDRESS_WEIGHT);
      wait_drained();
      check_status();
      clear_status(rng.word());
    end
    foreach (pool[i]) read_known_row(pool[i]);
    wait_drained();
    access_probe();
  endtask

  // ls_ready before and after CONTROL.enable, and again after a compute reset in mid-traffic

  task automatic test_ready_enable();
    che_plan p;
    che_plan first;
    longint offered;
    longint beats_before;
    longint credits_before;

    // bursts offered before enable are ignored, and a write of 0 does not set it
    beats_before = est_beats;
    credits_before = credits_seen;
    offer_bursts = 1;
    wait_cycles(600);
    check_word(ADDRESS_CONTROL);
    write_word(ADDRESS_CONTROL, 32'hffff_fffe);
    wait_cycles(100);
    check_word(ADDRESS_CONTROL);
    check_status();
    write_word(ADDRESS_WEIGHT, 32'd2);
    write_word(ADDRESS_DEFAULT, 32'd4);
    for (int i = 0; i < 15; i++) write_word(ds_address(i), 32'd1);
    for (int j = 0; j < 7; j++) write_word(snr_address(j), 32'hffff);
    load_set(0, SET_SMOOTH);
    load_set(4, SET_SHARP);
    load_set(7, SET_SMOOTH);
    wait_cycles(200);
    offered = cycle - release_edge;
    if (est_beats != beats_before || credits_seen != credits_before)
      fail($sformatf("%0d estimate beats and %0d credits before CONTROL.enable", est_beats - beats_before,
                     credits_seen - credits_before));
    check_status();

    // a burst waiting for ls_ready goes in its first cycle
    first = plan(120, 24);
    send(first);
    for (int i = 1; i < 4; i++) send(plan(120 + i, 12 + 8 * i));
    enable_stream();
    wait_started(first, 1);
    if (first.first_cycle != ready_rise + 1)
      fail($sformatf("bench: first burst at edge %0d, ls_ready rose after edge %0d", first.first_cycle, ready_rise));
    info($sformatf("ls_ready rose after edge %0d, %0d cycles of offered bursts after rst_n; OKAY of enable at edge %0d",
                   ready_rise, offered, enable_okay));
    wait_drained();
    check_word(ADDRESS_CONTROL);

    // a compute reset in mid-traffic
    for (int i = 0; i < 6; i++) send(plan(120 + i % 4, 12 + 9 * i));
    p = plan(124, 200);
    send(p);
    wait_started(p, 60);
    assert_compute_reset();
    wait_cycles(8);
    release_compute_reset();
    wait_cycles(RELEASE_CYCLES);
    wait_cycles(400);
    check_word(ADDRESS_CONTROL);
    check_word(ADDRESS_WEIGHT);
    check_word(ADDRESS_DEFAULT);
    for (int i = 0; i < 15; i++) check_word(ds_address(i));
    for (int j = 0; j < 7; j++) check_word(snr_address(j));
    check_status();
    wait_cycles(100);

    // loaded again, the waiting bursts go
    first = plan(124, 30);
    send(first);
    for (int i = 0; i < 4; i++) send(plan(120 + i, 14 + 5 * i));
    write_word(ADDRESS_WEIGHT, 32'd5);
    write_word(ADDRESS_DEFAULT, 32'd7);
    enable_stream();
    wait_started(first, 1);
    if (first.first_cycle != ready_rise + 1)
      fail($sformatf("bench: first burst at edge %0d, ls_ready rose after edge %0d", first.first_cycle, ready_rise));
    offer_bursts = 0;
    wait_drained();
    for (int port = 120; port <= 124; port++) read_row(port);
  endtask

  // the set chosen through a filter that passes the noise, at high SNR and then at SNR 1

  function automatic logic [63:0] centre_word(int v);
    logic [63:0] word;
    word = '0;
    word[12 * v +: 12] = 12'd1023;
    return word;
  endfunction

  task automatic send_whole(che_plan p);
    send(p);
    wait_finished(p);
    wait_credit(p.port);
  endtask

  task automatic test_snr_select();
    localparam int PORT = 100;
    che_fields_t row;
    che_plan p;
    bit low;
    for (int set = 0; set < 8; set++)
      for (int v = 0; v < VARIANTS; v++) load_word(v, set, centre_word(v));

    // SNR boundaries at q = 3 * 2^j, SNR_THRESHOLD = 256 * (2/3) * q
    for (int j = 0; j < 7; j++) write_word(snr_address(j), 32'(512 << j));
    write_word(ADDRESS_WEIGHT, 32'd1);
    write_word(ADDRESS_DEFAULT, 32'd7);
    enable_stream();

    for (int i = 0; i < 3; i++) begin
      p = plan(PORT, 48);
      p.amplitude = 16000;
      p.noise = 100;
      p.init = (i == 0);
      send_whole(p);
    end
    read_fields(PORT, row);
    info($sformatf("high SNR: set %0d, P * 256 / R %0d", row.set, (row.r > 0) ? row.p * 256 / row.r : -1));
    if (row.set < 6) fail($sformatf("set %0d at high SNR, expected SNR bin 6 or 7", row.set));

    // noise as strong as the signal
    low = 0;
    for (int i = 0; i < 4 && !low; i++) begin
      p = plan(PORT, 48);
      p.amplitude = 16000;
      p.noise = 16000;
      send_whole(p);
      read_fields(PORT, row);
      info($sformatf("SNR 1, burst %0d: set %0d, P * 256 / R %0d", i + 1, row.set,
                     (row.r > 0) ? row.p * 256 / row.r : -1));
      low = (row.set <= 1);
    end
    if (!low) fail($sformatf("set %0d after four bursts at SNR 1, expected SNR bin 0 or 1", row.set));
  endtask

  // est_nsc on every beat, and a receiver that finds the burst cut by a compute reset

  function automatic che_burst burst_of(che_plan p);
    if (!model.in_burst) return null;
    if (model.active.first_edge != p.first_cycle) return null;
    return model.active;
  endfunction

  task automatic test_nsc_cut();
    che_plan p;
    che_plan cut;
    che_burst cut_burst;
    che_burst whole_burst;
    che_burst gap_burst;
    load_set(0, SET_SMOOTH);
    load_set(7, SET_SHARP);
    enable_stream();
    send(plan(90, 12));
    send(plan(91, 37));
    send(plan(90, 12));

    // cut after about 100 of its 3264 estimates
    cut = plan(92, 816);
    send(cut);
    wait_started(cut, 1);
    cut_burst = burst_of(cut);
    if (cut_burst == null) begin
      fail("bench: the 816-subcarrier burst was not taken");
      return;
    end
    wait_started(cut, LATENCY + 100);
    assert_compute_reset();
    wait_cycles(8);
    if (cut_burst.received != 2) fail("receiver did not take the burst cut by the compute reset as cut");
    release_compute_reset();
    wait_cycles(RELEASE_CYCLES);
    enable_stream();

    // the same port whole, then a burst cut by a gap and ended by the next est_sop
    p = plan(92, 816);
    send(p);
    wait_started(p, 1);
    whole_burst = burst_of(p);
    p = plan(93, 20);
    p.beats = 30;
    p.gap = 2;
    send(p);
    wait_started(p, 1);
    gap_burst = burst_of(p);
    send(plan(94, 12));
    wait_drained();
    if (whole_burst == null || gap_burst == null) begin
      fail("bench: bursts after the reset not taken");
      return;
    end
    if (whole_burst.received != 1) fail("receiver did not take the 816-subcarrier burst as whole");
    if (gap_burst.received != 2) fail("receiver did not take the burst cut by a gap as cut");
    check_status();
    clear_status(4'b1111);
    read_row(92);
  endtask

  // running average of short bursts, and of a long burst followed by short ones

  task automatic test_short_average();
    localparam int QUIET = 64;
    che_fields_t start;
    che_fields_t row;
    che_fields_t x;
    che_plan p;
    real ideal;
    real ratio_p;
    real ratio_r;
    write_word(ADDRESS_WEIGHT, 32'd7);
    load_set(0, SET_SMOOTH);
    load_set(7, SET_SMOOTH);
    enable_stream();

    // the stored residual of 12-subcarrier bursts, then four times the noise power
    p = plan(110, 12, DATA_FLAT);
    p.amplitude = 8000;
    p.noise = QUIET;
    p.init = 1;
    send_whole(p);
    read_fields(110, start);
    ideal = real'(start.r);
    for (int i = 0; i < 8; i++) begin
      p = plan(110, 12, DATA_FLAT);
      p.amplitude = 8000;
      p.noise = 2 * QUIET;
      send_whole(p);
      x = scaled(model.last_sums[110]);
      ideal += (real'(x.r) - ideal) / 128.0;
    end
    read_fields(110, row);
    info($sformatf("stored R of nsc 12 at w 7: %0d, after eight bursts %0d, unrounded average %0.1f", start.r, row.r,
                   ideal));
    if (ideal < real'(start.r) + 8.0) fail("bench: the noisier bursts do not raise the unrounded average");
    if (real'(row.r - start.r) < (ideal - real'(start.r)) / 2.0)
      fail($sformatf("stored R moved from %0d to %0d in eight bursts, the unrounded average to %0.1f", start.r, row.r,
                     ideal));

    // the same statistics in one burst of 816 and three of 12
    write_word(ADDRESS_WEIGHT, 32'd2);
    p = plan(111, 816, DATA_FLAT);
    p.amplitude = 8000;
    p.noise = 2000;
    p.init = 1;
    send_whole(p);
    read_fields(111, start);
    for (int i = 0; i < 3; i++) begin
      p = plan(111, 12, DATA_FLAT);
      p.amplitude = 8000;
      p.noise = 2000;
      send_whole(p);
    end
    read_fields(111, row);
    ratio_p = real'(row.p) / real'(start.p);
    ratio_r = real'(row.r) / real'(start.r);
    info($sformatf("after three bursts of 12 on one of 816: P x %0.2f, R x %0.2f", ratio_p, ratio_r));
    if (ratio_p < 0.7 || ratio_p > 1.4 || ratio_r < 0.7 || ratio_r > 1.4)
      fail($sformatf("bursts of 12 after one of 816 moved P by %0.2f and R by %0.2f times", ratio_p, ratio_r));
  endtask

  // rst_n pulses in mid-burst: the shortest after which est_data reads 0, and one of a single cycle

  task automatic test_reset_pulses();
    che_plan p;
    write_word(ADDRESS_DEFAULT, 32'd11);
    load_set(11, SET_SHARP);
    enable_stream();
    send(plan(150, 12));
    p = plan(151, 60, DATA_FULL);
    send(p);
    wait_started(p, 100);
    junk_idle = 1;
    pulse_compute_reset(CLEAR_RESET_CYCLES);
    wait_cycles(RELEASE_CYCLES);
    write_word(ADDRESS_DEFAULT, 32'd11);
    enable_stream();
    send(plan(151, 16, DATA_FULL));
    wait_drained();

    p = plan(152, 60, DATA_FULL);
    send(p);
    wait_started(p, 100);
    pulse_compute_reset(1);
    wait_cycles(RELEASE_CYCLES);
    write_word(ADDRESS_DEFAULT, 32'd11);
    enable_stream();
    send(plan(152, 20));
    send(plan(150, 12));
    wait_drained();
    junk_idle = 0;
    for (int port = 150; port <= 152; port++) read_row(port);
  endtask

  // SNR_THRESHOLD[0] and DS_THRESHOLD[14] written back to back while an update selects its set, at a
  // sweep of offsets. Each pair turns both over, so the four register mixes give four different sets,
  // and the set must come from one of the three states that the writes step through.

  task automatic test_threshold_writes();
    localparam int PORT = 170;
    localparam int FIRST_OFFSET = 14;
    localparam int TRIALS = 8;
    che_plan p;
    che_transfer list [$];
    che_transfer t;
    che_fields_t fields;
    logic [15:0] ds_state [15];
    logic [15:0] snr_state [7];
    logic [15:0] snr_old;
    logic [15:0] ds_old;
    logic [127:0] row [4];
    int seen [4];
    int state;
    write_word(ADDRESS_DEFAULT, 32'd125);
    load_set(125, SET_SMOOTH);
    write_word(snr_address(0), 32'hffff);
    enable_stream();
    foreach (seen[i]) seen[i] = 0;
    for (int trial = 0; trial < TRIALS; trial++) begin
      snr_old = model.snr_threshold[0];
      ds_old = model.ds_threshold[14];
      p = plan(PORT, 12, DATA_FULL);
      p.init = 1;
      send(p);
      wait_finished(p);
      wait_cycles(FIRST_OFFSET + 2 * trial);
      list.delete();
      t = write_of(snr_address(0), {16'h0, ~snr_old});
      list.push_back(t);
      t = write_of(ds_address(14), {16'h0, ~ds_old});
      list.push_back(t);
      run_transfers(list);
      wait_credit(PORT);

      // rows of the states before, between and after the writes, and of the mix
      fields = scaled(model.last_sums[PORT]);
      for (int k = 0; k < 4; k++) begin
        ds_state = model.ds_threshold;
        snr_state = model.snr_threshold;
        if (k == 0 || k == 3) snr_state[0] = snr_old;
        if (k <= 1) ds_state[14] = ds_old;
        fields.set = select_set(fields, ds_state, snr_state);
        row[k] = pack_row(fields);
      end
      for (int k = 0; k < 4; k++)
        for (int j = 0; j < k; j++)
          if (row[k][6:0] == row[j][6:0]) fail($sformatf("bench: threshold states %0d and %0d give one set", j, k));

      t = read_of(row_address(PORT, 0));
      t.expect_error = 0;
      list.delete();
      list.push_back(t);
      run_transfers(list);
      state = -1;
      for (int k = 0; k < 4; k++) if (t.rdata === row[k][31:0]) state = k;
      if (state == 3)
        fail($sformatf("set %0d of port %0d mixes SNR_THRESHOLD[0] from before the writes with DS_THRESHOLD[14] %s",
                       t.rdata[6:0], PORT, "from after them"));
      else if (state < 0)
        fail($sformatf("row word 0 of port %0d is %h, expected %h, %h or %h", PORT, t.rdata, row[0][31:0], row[1][31:0],
                       row[2][31:0]));
      else
        seen[state]++;
      model.rows[PORT].settle(row[(state < 0) ? 2 : state]);
      model.stat_latch_key = -1;
    end
    info($sformatf("sets from the thresholds before the writes %0d times, between them %0d, after them %0d", seen[0],
                   seen[1], seen[2]));
    read_row(PORT);
  endtask

  // a threshold write met by a one-cycle compute reset, at a sweep of delays from its address phase,
  // so that the reset acts in the cycle in which the write is decoded
  task automatic test_reset_writes();
    che_transfer t;
    for (int delay = 0; delay < 10; delay++) begin
      t = write_of(ds_address(1), 32'h5a00 + delay);
      t.expect_error = 2;
      ahb_queue.push_back(t);
      while (!t.taken) @(negedge clk);
      wait_cycles(delay);
      pulse_compute_reset(1);
      while (!t.complete) @(negedge hclk);
      wait_cycles(12);
      check_word(ds_address(1));
    end
  endtask

  // thresholds a little beyond their ties for bursts whose sums are known before they are sent, so that a
  // product of the selection that is off by a small amount changes the set. Whether an error reaches the
  // compare depends on the operands, so four bursts with other data are tried.
  task automatic test_near_ties();
    localparam int PORT = 180;
    localparam int TRIALS = 4;
    che_plan p;
    che_fields_t x;
    longint a;
    longint b;
    longint m;
    longint threshold;
    write_word(ADDRESS_DEFAULT, 32'd26);
    load_set(26, SET_SMOOTH);
    enable_stream();
    for (int trial = 0; trial < TRIALS; trial++) begin
      p = plan(PORT, 12, DATA_CHANNEL);
      p.amplitude = 400;
      p.noise = 300;
      p.init = 1;
      make_data(p, rng);
      p.prepared = 1;
      x = model.predicted_fields(p.data, p.nsc, 26);
      a = abs_value(x.cr);
      b = abs_value(x.ci);
      m = (a > b) ? a + (b >> 1) : b + (a >> 1);

      // two SNR thresholds just fail and four delay-spread thresholds just count; the rest stay at 0
      for (int j = 0; j < 2; j++) begin
        threshold = (x.r > 0) ? (x.p * 256) / x.r + 1 + 2 * j : 16'hffff;
        write_word(snr_address(j), (threshold > 16'hffff) ? 32'hffff : 32'(threshold));
      end
      for (int i = 0; i < 4; i++) begin
        threshold = (x.p > 0) ? (m * 65536) / x.p + 1 + 3 * i : 0;
        write_word(ds_address(i), (threshold > 16'hffff) ? 32'hffff : 32'(threshold));
      end
      send(p);
      wait_drained();
      check_word(row_address(PORT, 0));
    end
  endtask

  // ties of +0.5 from two taps that cancel (+1 and -1 in 1/1024 on taps 0 and 4 of every variant), with
  // samples near multiples of 1024, so that the sign of the integer part needs a carry across its low bits
  task automatic test_cancel_ties();
    localparam int PORT = 190;
    localparam int SET = 27;
    che_plan p;
    int x [12];
    int offset;
    logic [511:0] beat [48];
    write_word(ADDRESS_DEFAULT, 32'(SET));
    for (int v = 0; v < VARIANTS; v++) load_word(v, SET, 64'h0fff_0000_0000_0001);
    enable_stream();
    foreach (beat[b]) beat[b] = '0;
    for (int sweep = 0; sweep < 4; sweep++) begin
      for (int lane = 0; lane < 16; lane++) begin
        for (int half = 0; half < 2; half++) begin
          for (int k = 4; k < 8; k++) begin
            offset = rng.range(0, 63);
            x[k] = 1024 * rng.range(-31, 30) + ((offset == 0) ? -1 : offset);
            x[k - 4] = x[k] + 512;
          end
          for (int k = 8; k < 12; k++) x[k] = rng.range(-32768, 32767);
          for (int k = 0; k < 12; k++) beat[12 * sweep + k][32 * lane + 16 * half +: 16] = 16'(x[k]);
        end
      end
    end
    p = plan(PORT, 12);
    p.init = 1;
    foreach (beat[b]) p.data.push_back(beat[b]);
    p.prepared = 1;
    send(p);
    wait_drained();
  endtask

  // coefficient transfers with the memories free, back to back and after idle gaps of every length up to
  // a dozen cycles, so that at the other hclk periods the address phases meet clk at many phases
  task automatic access_probe();
    che_transfer list [$];
    che_transfer t;
    logic [31:0] data;
    for (int gap = 0; gap < 12; gap++) begin
      list.delete();
      t = read_of(coef_address(4, 127, 0));
      if (!model.coef[4][127].known()) t.expect_error = 0;
      list.push_back(t);
      t = write_of(coef_address(4, 127, 0), rng.word());
      list.push_back(t);
      t = write_of(coef_address(4, 127, 1), rng.word());
      list.push_back(t);
      run_transfers(list);
      repeat (gap) @(negedge hclk);
      read_word(coef_address(4, 127, 0), data);
      repeat (4) @(negedge hclk);
    end
  endtask

  task automatic test_access_times();
    wait_drained();
    access_probe();
  endtask

  // tests joined by + run in turn, with a compute reset between them
  task automatic run_test();
    string names [$];
    int from;
    from = 0;
    for (int i = 0; i <= test.len(); i++) begin
      if (i == test.len() || test[i] == "+") begin
        names.push_back(test.substr(from, i - 1));
        from = i + 1;
      end
    end
    start_run();
    foreach (names[i]) begin
      if (i > 0) restart();
      info($sformatf("test %s", names[i]));
      case (names[i])
        "workload": test_workload();
        "reset_stream": test_reset_stream();
        "reset_ahb": test_reset_ahb();
        "rst_n_release": test_rst_n_release();
        "release_window": test_release_window();
        "hresetn_release": test_hresetn_release();
        "ahb_traffic": test_ahb_traffic();
        "min_bursts": test_min_bursts();
        "full_scale": test_full_scale();
        "default_set": test_default_set();
        "errors": test_errors();
        "error_pairs": test_error_pairs();
        "status_clear": test_status_clear();
        "ports": test_ports();
        "random": test_random();
        "ready_enable": test_ready_enable();
        "snr_select": test_snr_select();
        "nsc_cut": test_nsc_cut();
        "short_average": test_short_average();
        "reset_pulses": test_reset_pulses();
        "threshold_writes": test_threshold_writes();
        "access_times": test_access_times();
        "reset_writes": test_reset_writes();
        "near_ties": test_near_ties();
        "cancel_ties": test_cancel_ties();
        default: fail($sformatf("no test named %s", names[i]));
      endcase
    end
    end_run();
  endtask


  initial begin
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.0;
    if (!$value$plusargs("hclk_ns=%f", hclk_period)) hclk_period = 2.0;
    if (!$value$plusargs("hclk_phase_ns=%f", hclk_phase)) hclk_phase = 0.3;
    rng = new(seed * 1000 + 17);
    ahb_rng = new(seed * 7919 + 3);
    stream_rng = new(seed * 104729 + 11);
    cycle = 0;
    hcycle = 0;
    hreset_edges = 0;
    hclk_rise = 0.0;
    last_end = -1.0;
    resets_seen = 0;
    failures = 0;
    model_errors_seen = 0;
    idle_left = 0;
    sent = 0;
    junk_idle = 0;
    junk_offer = 0;
    junk_ahb = 0;
    beats_sent = 0;
    activity = 0;
    est_port_known = 0;
    est_nsc_known = 0;
    est_data_known = 0;
    est_data_cleared = 0;
    receiver_open = 0;
    receiver_whole = 0;
    receiver_cut = 0;
    offer_bursts = 0;
    offer_left = 0;
    credit_port_known = 0;
    est_beats = 0;
    beats_in_doubt = 0;
    beats_in_doubt_new = 0;
    credits_seen = 0;
    latency_min = 1 << 30;
    latency_max = -1;
    credit_delay_max = 0;
    trace_on = 0;
    address_taken = 0;
    first_error_cycle = 0;
    other_wait_left = 0;
    transfers_done = 0;
    foreach (port_locked[p]) port_locked[p] = 0;
    limit_ns = 400000.0;
    void'($value$plusargs("limit_ns=%f", limit_ns));
    clk = 1'b0;
    hclk = 1'b0;
    info($sformatf("test %s, seed %0d, clk %0.3f ns, hclk %0.3f ns", test, seed, clk_period, hclk_period));
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(hclk_phase);
        forever #(hclk_period / 2.0) hclk = ~hclk;
      end
      begin
        #(limit_ns);
        fail($sformatf("watchdog: run still going after %0.0f ns", limit_ns));
        $display("BENCH FAIL (watchdog)");
        $error("che_top_tb: watchdog");
        $finish;
      end
      run_test();
    join_none
  end

endmodule
