module che_multiplier
  import che_pkg::*;
(
  input  logic                     first_clk,
  input  logic                     second_clk,
  input  logic [SAMPLE_WIDTH-1:0]  sample,
  input  logic [COEF_WIDTH-1:0]    coefficient,
  output logic [PRODUCT_WIDTH-1:0] product_rows [TAP_ROWS]
);

  localparam int FIRST_END = ROWS_FIRST;
  localparam int SECOND_END = ROWS_FIRST + ROWS_SECOND;

  // the rows added so far stay below these widths
  localparam int FIRST_WIDTH = SAMPLE_WIDTH + FIRST_END;
  localparam int SECOND_WIDTH = SAMPLE_WIDTH + SECOND_END;

  // variable bits of the carry-save pair of each stage; the partial
  // products hold no constant ones
  localparam logic [3:0][MASK_BITS-1:0] FIRST_LIVE = product_bits(1);
  localparam logic [3:0][MASK_BITS-1:0] SECOND_LIVE = product_bits(2);

  localparam int FIRST_SUM_LOW = lowest_bit(FIRST_LIVE[0]);
  localparam int FIRST_SUM_HIGH = highest_bit(FIRST_LIVE[0]);
  localparam int FIRST_CARRY_LOW = lowest_bit(FIRST_LIVE[1]);
  localparam int FIRST_CARRY_HIGH = highest_bit(FIRST_LIVE[1]);
  localparam int SECOND_SUM_LOW = lowest_bit(SECOND_LIVE[0]);
  localparam int SECOND_SUM_HIGH = highest_bit(SECOND_LIVE[0]);
  localparam int SECOND_CARRY_LOW = lowest_bit(SECOND_LIVE[1]);
  localparam int SECOND_CARRY_HIGH = highest_bit(SECOND_LIVE[1]);

  // Baugh-Wooley row of one coefficient bit. The sample sign column is
  // inverted, and the whole row of the coefficient sign bit. The constant
  // that this leaves is added with the rounding row of the filter sum.
  function automatic logic [SAMPLE_WIDTH-1:0] partial_row(
    input logic [SAMPLE_WIDTH-1:0] x,
    input logic                    c,
    input int                      index
  );
    logic [SAMPLE_WIDTH-1:0] invert;
    invert = '0;
    invert[SAMPLE_WIDTH-1] = 1'b1;
    if (index == COEF_WIDTH - 1) begin
      invert = ~invert;
    end
    return (x & {SAMPLE_WIDTH{c}}) ^ invert;
  endfunction

  // first stage
  logic [FIRST_WIDTH-1:0]                  first_rows [ROWS_FIRST];
  logic [FIRST_SUM_HIGH:FIRST_SUM_LOW]     first_sum_next;
  logic [FIRST_CARRY_HIGH:FIRST_CARRY_LOW] first_carry_next;
  logic [FIRST_SUM_HIGH:FIRST_SUM_LOW]     first_sum;
  logic [FIRST_CARRY_HIGH:FIRST_CARRY_LOW] first_carry;
  logic [SAMPLE_WIDTH-1:0]                 first_sample;
  logic [COEF_WIDTH-1:FIRST_END]           first_coefficient;

  for (genvar row = 0; row < ROWS_FIRST; row++) begin : first_row
    assign first_rows[row] = FIRST_WIDTH'(partial_row(sample, coefficient[row], row)) << row;
  end

  che_csa_tree #(
    .ROWS       (ROWS_FIRST),
    .WIDTH      (FIRST_WIDTH),
    .SUM_LOW    (FIRST_SUM_LOW),
    .SUM_HIGH   (FIRST_SUM_HIGH),
    .CARRY_LOW  (FIRST_CARRY_LOW),
    .CARRY_HIGH (FIRST_CARRY_HIGH)
  ) u_first_tree (
    .rows  (first_rows),
    .sum   (first_sum_next),
    .carry (first_carry_next)
  );

  always_ff @(posedge first_clk) begin
    first_sum <= first_sum_next;
    first_carry <= first_carry_next;
    first_sample <= sample;
    first_coefficient <= coefficient[COEF_WIDTH-1:FIRST_END];
  end

  // second stage
  logic [SECOND_WIDTH-1:0]                   second_rows [ROWS_SECOND + 2];
  logic [SECOND_SUM_HIGH:SECOND_SUM_LOW]     second_sum_next;
  logic [SECOND_CARRY_HIGH:SECOND_CARRY_LOW] second_carry_next;
  logic [SECOND_SUM_HIGH:SECOND_SUM_LOW]     second_sum;
  logic [SECOND_CARRY_HIGH:SECOND_CARRY_LOW] second_carry;
  logic [SAMPLE_WIDTH-1:0]                   second_sample;
  logic [COEF_WIDTH-1:SECOND_END]            second_coefficient;

  assign second_rows[0] = SECOND_WIDTH'(first_sum) << FIRST_SUM_LOW;
  assign second_rows[1] = SECOND_WIDTH'(first_carry) << FIRST_CARRY_LOW;

  for (genvar row = 0; row < ROWS_SECOND; row++) begin : second_row
    assign second_rows[row + 2] = SECOND_WIDTH'(partial_row(first_sample, first_coefficient[FIRST_END + row], FIRST_END + row)) << (FIRST_END + row);
  end

  che_csa_tree #(
    .ROWS       (ROWS_SECOND + 2),
    .WIDTH      (SECOND_WIDTH),
    .SUM_LOW    (SECOND_SUM_LOW),
    .SUM_HIGH   (SECOND_SUM_HIGH),
    .CARRY_LOW  (SECOND_CARRY_LOW),
    .CARRY_HIGH (SECOND_CARRY_HIGH)
  ) u_second_tree (
    .rows  (second_rows),
    .sum   (second_sum_next),
    .carry (second_carry_next)
  );

  always_ff @(posedge second_clk) begin
    second_sum <= second_sum_next;
    second_carry <= second_carry_next;
    second_sample <= first_sample;
    second_coefficient <= first_coefficient[COEF_WIDTH-1:SECOND_END];
  end

  // the last rows go to the filter sum with the pair, which compresses
  // them together with the other taps.
  assign product_rows[0] = PRODUCT_WIDTH'(second_sum) << SECOND_SUM_LOW;
  assign product_rows[1] = PRODUCT_WIDTH'(second_carry) << SECOND_CARRY_LOW;

  for (genvar row = 0; row < ROWS_THIRD; row++) begin : third_row
    assign product_rows[row + 2] = PRODUCT_WIDTH'(partial_row(second_sample, second_coefficient[SECOND_END + row], SECOND_END + row)) << (SECOND_END + row);
  end

endmodule
