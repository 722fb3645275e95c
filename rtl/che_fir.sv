module che_fir #(
  parameter int TAPS = che_pkg::TAPS
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  ahead_valid,
  input  logic                                  center_valid,
  input  logic [2:0]                            center_control,
  input  logic [2*che_pkg::DEVIATION_WIDTH-1:0] center_deviation,
  input  logic [31:0]                           window [TAPS],
  input  logic [59:0]                           coef_data,
  output logic                                  filter_valid,
  output logic [2:0]                            filter_control,
  output logic [2*che_pkg::DEVIATION_WIDTH-1:0] filter_deviation,
  output logic [che_pkg::SUM_WIDTH-1:0]         filter_sum [2],
  output logic [che_pkg::SUM_WIDTH-1:0]         filter_carry [2]
);

  import che_pkg::*;

  localparam int PRODUCT_STAGES = 3;

  // rows of the filter sum, and the trees that take them at edge 10
  localparam int SUM_ROWS = TAP_ROWS * TAPS + 1;
  localparam int SUM_GROUPS = 2;

  // each carry-save product stands for the product plus this offset, which
  // the Baugh-Wooley rows leave. The rounding row takes it out again and adds
  // 511. The last half unit of the rounding is added in the final adder.
  localparam logic [SUM_WIDTH-1:0] PRODUCT_OFFSET = SUM_WIDTH'((1 << (PRODUCT_WIDTH - 1)) - (1 << (SAMPLE_WIDTH - 1)) - (1 << (COEF_WIDTH - 1)));
  localparam logic [SUM_WIDTH-1:0] ROUNDING_ROW = SUM_WIDTH'((1 << (FRACTION_BITS - 1)) - 1) - SUM_WIDTH'(TAPS) * PRODUCT_OFFSET;

  logic reset;

  assign reset = !rst_n;

  // coefficient input register, with the beat in position 3
  logic                  coefficient_clk;
  logic [COEF_WIDTH-1:0] coefficient [TAPS];

  che_clock_gate u_coefficient_gate (
    .clk         (clk),
    .enable      (ahead_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (coefficient_clk)
  );

  always_ff @(posedge coefficient_clk) begin
    for (int tap = 0; tap < TAPS; tap++) begin
      coefficient[tap] <= coef_data[COEF_WIDTH * tap +: COEF_WIDTH];
    end
  end

  // window and one coefficient copy for each multiplier
  logic                         window_clk;
  logic                         window_valid;
  logic [2:0]                   window_control;
  logic [2*DEVIATION_WIDTH-1:0] window_deviation;
  logic [31:0]                  window_data [TAPS];
  logic [COEF_WIDTH-1:0]        coefficient_copy [TAPS][2];

  che_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (center_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= center_valid;
    end
  end

  always_ff @(posedge window_clk) begin
    if (reset) begin
      window_control <= '0;
    end else begin
      window_control <= center_control;
    end
  end

  always_ff @(posedge window_clk) begin
    window_deviation <= center_deviation;
    for (int tap = 0; tap < TAPS; tap++) begin
      window_data[tap] <= window[tap];
      for (int half = 0; half < 2; half++) begin
        coefficient_copy[tap][half] <= coefficient[tap];
      end
    end
  end

  // product stages
  logic [PRODUCT_STAGES-1:0]    product_clk;
  logic [PRODUCT_STAGES-1:0]    product_valid;
  logic [2:0]                   product_control [PRODUCT_STAGES];
  logic [2*DEVIATION_WIDTH-1:0] product_deviation [PRODUCT_STAGES];
  logic [PRODUCT_WIDTH-1:0]     product_rows [TAPS][2][TAP_ROWS];

  for (genvar stage = 0; stage < PRODUCT_STAGES; stage++) begin : product_stage
    logic                         feed_valid;
    logic [2:0]                   feed_control;
    logic [2*DEVIATION_WIDTH-1:0] feed_deviation;
    logic                         stage_valid;
    logic [2:0]                   stage_control;
    logic [2*DEVIATION_WIDTH-1:0] stage_deviation;

    if (stage == 0) begin : from_window
      assign feed_valid = window_valid;
      assign feed_control = window_control;
      assign feed_deviation = window_deviation;
    end else begin : from_product
      assign feed_valid = product_valid[stage - 1];
      assign feed_control = product_control[stage - 1];
      assign feed_deviation = product_deviation[stage - 1];
    end

    che_clock_gate u_product_gate (
      .clk         (clk),
      .enable      (feed_valid || reset),
      .test_enable (scan_en),
      .gated_clk   (product_clk[stage])
    );

    always_ff @(posedge clk) begin
      if (reset) begin
        stage_valid <= 1'b0;
      end else begin
        stage_valid <= feed_valid;
      end
    end

    always_ff @(posedge product_clk[stage]) begin
      if (reset) begin
        stage_control <= '0;
      end else begin
        stage_control <= feed_control;
      end
    end

    always_ff @(posedge product_clk[stage]) begin
      stage_deviation <= feed_deviation;
    end

    assign product_valid[stage] = stage_valid;
    assign product_control[stage] = stage_control;
    assign product_deviation[stage] = stage_deviation;
  end

  // I in the upper half of a lane word, Q in the lower
  for (genvar tap = 0; tap < TAPS; tap++) begin : tap_multipliers
    for (genvar half = 0; half < 2; half++) begin : half_multiplier
      che_multiplier u_multiplier (
        .first_clk    (product_clk[0]),
        .second_clk   (product_clk[1]),
        .sample       (window_data[tap][SAMPLE_WIDTH * half +: SAMPLE_WIDTH]),
        .coefficient  (coefficient_copy[tap][half]),
        .product_rows (product_rows[tap][half])
      );
    end
  end

  // bits of the sum rows, with the rounding row first
  function automatic logic [1:0][MASK_ROWS-1:0][MASK_BITS-1:0] row_bits();
    logic [MASK_ROWS-1:0][MASK_BITS-1:0] variable;
    logic [MASK_ROWS-1:0][MASK_BITS-1:0] one;
    logic [3:0][MASK_BITS-1:0]           pair;
    pair = product_bits(2);
    variable = '0;
    one = '0;
    one[0] = MASK_BITS'(ROUNDING_ROW);
    for (int tap = 0; tap < TAPS; tap++) begin
      variable[TAP_ROWS * tap + 1] = pair[0];
      variable[TAP_ROWS * tap + 2] = pair[1];
      one[TAP_ROWS * tap + 1] = pair[2];
      one[TAP_ROWS * tap + 2] = pair[3];
      for (int row = 0; row < ROWS_THIRD; row++) begin
        variable[TAP_ROWS * tap + 3 + row] = MASK_BITS'({SAMPLE_WIDTH{1'b1}}) << (ROWS_FIRST + ROWS_SECOND + row);
      end
    end
    return {one, variable};
  endfunction

  localparam logic [1:0][MASK_ROWS-1:0][MASK_BITS-1:0] ROW_BITS = row_bits();

  function automatic int group_first(input int group);
    return group * SUM_ROWS / SUM_GROUPS;
  endfunction

  // bits of the pair that the tree of a group leaves
  function automatic logic [3:0][MASK_BITS-1:0] group_bits(input int group);
    logic [MASK_ROWS-1:0][MASK_BITS-1:0] variable;
    logic [MASK_ROWS-1:0][MASK_BITS-1:0] one;
    variable = '0;
    one = '0;
    for (int row = group_first(group); row < group_first(group + 1); row++) begin
      variable[row - group_first(group)] = ROW_BITS[0][row];
      one[row - group_first(group)] = ROW_BITS[1][row];
    end
    return tree_bits(variable, one, group_first(group + 1) - group_first(group), SUM_WIDTH);
  endfunction

  // bits of the final pair, from the pairs of all groups
  function automatic logic [3:0][MASK_BITS-1:0] final_bits();
    logic [MASK_ROWS-1:0][MASK_BITS-1:0] variable;
    logic [MASK_ROWS-1:0][MASK_BITS-1:0] one;
    logic [3:0][MASK_BITS-1:0]           pair;
    variable = '0;
    one = '0;
    for (int group = 0; group < SUM_GROUPS; group++) begin
      pair = group_bits(group);
      variable[2 * group] = pair[0];
      variable[2 * group + 1] = pair[1];
      one[2 * group] = pair[2];
      one[2 * group + 1] = pair[3];
    end
    return tree_bits(variable, one, 2 * SUM_GROUPS, SUM_WIDTH);
  endfunction

  // constant ones of a row, outside its register
  function automatic logic [SUM_WIDTH-1:0] outside_ones(
    input logic [MASK_BITS-1:0] ones,
    input int                   low,
    input int                   high
  );
    logic [MASK_BITS-1:0] register_bits;
    register_bits = (~MASK_BITS'(0) << low) & (~MASK_BITS'(0) >> (MASK_BITS - 1 - high));
    return SUM_WIDTH'(ones & ~register_bits);
  endfunction

  localparam logic [3:0][MASK_BITS-1:0] FINAL_BITS = final_bits();
  localparam int FINAL_SUM_LOW = lowest_bit(FINAL_BITS[0]);
  localparam int FINAL_SUM_HIGH = highest_bit(FINAL_BITS[0]);
  localparam int FINAL_CARRY_LOW = lowest_bit(FINAL_BITS[1]);
  localparam int FINAL_CARRY_HIGH = highest_bit(FINAL_BITS[1]);
  localparam logic [SUM_WIDTH-1:0] FINAL_SUM_ONES = outside_ones(FINAL_BITS[2], FINAL_SUM_LOW, FINAL_SUM_HIGH);
  localparam logic [SUM_WIDTH-1:0] FINAL_CARRY_ONES = outside_ones(FINAL_BITS[3], FINAL_CARRY_LOW, FINAL_CARRY_HIGH);

  // sum of the products with the rounding row. At edge 10 the rows of all
  // taps go through SUM_GROUPS trees, which leave a pair each, and at edge
  // 11 the pairs are compressed to one.
  logic sum_clk;

  che_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (product_valid[PRODUCT_STAGES - 1] || reset),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      filter_valid <= 1'b0;
    end else begin
      filter_valid <= product_valid[PRODUCT_STAGES - 1];
    end
  end

  always_ff @(posedge sum_clk) begin
    if (reset) begin
      filter_control <= '0;
    end else begin
      filter_control <= product_control[PRODUCT_STAGES - 1];
    end
  end

  always_ff @(posedge sum_clk) begin
    filter_deviation <= product_deviation[PRODUCT_STAGES - 1];
  end

  for (genvar half = 0; half < 2; half++) begin : half_sum
    logic [SUM_WIDTH-1:0]                    rows [SUM_ROWS];
    logic [SUM_WIDTH-1:0]                    pairs [2 * SUM_GROUPS];
    logic [FINAL_SUM_HIGH:FINAL_SUM_LOW]     final_sum;
    logic [FINAL_CARRY_HIGH:FINAL_CARRY_LOW] final_carry;
    logic [SUM_WIDTH-1:0]                    sum_row;
    logic [SUM_WIDTH-1:0]                    carry_row;
    logic [FRACTION_BITS-1:0]                low_generate;
    logic [FRACTION_BITS-1:0]                low_propagate;
    logic                                    low_carry_next;
    logic                                    negative_next;
    logic [ROUNDED_WIDTH-1:0]                high_generate;
    logic [ROUNDED_WIDTH-1:0]                high_propagate;
    logic [2 * ROUNDED_BLOCKS-1:0]           pair_generate;
    logic [2 * ROUNDED_BLOCKS-1:0]           pair_propagate;
    logic [ROUNDED_WIDTH-1:0]                propagate;
    logic [2 * ROUNDED_BLOCKS-1:0]           even_generate;
    logic [ROUNDED_BLOCKS-1:0]               lower_pair_generate;
    logic [ROUNDED_BLOCKS-1:0]               block_generate;
    logic [ROUNDED_BLOCKS-1:0]               block_propagate;
    logic                                    low_carry;
    logic                                    tie;
    logic                                    negative;

    assign rows[0] = ROUNDING_ROW;

    for (genvar tap = 0; tap < TAPS; tap++) begin : tap_rows
      for (genvar row = 0; row < TAP_ROWS; row++) begin : product_row
        assign rows[TAP_ROWS * tap + row + 1] = SUM_WIDTH'(product_rows[tap][half][row]);
      end
    end

    // edge 10
    for (genvar group = 0; group < SUM_GROUPS; group++) begin : group_tree
      localparam int FIRST = group_first(group);
      localparam int COUNT = group_first(group + 1) - FIRST;
      localparam logic [3:0][MASK_BITS-1:0] BITS = group_bits(group);
      localparam int SUM_LOW = lowest_bit(BITS[0]);
      localparam int SUM_HIGH = highest_bit(BITS[0]);
      localparam int CARRY_LOW = lowest_bit(BITS[1]);
      localparam int CARRY_HIGH = highest_bit(BITS[1]);
      localparam logic [SUM_WIDTH-1:0] SUM_ONES = outside_ones(BITS[2], SUM_LOW, SUM_HIGH);
      localparam logic [SUM_WIDTH-1:0] CARRY_ONES = outside_ones(BITS[3], CARRY_LOW, CARRY_HIGH);

      logic [SUM_HIGH:SUM_LOW]     sum_next;
      logic [CARRY_HIGH:CARRY_LOW] carry_next;
      logic [SUM_HIGH:SUM_LOW]     sum;
      logic [CARRY_HIGH:CARRY_LOW] carry;

      che_csa_tree #(
        .ROWS       (COUNT),
        .WIDTH      (SUM_WIDTH),
        .SUM_LOW    (SUM_LOW),
        .SUM_HIGH   (SUM_HIGH),
        .CARRY_LOW  (CARRY_LOW),
        .CARRY_HIGH (CARRY_HIGH)
      ) u_group_tree (
        .rows  (rows[FIRST +: COUNT]),
        .sum   (sum_next),
        .carry (carry_next)
      );

      always_ff @(posedge product_clk[PRODUCT_STAGES - 1]) begin
        sum <= sum_next;
        carry <= carry_next;
      end

      assign pairs[2 * group] = (SUM_WIDTH'(sum) << SUM_LOW) | SUM_ONES;
      assign pairs[2 * group + 1] = (SUM_WIDTH'(carry) << CARRY_LOW) | CARRY_ONES;
    end

    // edge 11
    che_csa_tree #(
      .ROWS       (2 * SUM_GROUPS),
      .WIDTH      (SUM_WIDTH),
      .SUM_LOW    (FINAL_SUM_LOW),
      .SUM_HIGH   (FINAL_SUM_HIGH),
      .CARRY_LOW  (FINAL_CARRY_LOW),
      .CARRY_HIGH (FINAL_CARRY_HIGH)
    ) u_final_tree (
      .rows  (pairs),
      .sum   (final_sum),
      .carry (final_carry)
    );

    // the pair holds S + 511, with a low part L of ten bits and a high part H.
    // the estimate is H plus one if L carries out, or if L is 1023 (a tie)
    // and H is not negative, which is S >= 0. The carry out of L, the tie and
    // the sign of H are found here, so that the increment is ready at the
    // start of the final add.
    assign sum_row = (SUM_WIDTH'(final_sum) << FINAL_SUM_LOW) | FINAL_SUM_ONES;
    assign carry_row = (SUM_WIDTH'(final_carry) << FINAL_CARRY_LOW) | FINAL_CARRY_ONES;
    assign low_generate = sum_row[FRACTION_BITS-1:0] & carry_row[FRACTION_BITS-1:0];
    assign low_propagate = sum_row[FRACTION_BITS-1:0] ^ carry_row[FRACTION_BITS-1:0];

    always_comb begin
      logic [FRACTION_BITS-1:0] group_generate;
      logic [FRACTION_BITS-1:0] group_propagate;
      group_generate = low_generate;
      group_propagate = low_propagate;
      for (int span = 1; span < FRACTION_BITS; span = 2 * span) begin
        for (int i = FRACTION_BITS - 1; i >= span; i--) begin
          group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i - span]);
          group_propagate[i] = group_propagate[i] & group_propagate[i - span];
        end
      end
      low_carry_next = group_generate[FRACTION_BITS-1];
    end

    assign high_generate = sum_row[SUM_WIDTH-1:FRACTION_BITS] & carry_row[SUM_WIDTH-1:FRACTION_BITS];
    assign high_propagate = sum_row[SUM_WIDTH-1:FRACTION_BITS] ^ carry_row[SUM_WIDTH-1:FRACTION_BITS];

    // sign of H
    always_comb begin
      logic [ROUNDED_WIDTH-2:0] group_generate;
      logic [ROUNDED_WIDTH-2:0] group_propagate;
      group_generate = high_generate[ROUNDED_WIDTH-2:0];
      group_propagate = high_propagate[ROUNDED_WIDTH-2:0];
      for (int span = 1; span < ROUNDED_WIDTH - 1; span = 2 * span) begin
        for (int i = ROUNDED_WIDTH - 2; i >= span; i--) begin
          group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i - span]);
          group_propagate[i] = group_propagate[i] & group_propagate[i - span];
        end
      end
      negative_next = high_propagate[ROUNDED_WIDTH-1] ^ group_generate[ROUNDED_WIDTH-2];
    end

    // H goes on as its propagate bits, the generate bits of even position,
    // the generate of the lower pair of each four-bit block and the generate
    // and propagate of the blocks
    always_comb begin
      for (int pair = 0; pair < 2 * ROUNDED_BLOCKS; pair++) begin
        pair_generate[pair] = high_generate[2 * pair + 1] | (high_propagate[2 * pair + 1] & high_generate[2 * pair]);
        pair_propagate[pair] = high_propagate[2 * pair + 1] & high_propagate[2 * pair];
      end
    end

    always_ff @(posedge sum_clk) begin
      propagate <= high_propagate;
      for (int pair = 0; pair < 2 * ROUNDED_BLOCKS; pair++) begin
        even_generate[pair] <= high_generate[2 * pair];
      end
      for (int block = 0; block < ROUNDED_BLOCKS; block++) begin
        lower_pair_generate[block] <= pair_generate[2 * block];
        block_generate[block] <= pair_generate[2 * block + 1] | (pair_propagate[2 * block + 1] & pair_generate[2 * block]);
        block_propagate[block] <= pair_propagate[2 * block + 1] & pair_propagate[2 * block];
      end
      low_carry <= low_carry_next;
      tie <= &low_propagate;
      negative <= negative_next;
    end

    // the final adder unpacks the same fields
    assign filter_sum[half] = {propagate, even_generate};
    assign filter_carry[half] = SUM_WIDTH'({lower_pair_generate, block_generate, block_propagate, low_carry, tie, negative});
  end

endmodule
