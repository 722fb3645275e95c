package che_pkg;

  localparam int TAPS = 5;

  // lane word and coefficient formats
  localparam int SAMPLE_WIDTH = 16;
  localparam int COEF_WIDTH = 12;
  localparam int FRACTION_BITS = 10;

  // delay line position of the beat whose window is taken
  localparam int CENTER = 4;

  // products in carry-save form, their sum and the rounded estimate
  localparam int PRODUCT_WIDTH = SAMPLE_WIDTH + COEF_WIDTH;
  localparam int SUM_WIDTH = PRODUCT_WIDTH + 3;
  localparam int ROUNDED_WIDTH = SUM_WIDTH - FRACTION_BITS;

  // four-bit carry blocks of the rounded part, below its top bit
  localparam int ROUNDED_BLOCKS = (ROUNDED_WIDTH - 1) / 4;

  // partial-product rows added in the first and second product stages; the
  // rest join the filter sum in the third
  localparam int ROWS_FIRST = 6;
  localparam int ROWS_SECOND = 5;
  localparam int ROWS_THIRD = COEF_WIDTH - ROWS_FIRST - ROWS_SECOND;

  // rows that a multiplier hands to the filter sum: its pair and the last
  // partial products
  localparam int TAP_ROWS = ROWS_THIRD + 2;

  // statistics terms and sums
  localparam int TERM_WIDTH = 17;
  localparam int POWER_WIDTH = 27;
  localparam int CORRELATION_WIDTH = 28;
  localparam int RESIDUAL_WIDTH = 31;

  // deviation of a top byte from the fixed smoother, 2 x[k] - x[k-1] - x[k+1]
  localparam int DEVIATION_WIDTH = 10;

  // bits of the two rows that che_csa_tree leaves from rows whose bits are
  // variable or constant one, and else constant zero. The result holds the
  // variable bits of the sum and carry rows, then their constant ones.
  // Carry-save registers hold only the variable bits.
  localparam int MASK_BITS = 32;
  localparam int MASK_ROWS = 16;

  function automatic logic [3:0][MASK_BITS-1:0] tree_bits(
    input logic [MASK_ROWS-1:0][MASK_BITS-1:0] rows_variable,
    input logic [MASK_ROWS-1:0][MASK_BITS-1:0] rows_one,
    input int                                  count,
    input int                                  width
  );
    logic [MASK_ROWS-1:0][MASK_BITS-1:0] variable;
    logic [MASK_ROWS-1:0][MASK_BITS-1:0] one;
    logic [MASK_ROWS-1:0][MASK_BITS-1:0] next_variable;
    logic [MASK_ROWS-1:0][MASK_BITS-1:0] next_one;
    logic [MASK_BITS-1:0]                width_mask;
    logic [MASK_BITS-1:0]                set_a;
    logic [MASK_BITS-1:0]                set_b;
    logic [MASK_BITS-1:0]                set_c;
    logic [MASK_BITS-1:0]                two_ones;
    int                                  left;
    int                                  groups;
    width_mask = ~(~MASK_BITS'(0) << width);
    variable = rows_variable;
    one = rows_one;
    left = count;
    while (left > 2) begin
      groups = left / 3;
      next_variable = '0;
      next_one = '0;
      for (int group = 0; group < groups; group++) begin
        set_a = variable[3 * group] | one[3 * group];
        set_b = variable[3 * group + 1] | one[3 * group + 1];
        set_c = variable[3 * group + 2] | one[3 * group + 2];
        two_ones = (one[3 * group] & one[3 * group + 1]) | (one[3 * group] & one[3 * group + 2]) | (one[3 * group + 1] & one[3 * group + 2]);
        next_variable[2 * group] = variable[3 * group] | variable[3 * group + 1] | variable[3 * group + 2];
        next_one[2 * group] = ~next_variable[2 * group] & (one[3 * group] ^ one[3 * group + 1] ^ one[3 * group + 2]);
        next_variable[2 * group + 1] = width_mask & ((~two_ones & ((set_a & set_b) | (set_a & set_c) | (set_b & set_c))) << 1);
        next_one[2 * group + 1] = width_mask & (two_ones << 1);
      end
      for (int row = 3 * groups; row < left; row++) begin
        next_variable[2 * groups + row - 3 * groups] = variable[row];
        next_one[2 * groups + row - 3 * groups] = one[row];
      end
      variable = next_variable;
      one = next_one;
      left = left - groups;
    end
    return {one[1] & width_mask, one[0] & width_mask, variable[1] & width_mask, variable[0] & width_mask};
  endfunction

  // bits of the carry-save pair after product stage 1 or 2
  function automatic logic [3:0][MASK_BITS-1:0] product_bits(input int stage);
    logic [3:0][MASK_BITS-1:0]           pair;
    logic [MASK_ROWS-1:0][MASK_BITS-1:0] variable;
    logic [MASK_ROWS-1:0][MASK_BITS-1:0] one;
    int                                  first_row;
    int                                  row_count;
    int                                  next;
    pair = '0;
    first_row = 0;
    for (int step = 1; step <= stage; step++) begin
      row_count = step == 1 ? ROWS_FIRST : ROWS_SECOND;
      variable = '0;
      one = '0;
      next = 0;
      if (step > 1) begin
        variable[0] = pair[0];
        variable[1] = pair[1];
        one[0] = pair[2];
        one[1] = pair[3];
        next = 2;
      end
      for (int row = 0; row < row_count; row++) begin
        variable[next + row] = MASK_BITS'({SAMPLE_WIDTH{1'b1}}) << (first_row + row);
      end
      pair = tree_bits(variable, one, next + row_count, SAMPLE_WIDTH + first_row + row_count);
      first_row += row_count;
    end
    return pair;
  endfunction

  function automatic int lowest_bit(input logic [MASK_BITS-1:0] mask);
    for (int position = 0; position < MASK_BITS; position++) begin
      if (mask[position]) begin
        return position;
      end
    end
    return 0;
  endfunction

  function automatic int highest_bit(input logic [MASK_BITS-1:0] mask);
    for (int position = MASK_BITS - 1; position >= 0; position--) begin
      if (mask[position]) begin
        return position;
      end
    end
    return 0;
  endfunction

endpackage
