package che_bench_pkg;

  // xorshift64*, so that every simulator draws the same sequence
  class che_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0) state = 64'h1;
      void'(next());
    endfunction

    function longint unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_f491_4f6c_dd1d;
    endfunction

    function logic [31:0] word();
      longint unsigned value;
      value = next();
      return value[63:32];
    endfunction

    function int range(int low, int high);
      longint unsigned value;
      value = next() >> 16;
      return low + int'(value % longint'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function logic [511:0] beat();
      logic [511:0] value;
      for (int i = 0; i < 16; i++) value[32 * i +: 32] = word();
      return value;
    endfunction
  endclass

  // coefficient sets

  typedef enum int {
    SET_SMOOTH,
    SET_SHARP,
    SET_RANDOM,
    SET_IDENTITY,
    SET_LOW,
    SET_HIGH,
    SET_HALF
  } set_kind_t;

  function automatic logic [63:0] set_word(set_kind_t kind, int v, int taps, che_random rng);
    int tap [5];
    int distance;
    int total;
    logic [63:0] word;
    for (int t = 0; t < 5; t++) begin
      distance = (t > v) ? t - v : v - t;
      case (kind)
        SET_SMOOTH: tap[t] = (distance == 0) ? 420 : (distance == 1) ? 230 : (distance == 2) ? 60 : -20;
        SET_SHARP: tap[t] = (distance == 0) ? 760 : (distance == 1) ? 150 : (distance == 2) ? -30 : 10;
        SET_RANDOM: tap[t] = rng.range(-2048, 2047);
        SET_IDENTITY: tap[t] = (distance == 0) ? 1024 : 0;
        SET_LOW: tap[t] = -2048;
        SET_HIGH: tap[t] = 2047;
        SET_HALF: tap[t] = (distance == 0) ? 512 : (distance == 1) ? -512 : 0;
        default: tap[t] = 0;
      endcase
      if (t >= taps) tap[t] = (kind == SET_RANDOM) ? tap[t] : 0;
    end
    // bring the smoothing sets to unit gain over the taps in use, with a little spread
    if (kind == SET_SMOOTH || kind == SET_SHARP) begin
      total = 0;
      for (int t = 0; t < taps; t++) total += tap[t];
      for (int t = 0; t < taps; t++) tap[t] = tap[t] * 1024 / total + rng.range(-12, 12);
    end
    word = '0;
    for (int t = 0; t < 5; t++) word[12 * t +: 12] = tap[t][11:0];
    word[63:60] = rng.word() & 4'hf;
    return word;
  endfunction

  // burst input

  typedef enum int {
    DATA_CHANNEL,
    DATA_FULL,
    DATA_EXTREME,
    DATA_CONSTANT,
    DATA_ROTATE,
    DATA_ODD,
    DATA_FLAT,
    DATA_ALTERNATE
  } data_kind_t;

  class che_plan;
    int port;
    int nsc;
    bit init;
    int beats;
    int gap;
    bit force_send;
    bit headless;
    bit prepared;
    data_kind_t kind;
    int amplitude;
    int noise;
    logic [31:0] constant;
    logic [511:0] data [$];
    longint at;
    bit started;
    bit finished;
    longint first_cycle;
    longint last_cycle;

    function new(int port, int nsc, data_kind_t kind = DATA_CHANNEL, int gap = 0);
      this.port = port;
      this.nsc = nsc;
      this.kind = kind;
      this.gap = gap;
      init = 0;
      beats = -1;
      force_send = 0;
      headless = 0;
      prepared = 0;
      amplitude = 8000;
      noise = 600;
      constant = 32'h0;
      at = -1;
      started = 0;
      finished = 0;
      first_cycle = -1;
      last_cycle = -1;
    endfunction

    function int length();
      return (beats < 0) ? 4 * nsc : beats;
    endfunction
  endclass

  function automatic logic [15:0] clip(int value);
    if (value > 32767) return 16'h7fff;
    if (value < -32768) return 16'h8000;
    return value[15:0];
  endfunction

  function automatic logic [15:0] extreme(che_random rng);
    case (rng.range(0, 9))
      0: return 16'h8000;
      1: return 16'h8001;
      2: return 16'h7fff;
      3: return 16'h7ffe;
      4: return 16'hffff;
      5: return 16'h0000;
      6: return 16'h0001;
      7: return 16'h0200;
      8: return 16'hfe00;
      default: return rng.word();
    endcase
  endfunction

  // every beat of a plan; nsc 0 or out of range still gives the beats that are sent
  function automatic void make_data(che_plan plan, che_random rng);
    int n;
    int total;
    int level [16][2];
    int value;
    int step;
    logic [15:0] part [2];
    logic [511:0] beat;
    n = (plan.nsc > 0) ? plan.nsc : 1;
    total = plan.length();
    plan.data.delete();
    for (int b = 0; b < total; b++) begin
      for (int lane = 0; lane < 16; lane++) begin
        for (int c = 0; c < 2; c++) begin
          case (plan.kind)
            DATA_CHANNEL: begin
              if (b % n == 0) level[lane][c] = rng.range(-plan.amplitude, plan.amplitude);
              step = plan.amplitude / 12 + 1;
              level[lane][c] += rng.range(-step, step);
              if (level[lane][c] > plan.amplitude) level[lane][c] = plan.amplitude;
              if (level[lane][c] < -plan.amplitude) level[lane][c] = -plan.amplitude;
              value = level[lane][c] + rng.range(-plan.noise, plan.noise);
              part[c] = clip(value);
            end
            DATA_FULL: part[c] = rng.word();
            DATA_EXTREME: part[c] = extreme(rng);
            DATA_CONSTANT: part[c] = c ? plan.constant[15:0] : plan.constant[31:16];
            DATA_ROTATE: begin
              // a quarter turn a subcarrier at full scale
              step = (b % n) % 4;
              if (c == 0) part[c] = (step == 1 || step == 2) ? 16'h7fff : 16'h8000;
              else part[c] = (step >= 2) ? 16'h7fff : 16'h8000;
            end
            DATA_ODD: part[c] = rng.word() | 16'h0001;
            DATA_FLAT: begin
              // one level a sweep and white noise
              if (b % n == 0) level[lane][c] = rng.range(-plan.amplitude, plan.amplitude);
              part[c] = clip(level[lane][c] + rng.range(-plan.noise, plan.noise));
            end
            DATA_ALTERNATE: part[c] = ((b % n) % 2 == c) ? 16'h7fff : 16'h8000;
            default: part[c] = 16'h0;
          endcase
        end
        beat[32 * lane +: 32] = {part[0], part[1]};
      end
      plan.data.push_back(beat);
    end
  endfunction

  // ahb transfers

  class che_transfer;
    bit write;
    logic [15:0] address;
    logic [2:0] size;
    logic [31:0] data;
    logic [1:0] trans;
    int expect_error;
    int model_response;
    int hold;
    longint busy_mark;
    bit error;
    logic [31:0] rdata;
    int waits;
    longint start;
    longint done;
    longint start_hclk;
    longint effect;
    realtime address_edge;
    realtime end_edge;
    int reset_mark;
    bit taken;
    bit complete;
    bit aborted;

    function new(bit write, logic [15:0] address, logic [31:0] data = 32'h0, logic [2:0] size = 3'd2);
      this.write = write;
      this.address = address;
      this.data = data;
      this.size = size;
      trans = 2'b10;
      expect_error = -1;
      model_response = -1;
      hold = 0;
      busy_mark = 0;
      error = 0;
      rdata = '0;
      waits = 0;
      start = -1;
      done = -1;
      effect = -1;
      taken = 0;
      complete = 0;
      aborted = 0;
    endfunction
  endclass

endpackage
