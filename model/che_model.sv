package che_model_pkg;

  localparam int LANES = 16;
  localparam int PORTS = 256;
  localparam int SETS = 128;
  localparam int VARIANTS = 5;
  localparam int NSC_MIN = 12;
  localparam int NSC_MAX = 816;
  localparam int LATENCY = 16;
  localparam int CREDIT_LIMIT = 64;
  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  localparam logic [31:0] ID_VALUE = 32'h4348_4501;

  // status flag bits
  localparam int FLAG_GAP = 0;
  localparam int FLAG_SOP = 1;
  localparam int FLAG_NSC = 2;
  localparam int FLAG_BUSY = 3;

  // an error in the beat at edge t sets its flag at edge t + 2
  localparam int FLAG_DELAY = 2;

  // window and variant

  function automatic int window_start(int k, int n, int taps);
    int s;
    s = k - taps / 2;
    if (s > n - taps) s = n - taps;
    if (s < 0) s = 0;
    return s;
  endfunction

  function automatic int variant_of(int k, int n, int taps);
    return k - window_start(k, n, taps);
  endfunction

  // fir with rounding and saturation

  function automatic longint tap_of(logic [63:0] word, int t);
    logic signed [11:0] c;
    c = word[12 * t +: 12];
    return longint'(c);
  endfunction

  function automatic longint round_shift(longint sum);
    return (sum + 512 - ((sum < 0) ? 1 : 0)) >>> 10;
  endfunction

  function automatic logic [15:0] saturate(longint y);
    if (y > 32767) return 16'h7fff;
    if (y < -32768) return 16'h8000;
    return y[15:0];
  endfunction

  // window holds x[s] to x[s+taps-1] of one lane, I in [31:16], Q in [15:0]
  function automatic logic [31:0] fir_sample(logic [63:0] word, int taps, logic [31:0] window [5]);
    longint sum_i;
    longint sum_q;
    logic signed [15:0] xi;
    logic signed [15:0] xq;
    sum_i = 0;
    sum_q = 0;
    for (int t = 0; t < taps; t++) begin
      xi = window[t][31:16];
      xq = window[t][15:0];
      sum_i += tap_of(word, t) * longint'(xi);
      sum_q += tap_of(word, t) * longint'(xq);
    end
    return {saturate(round_shift(sum_i)), saturate(round_shift(sum_q))};
  endfunction

  // estimates of one sweep of one lane, x[0] to x[n-1], with one word a variant
  function automatic void fir_sweep(ref logic [31:0] x [$], input int n, input int taps,
                                    ref logic [63:0] words [5], ref logic [31:0] y [$]);
    logic [31:0] window [5];
    int s;
    y.delete();
    for (int k = 0; k < n; k++) begin
      s = window_start(k, n, taps);
      for (int t = 0; t < 5; t++) window[t] = (t < taps) ? x[s + t] : 32'h0;
      y.push_back(fir_sample(words[k - s], taps, window));
    end
  endfunction

  // statistics on the top eight bits

  function automatic longint top8(logic [15:0] value);
    logic signed [7:0] b;
    b = value[15:8];
    return longint'(b);
  endfunction

  class che_sums;
    int nsc;
    longint p;
    longint cr;
    longint ci;
    longint r;

    function void clear();
      p = 0;
      cr = 0;
      ci = 0;
      r = 0;
    endfunction

    function new();
      nsc = NSC_MAX;
      clear();
    endfunction

    // previous is the estimate of k-1 in the same sweep, used when first is low
    function void add(logic [31:0] est, logic [31:0] previous, bit first);
      longint ei;
      longint eq;
      longint pi;
      longint pq;
      ei = top8(est[31:16]);
      eq = top8(est[15:0]);
      p += ei * ei + eq * eq;
      if (!first) begin
        pi = top8(previous[31:16]);
        pq = top8(previous[15:0]);
        cr += ei * pi + eq * pq;
        ci += eq * pi - ei * pq;
      end
    endfunction

    // residual of input x against its neighbours in the sweep
    function void add_residual(logic [31:0] lower, logic [31:0] x, logic [31:0] upper);
      longint di;
      longint dq;
      di = 2 * top8(x[31:16]) - top8(lower[31:16]) - top8(upper[31:16]);
      dq = 2 * top8(x[15:0]) - top8(lower[15:0]) - top8(upper[15:0]);
      r += di * di + dq * dq;
    endfunction

    function void accumulate(che_sums other);
      p += other.p;
      cr += other.cr;
      ci += other.ci;
      r += other.r;
    endfunction
  endclass

  // neighbours of subcarrier k in a sweep of n, mirrored at the band edges
  function automatic int lower_neighbour(int k);
    return (k == 0) ? 1 : k - 1;
  endfunction

  function automatic int upper_neighbour(int k, int n);
    return (k == n - 1) ? n - 2 : k + 1;
  endfunction

  // largest g with n * 2^g <= 816
  function automatic int scale_shift(int n);
    int g;
    g = 0;
    while (n * (2 << g) <= NSC_MAX) g++;
    return g;
  endfunction

  // statistics row

  typedef struct {
    longint p;
    longint cr;
    longint ci;
    longint r;
    int set;
  } che_fields_t;

  function automatic longint field_unsigned(logic [127:0] row, int low, int width);
    longint value;
    value = 0;
    for (int b = 0; b < width; b++) value[b] = row[low + b];
    return value;
  endfunction

  function automatic longint field_signed(logic [127:0] row, int low, int width);
    longint value;
    value = field_unsigned(row, low, width);
    if (value[width - 1]) value = value - (longint'(1) << width);
    return value;
  endfunction

  function automatic che_fields_t unpack_row(logic [127:0] row);
    che_fields_t f;
    f.set = int'(row[6:0]);
    f.p = field_unsigned(row, 8, 29);
    f.cr = field_signed(row, 37, 30);
    f.ci = field_signed(row, 67, 30);
    f.r = field_unsigned(row, 97, 31);
    return f;
  endfunction

  function automatic logic [127:0] pack_row(che_fields_t f);
    logic [127:0] row;
    row = '0;
    row[6:0] = f.set[6:0];
    row[36:8] = f.p[28:0];
    row[66:37] = f.cr[29:0];
    row[96:67] = f.ci[29:0];
    row[127:97] = f.r[30:0];
    return row;
  endfunction

  function automatic longint abs_value(longint value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic longint average(longint stored, longint fresh, int weight);
    return stored + ((fresh - stored) >>> weight);
  endfunction

  function automatic int select_set(che_fields_t f, logic [15:0] ds_threshold [15],
                                    logic [15:0] snr_threshold [7]);
    longint a;
    longint b;
    longint m;
    int ds_bin;
    int snr_bin;
    a = abs_value(f.cr);
    b = abs_value(f.ci);
    m = (a > b) ? a + (b >> 1) : b + (a >> 1);
    ds_bin = 0;
    for (int i = 0; i < 15; i++)
      if (m * 65536 < longint'(ds_threshold[i]) * f.p) ds_bin++;
    snr_bin = 0;
    for (int j = 0; j < 7; j++)
      if (f.p * 256 >= longint'(snr_threshold[j]) * f.r) snr_bin++;
    return ds_bin * 8 + snr_bin;
  endfunction

  // burst sums at the scale of the longest burst and the widths of the row
  function automatic che_fields_t scaled(che_sums sums);
    che_fields_t x;
    int g;
    g = scale_shift(sums.nsc);
    x.p = (sums.p << g) >> 2;
    x.cr = (sums.cr << g) >>> 2;
    x.ci = (sums.ci << g) >>> 2;
    x.r = (sums.r << g) >> 4;
    x.set = 0;
    return x;
  endfunction

  function automatic bit fits_row(che_fields_t x);
    if (x.p < 0 || x.p >= (longint'(1) << 29)) return 0;
    if (x.cr < -(longint'(1) << 29) || x.cr >= (longint'(1) << 29)) return 0;
    if (x.ci < -(longint'(1) << 29) || x.ci >= (longint'(1) << 29)) return 0;
    if (x.r < 0 || x.r >= (longint'(1) << 31)) return 0;
    return 1;
  endfunction

  // the update of one port from the burst sums
  function automatic logic [127:0] update_row(che_sums sums, logic [127:0] stored, bit fresh, int weight,
                                              logic [15:0] ds_threshold [15],
                                              logic [15:0] snr_threshold [7]);
    che_fields_t x;
    che_fields_t s;
    che_fields_t n;
    x = scaled(sums);
    if (fresh) begin
      n = x;
    end else begin
      s = unpack_row(stored);
      n.p = average(s.p, x.p, weight);
      n.cr = average(s.cr, x.cr, weight);
      n.ci = average(s.ci, x.ci, weight);
      n.r = average(s.r, x.r, weight);
    end
    n.set = select_set(n, ds_threshold, snr_threshold);
    return pack_row(n);
  endfunction

  // a memory word whose writes are known only within a window of cycles

  class che_versions;
    logic [127:0] value [$];
    longint earliest [$];
    longint latest [$];
    int seen;

    // an ahb row write that met an update leaves one of these until a read settles it, kept in this class
    // because the queues of an array of queues are merged by Verilator 5.046
    logic [127:0] unresolved [$];

    function new();
      seen = 0;
    endfunction

    function bit known();
      return value.size() > 0;
    endfunction

    function void write(logic [127:0] data, longint first, longint last);
      value.push_back(data);
      earliest.push_back(first);
      latest.push_back(last);
      while (value.size() > 6) begin
        void'(value.pop_front());
        void'(earliest.pop_front());
        void'(latest.pop_front());
        seen = (seen > 0) ? seen - 1 : 0;
      end
    endfunction

    function void close(longint last);
      if (value.size() > 0) latest[value.size() - 1] = last;
    endfunction

    function void settle(logic [127:0] data);
      value.delete();
      earliest.delete();
      latest.delete();
      seen = 0;
      write(data, 0, 0);
    endfunction

    function logic [127:0] current();
      return value[value.size() - 1];
    endfunction

    // versions a read somewhere in cycles first to last may return, oldest first
    function void candidates(longint first, longint last, output int index [$]);
      index.delete();
      for (int v = 0; v < value.size(); v++) begin
        if (v > 0 && earliest[v] > last) break;
        if (v + 1 < value.size() && latest[v + 1] < first) continue;
        index.push_back(v);
      end
    endfunction
  endclass

  // bursts and the items that the outputs are checked against

  class che_burst;
    int id;
    int port;
    int nsc;
    int set;
    bit fresh;
    longint first_edge;
    longint last_edge;
    logic [511:0] x [$];
    logic [511:0] est [];
    bit cut;
    bit complete;
    int checked;

    // estimates dropped by a compute reset, or left to chance by it
    bit abandoned;
    bit in_doubt;

    // how a receiver took it: 0 not yet, 1 whole, 2 cut
    int received;

    function new(int id, int port, int nsc, int set, bit fresh, longint cycle);
      this.id = id;
      this.port = port;
      this.nsc = nsc;
      this.set = set;
      this.fresh = fresh;
      first_edge = cycle;
      last_edge = cycle;
      est = new[4 * nsc];
      cut = 0;
      complete = 0;
      checked = 0;
      abandoned = 0;
      in_doubt = 0;
      received = 0;
    endfunction
  endclass

  class che_est_item;
    che_burst burst;
    int beat;
    longint due;
    bit optional;
  endclass

  class che_credit_item;
    che_burst burst;
    int port;
    longint earliest;
    longint deadline;
    bit optional;
  endclass

  typedef enum int {AHB_OKAY = 0, AHB_ERROR = 1} che_resp_t;

  typedef enum int {MAP_NONE, MAP_ID, MAP_WEIGHT, MAP_DEFAULT, MAP_STATUS, MAP_CONTROL, MAP_DS, MAP_SNR, MAP_COEF,
                    MAP_STAT} map_t;

  // the block at transaction level

  class che_model;
    int taps;
    string last_error;
    int errors;

    // memories and the history flags
    che_versions coef [VARIANTS][SETS];
    che_versions rows [PORTS];
    bit history [PORTS];

    // registers
    logic [2:0] weight;
    logic [6:0] default_set;
    logic [3:0] flags;
    longint flag_edge [4];
    logic [7:0] error_port;
    bit enable;
    logic [15:0] ds_threshold [15];
    logic [15:0] snr_threshold [7];

    // staging and read latches of the two memories
    bit coef_staged;
    int coef_stage_key;
    logic [31:0] coef_stage_word;
    int stat_stage_key;
    bit [2:0] stat_stage_mask;
    logic [31:0] stat_stage_word [3];
    int coef_latch_key;
    logic [127:0] coef_latch [$];
    int stat_latch_key;
    logic [127:0] stat_latch [$];

    // stream
    bit in_burst;
    che_burst active;
    int next_id;
    bit outstanding [PORTS];
    che_burst open_update [PORTS];
    che_est_item est_queue [$];
    che_credit_item credit_queue [$];
    longint accepted_bursts;
    longint completed_bursts;
    longint error_events;
    int set_uses [SETS];

    che_sums last_sums [PORTS];
    bit last_fresh [PORTS];

    // the ahb write in flight
    map_t write_kind;
    int write_index;
    int write_word;
    logic [31:0] write_data;
    logic [127:0] write_row;
    longint write_start;

    function new(int taps = 5);
      this.taps = taps;
      for (int v = 0; v < VARIANTS; v++)
        for (int s = 0; s < SETS; s++) coef[v][s] = new();
      for (int p = 0; p < PORTS; p++) rows[p] = new();
      errors = 0;
      next_id = 0;
      accepted_bursts = 0;
      foreach (set_uses[s]) set_uses[s] = 0;
      completed_bursts = 0;
      error_events = 0;
      compute_reset(0);
    endfunction

    function void fail(string message);
      last_error = message;
      errors++;
    endfunction

    // resets

    function void reset_registers();
      weight = 3'd3;
      default_set = 7'd0;
      flags = 4'd0;
      error_port = 8'd0;
      enable = 0;
      foreach (ds_threshold[i]) ds_threshold[i] = 16'd0;
      foreach (snr_threshold[j]) snr_threshold[j] = 16'd0;
    endfunction

    function void clear_staging();
      coef_staged = 0;
      coef_stage_key = -1;
      stat_stage_key = -1;
      stat_stage_mask = 3'b000;
    endfunction

    // rst_n asserted for the edge at cycle, after which outputs may run on for two edges
    function void compute_reset(longint cycle);
      che_est_item keep [$];
      che_credit_item keep_credit [$];
      reset_registers();
      clear_staging();
      coef_latch_key = -1;
      stat_latch_key = -1;
      for (int p = 0; p < PORTS; p++) begin
        history[p] = 0;
        outstanding[p] = 0;
        if (open_update[p] != null) rows[p].close(NEVER);
        open_update[p] = null;
      end
      if (in_burst) active.abandoned = 1;
      in_burst = 0;
      active = null;
      foreach (est_queue[i])
        if (est_queue[i].due <= cycle + 1) begin
          est_queue[i].optional = 1;
          est_queue[i].burst.in_doubt = 1;
          keep.push_back(est_queue[i]);
        end else begin
          est_queue[i].burst.abandoned = 1;
        end
      est_queue = keep;
      foreach (credit_queue[i]) begin
        credit_queue[i].optional = 1;
        credit_queue[i].deadline = cycle + 1;
        keep_credit.push_back(credit_queue[i]);
      end
      credit_queue = keep_credit;
    endfunction

    function void ahb_reset();
      clear_staging();
    endfunction

    // header and beats, for every edge at which ls_ready was high

    function void flag(int bit_index, int port, longint cycle);
      flags[bit_index] = 1'b1;
      flag_edge[bit_index] = cycle + FLAG_DELAY;
      error_port = port[7:0];
      error_events++;
    endfunction

    function void cut_burst();
      active.cut = 1;
      outstanding[active.port] = 0;
      in_burst = 0;
      active = null;
    endfunction

    function void take_beat(longint cycle, logic [511:0] data);
      che_est_item item;
      item = new();
      item.burst = active;
      item.beat = active.x.size();
      item.due = cycle + LATENCY;
      item.optional = 0;
      active.x.push_back(data);
      active.last_edge = cycle;
      est_queue.push_back(item);
      if (active.x.size() == 4 * active.nsc) begin
        active.complete = 1;
        in_burst = 0;
        active = null;
      end
    endfunction

    function void header(longint cycle, int port, int nsc, bit init, logic [511:0] data);
      int set;
      bit fresh;
      if (nsc < NSC_MIN || nsc > NSC_MAX) begin
        flag(FLAG_NSC, port, cycle);
        return;
      end
      if (outstanding[port]) begin
        flag(FLAG_BUSY, port, cycle);
        return;
      end
      if (rows[port].unresolved.size() > 0) fail($sformatf("bench: header of port %0d before its row was read back", port));
      fresh = !history[port] || init;
      set = fresh ? int'(default_set) : int'(rows[port].current() & 128'h7f);
      active = new(next_id++, port, nsc, set, fresh, cycle);
      in_burst = 1;
      outstanding[port] = 1;
      accepted_bursts++;
      set_uses[set]++;
      take_beat(cycle, data);
    endfunction

    function void stream_beat(longint cycle, bit valid, bit sop, int port, int nsc, bit init, logic [511:0] data);
      if (in_burst) begin
        if (!valid) begin
          flag(FLAG_GAP, active.port, cycle);
          cut_burst();
          return;
        end
        if (sop) begin
          flag(FLAG_SOP, active.port, cycle);
          cut_burst();
          header(cycle, port, nsc, init, data);
          return;
        end
        take_beat(cycle, data);
        return;
      end
      if (valid && sop) header(cycle, port, nsc, init, data);
    endfunction

    // estimates

    // coefficient word candidates for a beat that entered at cycle, oldest first
    function void word_candidates(int set, int v, longint cycle, output int index [$]);
      coef[v][set].candidates(cycle, cycle + LATENCY, index);
    endfunction

    // expected estimate beat; defined is low where the window reaches beyond a cut
    function void expect_estimate(che_est_item item, output logic [511:0] value [$], output int version [$],
                                  output bit defined);
      che_burst b;
      int n;
      int sweep;
      int k;
      int s;
      int v;
      int index [$];
      logic [31:0] window [5];
      logic [511:0] beat;
      b = item.burst;
      n = b.nsc;
      sweep = item.beat / n;
      k = item.beat % n;
      s = window_start(k, n, taps);
      v = k - s;
      value.delete();
      version.delete();
      defined = (sweep * n + s + taps - 1) < b.x.size();
      if (!defined) return;
      if (!coef[v][b.set].known()) begin
        fail($sformatf("bench: set %0d variant %0d used before it was loaded", b.set, v));
        defined = 0;
        return;
      end
      word_candidates(b.set, v, item.due - LATENCY, index);
      foreach (index[c]) begin
        for (int lane = 0; lane < LANES; lane++) begin
          for (int t = 0; t < 5; t++)
            window[t] = (t < taps) ? b.x[sweep * n + s + t][32 * lane +: 32] : 32'h0;
          beat[32 * lane +: 32] = fir_sample(coef[v][b.set].value[index[c]][63:0], taps, window);
        end
        value.push_back(beat);
        version.push_back(index[c]);
      end
    endfunction

    // the estimate of item as checked, with the word versions it agrees with
    function void estimate_checked(che_est_item item, logic [511:0] value, int agree [$], longint cycle);
      che_burst b;
      che_versions word;
      int n;
      int k;
      int s;
      int chosen;
      b = item.burst;
      b.est[item.beat] = value;
      b.checked++;
      if (agree.size() > 0) begin
        n = b.nsc;
        k = item.beat % n;
        s = window_start(k, n, taps);
        word = coef[k - s][b.set];
        chosen = -1;
        foreach (agree[c]) if (chosen < 0 && agree[c] >= word.seen) chosen = agree[c];
        if (chosen < 0)
          fail($sformatf("port %0d beat %0d read an older coefficient word after a newer one", b.port, item.beat));
        else
          word.seen = chosen;
      end
      if (b.complete && b.checked == 4 * b.nsc) update(b, cycle);
    endfunction

    function che_sums burst_sums(che_burst b);
      che_sums total;
      int n;
      int k;
      int base;
      total = new();
      n = b.nsc;
      total.nsc = n;
      for (int beat = 0; beat < 4 * n; beat++) begin
        k = beat % n;
        base = beat - k;
        for (int lane = 0; lane < LANES; lane++) begin
          total.add(b.est[beat][32 * lane +: 32], (k > 0) ? b.est[beat - 1][32 * lane +: 32] : 32'h0, k == 0);
          total.add_residual(b.x[base + lower_neighbour(k)][32 * lane +: 32], b.x[beat][32 * lane +: 32],
                             b.x[base + upper_neighbour(k, n)][32 * lane +: 32]);
        end
      end
      return total;
    endfunction

    // scaled sums that a burst of these beats will give with the newest words of its set
    function che_fields_t predicted_fields(logic [511:0] data [$], int nsc, int set);
      che_burst b;
      logic [31:0] window [5];
      int k;
      int s;
      b = new(-1, 0, nsc, set, 1, 0);
      foreach (data[i]) b.x.push_back(data[i]);
      for (int beat = 0; beat < 4 * nsc; beat++) begin
        k = beat % nsc;
        s = window_start(k, nsc, taps);
        for (int lane = 0; lane < LANES; lane++) begin
          for (int t = 0; t < 5; t++) window[t] = (t < taps) ? b.x[beat - k + s + t][32 * lane +: 32] : 32'h0;
          b.est[beat][32 * lane +: 32] = fir_sample(coef[k - s][set].current()[63:0], taps, window);
        end
      end
      return scaled(burst_sums(b));
    endfunction

    function void update(che_burst b, longint cycle);
      che_sums sums;
      che_credit_item credit;
      logic [127:0] stored;
      logic [127:0] fresh_row;
      sums = burst_sums(b);
      if (!fits_row(scaled(sums))) fail($sformatf("bench: scaled sums of port %0d beyond their fields", b.port));
      last_sums[b.port] = sums;
      last_fresh[b.port] = b.fresh;
      stored = rows[b.port].known() ? rows[b.port].current() : '0;
      if (!b.fresh && !rows[b.port].known()) fail($sformatf("bench: port %0d has history and no known row", b.port));
      fresh_row = update_row(sums, stored, b.fresh, int'(weight), ds_threshold, snr_threshold);
      if (rows[b.port].unresolved.size() > 0) begin
        rows[b.port].unresolved.push_back(update_row(sums, rows[b.port].unresolved[0], b.fresh, int'(weight),
                                                ds_threshold, snr_threshold));
      end
      rows[b.port].write(fresh_row, b.last_edge, NEVER);
      history[b.port] = 1;
      open_update[b.port] = b;
      completed_bursts++;
      credit = new();
      credit.burst = b;
      credit.port = b.port;
      credit.earliest = cycle + 1;
      credit.deadline = cycle + CREDIT_LIMIT;
      credit.optional = 0;
      credit_queue.push_back(credit);
    endfunction

    // a credit seen on the outputs after the edge at cycle; 0 when none was expected
    function bit credit_seen(int port, longint cycle, output longint delay);
      delay = -1;
      foreach (credit_queue[i]) begin
        if (credit_queue[i].port != port) continue;
        if (cycle < credit_queue[i].earliest || cycle > credit_queue[i].deadline) continue;
        delay = cycle - (credit_queue[i].earliest - 1);
        outstanding[port] = 0;
        rows[port].close(cycle);
        open_update[port] = null;
        credit_queue.delete(i);
        return 1;
      end
      return 0;
    endfunction

    // ahb register map

    function map_t decode(logic [15:0] address, output int index, output int word);
      index = 0;
      word = 0;
      if (address == 16'h0000) return MAP_ID;
      if (address == 16'h0004) return MAP_WEIGHT;
      if (address == 16'h0008) return MAP_DEFAULT;
      if (address == 16'h000c) return MAP_STATUS;
      if (address == 16'h0010) return MAP_CONTROL;
      if (address >= 16'h0040 && address <= 16'h0078) begin
        index = (int'(address) - 'h40) / 4;
        return MAP_DS;
      end
      if (address >= 16'h0080 && address <= 16'h0098) begin
        index = (int'(address) - 'h80) / 4;
        return MAP_SNR;
      end
      if (address >= 16'h4000 && address <= 16'h53fc) begin
        index = (int'(address[12:10]) * SETS) + int'(address[9:3]);
        word = int'(address[2]);
        return MAP_COEF;
      end
      if (address >= 16'h8000 && address <= 16'h8ffc) begin
        index = int'(address[11:4]);
        word = int'(address[3:2]);
        return MAP_STAT;
      end
      return MAP_NONE;
    endfunction

    function bit legal(logic [15:0] address, logic [2:0] size);
      int index;
      int word;
      return size == 3'd2 && address[1:0] == 2'b00 && decode(address, index, word) != MAP_NONE;
    endfunction

    // an ahb write taken near cycle start: its response, and the staging it makes
    function che_resp_t ahb_write_start(logic [15:0] address, logic [2:0] size, logic [31:0] data, longint start);
      int v;
      int s;
      write_kind = MAP_NONE;
      if (!legal(address, size)) return AHB_ERROR;
      write_kind = decode(address, write_index, write_word);
      write_data = data;
      write_start = start;
      case (write_kind)
        MAP_COEF: begin
          v = write_index / SETS;
          s = write_index % SETS;
          if (write_word == 0) begin
            coef_staged = 1;
            coef_stage_key = write_index;
            coef_stage_word = data;
            write_kind = MAP_NONE;
          end else begin
            if (!coef_staged || coef_stage_key != write_index) begin
              write_kind = MAP_NONE;
              return AHB_ERROR;
            end
            // beats may read the new word from here on
            coef[v][s].write({64'h0, data, coef_stage_word}, start, NEVER);
            coef_staged = 0;
          end
        end
        MAP_STAT: begin
          if (write_word < 3) begin
            if (stat_stage_key != write_index) begin
              stat_stage_key = write_index;
              stat_stage_mask = 3'b000;
            end
            stat_stage_word[write_word] = data;
            stat_stage_mask[write_word] = 1'b1;
            write_kind = MAP_NONE;
          end else begin
            if (stat_stage_key != write_index || stat_stage_mask != 3'b111) begin
              write_kind = MAP_NONE;
              return AHB_ERROR;
            end
            write_row = {data, stat_stage_word[2], stat_stage_word[1], stat_stage_word[0]};
            stat_stage_key = -1;
            stat_stage_mask = 3'b000;
          end
        end
        default: ;
      endcase
      return AHB_OKAY;
    endfunction

    // the same write seen complete near cycle done; a register write acts at edge effect
    function void ahb_write_end(longint done, longint effect = -1);
      if (effect < 0) effect = done;
      case (write_kind)
        MAP_WEIGHT: weight = write_data[2:0];
        MAP_DEFAULT: default_set = write_data[6:0];
        MAP_STATUS: begin
          // an error whose flag is set at the clear's edge or later keeps it
          for (int i = 0; i < 4; i++) if (write_data[i] && flag_edge[i] < effect) flags[i] = 1'b0;
        end
        MAP_CONTROL: enable = enable | write_data[0];
        MAP_DS: ds_threshold[write_index] = write_data[15:0];
        MAP_SNR: snr_threshold[write_index] = write_data[15:0];
        MAP_COEF: coef[write_index / SETS][write_index % SETS].close(done);
        MAP_STAT: stat_write(write_index, write_row, write_start, done);
        default: ;
      endcase
      write_kind = MAP_NONE;
    endfunction

    // an ahb row write against the port's own burst and update
    function void stat_write(int port, logic [127:0] row, longint start, longint done);
      che_burst b;
      b = open_update[port];
      if (b != null) begin
        // the write may land before the update's read or after its write
        rows[port].unresolved.delete();
        rows[port].unresolved.push_back(row);
        rows[port].unresolved.push_back(update_row(last_sums[port], row, last_fresh[port], int'(weight),
                                              ds_threshold, snr_threshold));
        rows[port].write(row, start, NEVER);
      end else if (in_burst && active.port == port) begin
        rows[port].write(row, start, done);
      end else if (outstanding[port]) begin
        // the last beat is in and the update not yet formed, so the second value follows with it
        rows[port].unresolved.delete();
        rows[port].unresolved.push_back(row);
        rows[port].write(row, start, NEVER);
      end else begin
        rows[port].write(row, start, done);
      end
      history[port] = 1;
    endfunction

    // the value of a read, or the values it may have, in a queue
    function che_resp_t ahb_read(logic [15:0] address, logic [2:0] size, longint start, longint done,
                                 output logic [31:0] data [$], output bit checkable);
      int index;
      int word;
      int v;
      int s;
      int candidate [$];
      map_t kind;
      data.delete();
      checkable = 1;
      if (!legal(address, size)) return AHB_ERROR;
      kind = decode(address, index, word);
      case (kind)
        MAP_ID: data.push_back(ID_VALUE);
        MAP_WEIGHT: data.push_back({29'h0, weight});
        MAP_DEFAULT: data.push_back({25'h0, default_set});
        MAP_STATUS: data.push_back({16'h0, error_port, 4'h0, flags});
        MAP_CONTROL: data.push_back({31'h0, enable});
        MAP_DS: data.push_back({16'h0, ds_threshold[index]});
        MAP_SNR: data.push_back({16'h0, snr_threshold[index]});
        MAP_COEF: begin
          v = index / SETS;
          s = index % SETS;
          if (word == 0 || coef_latch_key != index) begin
            coef_latch_key = index;
            coef_latch.delete();
            if (!coef[v][s].known()) begin
              checkable = 0;
              coef_latch_key = -1;
              return AHB_OKAY;
            end
            coef[v][s].candidates(start, done, candidate);
            foreach (candidate[c]) coef_latch.push_back(coef[v][s].value[candidate[c]]);
          end
          foreach (coef_latch[c]) data.push_back(coef_latch[c][32 * word +: 32]);
        end
        MAP_STAT: begin
          if (word == 0 || stat_latch_key != index) begin
            stat_latch_key = index;
            stat_latch.delete();
            if (rows[index].unresolved.size() > 0) begin
              foreach (rows[index].unresolved[c]) stat_latch.push_back(rows[index].unresolved[c]);
            end else begin
              if (!rows[index].known()) begin
                checkable = 0;
                stat_latch_key = -1;
                return AHB_OKAY;
              end
              rows[index].candidates(start, done, candidate);
              // a read taken after the last beat of its port's burst waits for that burst's update
              while (candidate.size() > 1 && rows[index].earliest[candidate[1]] < start) void'(candidate.pop_front());
              foreach (candidate[c]) stat_latch.push_back(rows[index].value[candidate[c]]);
            end
          end
          foreach (stat_latch[c]) data.push_back(stat_latch[c][32 * word +: 32]);
        end
        default: ;
      endcase
      return AHB_OKAY;
    endfunction

    // keep the latched rows that agree with the word the read returned
    function void read_returned(logic [15:0] address, logic [31:0] value);
      int index;
      int word;
      map_t kind;
      logic [127:0] keep [$];
      kind = decode(address, index, word);
      if (kind == MAP_COEF && coef_latch_key == index) begin
        foreach (coef_latch[c]) if (coef_latch[c][32 * word +: 32] === value) keep.push_back(coef_latch[c]);
        coef_latch = keep;
      end
      if (kind == MAP_STAT && stat_latch_key == index) begin
        foreach (stat_latch[c]) if (stat_latch[c][32 * word +: 32] === value) keep.push_back(stat_latch[c]);
        stat_latch = keep;
        // a whole row read back settles an unresolved write
        if (open_update[index] == null) begin
          if (word == 3 && stat_latch.size() == 1 && rows[index].unresolved.size() > 0) begin
            rows[index].settle(stat_latch[0]);
            rows[index].unresolved.delete();
          end
        end
      end
    endfunction

    // an ahb write cut by hresetn: done or not done, as a read back shows
    function void settle_coef(int v, int s, logic [63:0] word);
      coef[v][s].settle({64'h0, word});
    endfunction

    function void settle_row(int port, logic [127:0] row);
      rows[port].settle(row);
      history[port] = 1;
    endfunction

    function string sets_used();
      string text;
      text = "";
      for (int s = 0; s < SETS; s++) if (set_uses[s] > 0) text = {text, $sformatf(" %0d:%0d", s, set_uses[s])};
      return text;
    endfunction

  endclass

endpackage
