module che_tile_taps_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import che_model_pkg::*;
  import che_bench_pkg::*;

  localparam int BUILDS = 3;
  localparam int TILE_LATENCY = 12;
  localparam int COEF_DELAY = 4;
  localparam int STATS_DELAY = 4;

  logic clk;
  logic rst_n;
  logic lane_valid;
  logic lane_sop;
  logic lane_last;
  logic lane_first;
  logic [31:0] lane_data;
  logic [2:0] lane_variant [BUILDS];
  logic [59:0] coef_data [BUILDS];
  logic [31:0] est_data [BUILDS];
  logic st_valid [BUILDS];
  logic [31:0] st_data [BUILDS];
  logic [3:0] scan_out [BUILDS];

  for (genvar i = 0; i < BUILDS; i++) begin : g_tile
    che_tile #(.TAPS(3 + i)) u_tile (
      .clk          (clk),
      .rst_n        (rst_n),
      .lane_valid   (lane_valid),
      .lane_sop     (lane_sop),
      .lane_last    (lane_last),
      .lane_first   (lane_first),
      .lane_variant (lane_variant[i]),
      .lane_data    (lane_data),
      .coef_data    (coef_data[i]),
      .est_data     (est_data[i]),
      .st_valid     (st_valid[i]),
      .st_data      (st_data[i]),
      .scan_en      (1'b0),
      .scan_in      (4'h0),
      .scan_out     (scan_out[i])
    );
  end

  // a burst of one lane, with its words and expected results for each tap count
  class tile_burst;
    int nsc;
    logic [31:0] x [$];
    logic [63:0] words [BUILDS][5];
    logic [31:0] y [$];
    logic [31:0] sums [BUILDS][4];
    int gap;

    // subcarrier of the impulse in every sweep, or -1
    int impulse;
  endclass

  class beat_item;
    longint due;
    tile_burst burst;
    int beat;
  endclass

  class stats_item;
    longint due;
    tile_burst burst;
  endclass

  che_random rng;
  longint unsigned seed;
  longint cycle;
  int failures;
  longint beats_checked;
  longint stats_checked;
  longint ties;
  longint saturations;
  longint four_tap_checks;
  longint four_tap_failures;

  tile_burst bursts [$];
  tile_burst current;
  int sent;
  int idle_left;
  beat_item coef_queue [$];
  beat_item est_queue [$];
  stats_item stats_queue [$];
  bit running;

  function automatic void fail(string message);
    failures++;
    if (failures <= 40) $display("[%0t] FAIL cycle %0d: %s", $realtime, cycle, message);
  endfunction

  // expected estimates and statistics of every build

  // estimates of all builds in one queue, because Verilator 5.046 merges the queues of an array of queues
  function automatic logic [31:0] expected(tile_burst b, int build, int beat);
    return b.y[build * 4 * b.nsc + beat];
  endfunction

  function automatic void prepare(tile_burst b);
    logic [31:0] sweep [$];
    logic [31:0] y [$];
    logic [63:0] words [5];
    che_sums sums;
    logic [31:0] estimate;
    int n;
    int k;
    n = b.nsc;
    b.y.delete();
    for (int i = 0; i < BUILDS; i++) begin
      for (int t = 0; t < 5; t++) words[t] = b.words[i][t];
      for (int a = 0; a < 4; a++) begin
        sweep.delete();
        for (int k = 0; k < n; k++) sweep.push_back(b.x[a * n + k]);
        fir_sweep(sweep, n, 3 + i, words, y);
        foreach (y[k]) b.y.push_back(y[k]);
      end
      sums = new();
      for (int beat = 0; beat < 4 * n; beat++) begin
        k = beat % n;
        sums.add(expected(b, i, beat), (k > 0) ? expected(b, i, beat - 1) : 32'h0, k == 0);
        sums.add_residual(b.x[beat - k + lower_neighbour(k)], b.x[beat], b.x[beat - k + upper_neighbour(k, n)]);
      end
      b.sums[i][0] = sums.p[31:0];
      b.sums[i][1] = sums.cr[31:0];
      b.sums[i][2] = sums.ci[31:0];
      b.sums[i][3] = sums.r[31:0];
      if (sums.p >= (longint'(1) << 27) || sums.r >= (longint'(1) << 31) || sums.cr >= (longint'(1) << 27) ||
          sums.cr < -(longint'(1) << 27) || sums.ci >= (longint'(1) << 27) || sums.ci < -(longint'(1) << 27))
        fail("bench: single-lane sums beyond their stated widths");
    end
    // count what the run exercises
    for (int i = 0; i < BUILDS; i++) begin
      for (int beat = 0; beat < 4 * n; beat++) begin
        estimate = expected(b, i, beat);
        if (estimate[31:16] == 16'h7fff || estimate[31:16] == 16'h8000) saturations++;
      end
    end
    for (int i = 0; i < BUILDS; i++) ties += tie_count(b, 3 + i);
  endfunction

  // sums that lie exactly halfway between two results
  function automatic longint tie_count(tile_burst b, int taps);
    longint count;
    longint sum;
    logic signed [15:0] sample;
    int n;
    int k;
    int start;
    count = 0;
    n = b.nsc;
    for (int beat = 0; beat < 4 * n; beat++) begin
      k = beat % n;
      start = window_start(k, n, taps);
      for (int part = 0; part < 2; part++) begin
        sum = 0;
        for (int t = 0; t < taps; t++) begin
          sample = b.x[beat - k + start + t][16 * part +: 16];
          sum += tap_of(b.words[taps - 3][k - start], t) * longint'(sample);
        end
        if ((sum & 1023) == 512) count++;
      end
    end
    return count;
  endfunction

  function automatic tile_burst make_burst(int nsc, data_kind_t kind, set_kind_t set_kind, int gap,
                                           logic [31:0] constant = 32'h0);
    tile_burst b;
    che_plan p;
    b = new();
    b.nsc = nsc;
    b.gap = gap;
    b.impulse = -1;
    p = new(0, nsc, kind);
    p.constant = constant;
    p.amplitude = rng.range(1000, 32000);
    p.noise = rng.range(0, 3000);
    make_data(p, rng);
    foreach (p.data[beat]) b.x.push_back(p.data[beat][31:0]);
    for (int i = 0; i < BUILDS; i++)
      for (int v = 0; v < 5; v++) b.words[i][v] = set_word(set_kind, v, 3 + i, rng);
    prepare(b);
    return b;
  endfunction

  // the four-tap windows as the interface states them: x[0] to x[3] at the lower edge, with variant 1 for k = 1,
  // x[k-2] to x[k+1] in the middle and x[n-4] to x[n-1] for k = n-1
  function automatic void four_tap_window(int k, int n, output int start, output int variant);
    if (k == 0) begin
      start = 0;
      variant = 0;
    end else if (k == 1) begin
      start = 0;
      variant = 1;
    end else if (k == n - 1) begin
      start = n - 4;
      variant = 3;
    end else begin
      start = k - 2;
      variant = 2;
    end
  endfunction

  // a tap that names its variant and its place, 100 v + 10 t + 7
  function automatic int marked_tap(int v, int t);
    return 100 * v + 10 * t + 7;
  endfunction

  // 8192 at subcarrier m of every sweep, so that an estimate is eight times the tap that met it
  function automatic tile_burst impulse_burst(int nsc, int m);
    tile_burst b;
    b = new();
    b.nsc = nsc;
    b.gap = 2;
    b.impulse = m;
    for (int beat = 0; beat < 4 * nsc; beat++) b.x.push_back((beat % nsc == m) ? {16'sd8192, -16'sd8192} : 32'h0);
    for (int i = 0; i < BUILDS; i++)
      for (int v = 0; v < 5; v++) begin
        b.words[i][v] = '0;
        for (int t = 0; t < 3 + i; t++) b.words[i][v][12 * t +: 12] = 12'(marked_tap(v, t));
      end
    prepare(b);
    return b;
  endfunction

  function automatic void check_four_taps(beat_item item, logic [31:0] seen);
    int n;
    int k;
    int start;
    int variant;
    int tap;
    logic [31:0] want;
    n = item.burst.nsc;
    k = item.beat % n;
    four_tap_window(k, n, start, variant);
    if (variant_of(k, n, 4) != variant || window_start(k, n, 4) != start)
      fail($sformatf("bench: the model's four-tap window at k %0d is not the stated one", k));
    tap = item.burst.impulse - start;
    want = 32'h0;
    if (tap >= 0 && tap < 4) begin
      want[31:16] = 16'(8 * marked_tap(variant, tap));
      want[15:0] = 16'(-8 * marked_tap(variant, tap));
    end
    four_tap_checks++;
    if (seen !== want) begin
      four_tap_failures++;
      fail($sformatf("4 taps, nsc %0d, impulse at %0d, k %0d: est_data %h, expected %h from variant %0d, window x[%0d] to x[%0d]",
                     n, item.burst.impulse, k, seen, want, variant, start, start + 3));
    end
  endfunction

  // stimulus and checks, on the falling edge

  function automatic void check_outputs();
    beat_item item;
    stats_item stats;
    int index;
    for (int i = 0; i < BUILDS; i++) if (scan_out[i] !== 4'h0) fail($sformatf("scan_out of the %0d-tap tile not zero", 3 + i));
    while (est_queue.size() > 0 && est_queue[0].due <= cycle) begin
      item = est_queue.pop_front();
      if (item.burst.impulse >= 0) check_four_taps(item, est_data[1]);
      for (int i = 0; i < BUILDS; i++) begin
        if (est_data[i] !== expected(item.burst, i, item.beat))
          fail($sformatf("%0d taps, nsc %0d, beat %0d (k %0d): est_data %h, expected %h", 3 + i, item.burst.nsc,
                         item.beat, item.beat % item.burst.nsc, est_data[i], expected(item.burst, i, item.beat)));
      end
      beats_checked++;
    end
    index = -1;
    if (stats_queue.size() > 0 && cycle >= stats_queue[0].due) index = int'(cycle - stats_queue[0].due);
    for (int i = 0; i < BUILDS; i++) begin
      if (index >= 0) begin
        if (st_valid[i] !== 1'b1) fail($sformatf("%0d taps: st_valid low on statistics beat %0d", 3 + i, index));
        if (st_data[i] !== stats_queue[0].burst.sums[i][index])
          fail($sformatf("%0d taps, nsc %0d: statistics beat %0d is %h, expected %h", 3 + i, stats_queue[0].burst.nsc,
                         index, st_data[i], stats_queue[0].burst.sums[i][index]));
      end else if (st_valid[i] !== 1'b0) begin
        fail($sformatf("%0d taps: st_valid %b outside a statistics beat", 3 + i, st_valid[i]));
      end
    end
    if (index == 3) begin
      void'(stats_queue.pop_front());
      stats_checked++;
    end
  endfunction

  function automatic void drive_inputs();
    beat_item item;
    stats_item stats;
    int k;
    int n;
    longint edge_now;
    edge_now = cycle + 1;

    if (current == null) begin
      if (idle_left == 0 && bursts.size() > 0 && running) begin
        current = bursts.pop_front();
        sent = 0;
      end
    end

    if (current != null) begin
      n = current.nsc;
      k = sent % n;
      lane_valid = 1'b1;
      lane_sop = (sent == 0);
      lane_last = (sent == 4 * n - 1);
      lane_first = (k == 0);
      lane_data = current.x[sent];
      for (int i = 0; i < BUILDS; i++) lane_variant[i] = 3'(variant_of(k, n, 3 + i));
      item = new();
      item.due = edge_now + TILE_LATENCY;
      item.burst = current;
      item.beat = sent;
      est_queue.push_back(item);
      item = new();
      item.due = edge_now + COEF_DELAY;
      item.burst = current;
      item.beat = sent;
      coef_queue.push_back(item);
      sent++;
      if (sent == 4 * n) begin
        stats = new();
        stats.due = edge_now + TILE_LATENCY + STATS_DELAY;
        stats.burst = current;
        stats_queue.push_back(stats);
        idle_left = current.gap;
        current = null;
      end
    end else begin
      if (idle_left > 0) idle_left--;
      lane_valid = 1'b0;
      lane_sop = 1'b0;
      lane_last = 1'b0;
      lane_first = 1'b0;
      lane_data = rng.word();
      for (int i = 0; i < BUILDS; i++) lane_variant[i] = 3'd0;
    end

    // each word four cycles after its beat, anything between
    if (coef_queue.size() > 0 && coef_queue[0].due == edge_now) begin
      item = coef_queue.pop_front();
      n = item.burst.nsc;
      k = item.beat % n;
      for (int i = 0; i < BUILDS; i++) coef_data[i] = item.burst.words[i][variant_of(k, n, 3 + i)][59:0];
    end else begin
      for (int i = 0; i < BUILDS; i++) begin
        coef_data[i][59:32] = rng.word();
        coef_data[i][31:0] = rng.word();
      end
    end
  endfunction

  always @(posedge clk) cycle++;

  always @(negedge clk) begin
    if (rst_n === 1'b1) check_outputs();
    drive_inputs();
  end

  initial begin
    data_kind_t kinds [4];
    set_kind_t sets [7];
    data_kind_t kind;
    set_kind_t set;
    int nsc;
    int gap;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng = new(seed * 31 + 5);
    kinds = '{DATA_CHANNEL, DATA_FULL, DATA_EXTREME, DATA_ODD};
    sets = '{SET_SMOOTH, SET_SHARP, SET_RANDOM, SET_IDENTITY, SET_LOW, SET_HIGH, SET_HALF};
    cycle = 0;
    failures = 0;
    beats_checked = 0;
    stats_checked = 0;
    ties = 0;
    saturations = 0;
    four_tap_checks = 0;
    four_tap_failures = 0;
    sent = 0;
    idle_left = 0;
    running = 0;
    clk = 1'b0;
    rst_n = 1'b0;
    lane_valid = 1'b0;
    lane_sop = 1'b0;
    lane_last = 1'b0;
    lane_first = 1'b0;
    lane_data = '0;
    foreach (lane_variant[i]) lane_variant[i] = 3'd0;
    foreach (coef_data[i]) coef_data[i] = '0;

    // an impulse at each subcarrier of the edges and the middle
    for (int m = 0; m < 12; m++) bursts.push_back(impulse_burst(12, m));
    bursts.push_back(impulse_burst(40, 20));

    // minimum bursts alone and back to back, then mixed lengths, sets and gaps
    for (int j = 0; j < 6; j++) bursts.push_back(make_burst(12, kinds[j % 4], sets[j % 7], (j < 3) ? 20 : 0));
    for (int j = 0; j < 40; j++) begin
      nsc = rng.range(12, 60);
      kind = kinds[rng.range(0, 3)];
      set = sets[rng.range(0, 6)];
      gap = rng.chance(60) ? 0 : rng.range(1, 6);
      bursts.push_back(make_burst(nsc, kind, set, gap));
    end
    bursts.push_back(make_burst(12, DATA_ODD, SET_HALF, 0));
    bursts.push_back(make_burst(816, DATA_CONSTANT, SET_LOW, 0, 32'h7fff_7fff));
    bursts.push_back(make_burst(816, DATA_ROTATE, SET_IDENTITY, 3));
    bursts.push_back(make_burst(30, DATA_FULL, SET_RANDOM, 30));

    fork
      forever #0.5 clk = ~clk;
      begin
        #200000;
        fail("watchdog");
        $display("BENCH FAIL (watchdog)");
        $error("che_tile_taps_tb: watchdog");
        $finish;
      end
    join_none
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    running = 1;
    while (bursts.size() > 0 || current != null || est_queue.size() > 0 || stats_queue.size() > 0) @(negedge clk);
    repeat (8) @(negedge clk);
    $display("[%0t] %0d estimate beats and %0d statistics blocks checked at 3, 4 and 5 taps, %0d saturated, %0d ties",
             $realtime, beats_checked, stats_checked, saturations, ties);
    $display("[%0t] %0d four-tap estimates checked against the stated windows, %0d wrong", $realtime, four_tap_checks,
             four_tap_failures);
    if (four_tap_checks != 12 * 48 + 160) fail("bench: not every impulse estimate was checked");
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d failures)", failures);
      $error("che_tile_taps_tb: %0d failures", failures);
    end
    $finish;
  end

endmodule
