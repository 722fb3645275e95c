module che_tile_stats
  import che_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         round_valid,
  input  logic [2:0]                   round_control,
  input  logic [2*DEVIATION_WIDTH-1:0] round_deviation,
  input  logic [15:0]                  saturated_top,
  output logic                         st_valid,
  output logic [31:0]                  st_data
);

  localparam int BYTE = 8;
  localparam int POWER_TERM_WIDTH = 2 * BYTE;
  localparam int RESIDUAL_TERM_WIDTH = 2 * DEVIATION_WIDTH - 1;
  localparam int PRODUCT_ROWS = 2 * BYTE + 1;
  localparam int IMAGINARY_ROWS = 2 * BYTE + 2;

  // Correlation terms are held sign-extended by four bits, so that no
  // register bit drives the whole upper part of its sum.
  localparam int SIGNED_TERM_WIDTH = TERM_WIDTH + 4;

  // Folded square of a signed number: the diagonal bits, each cross product
  // once at twice its weight, and the sign column inverted. The rows leave
  // the constant that square_offset gives.
  function automatic logic [RESIDUAL_TERM_WIDTH-1:0] square_row(
    input logic [DEVIATION_WIDTH-1:0] a,
    input int                         width,
    input int                         index
  );
    logic [RESIDUAL_TERM_WIDTH-1:0] row;
    row = '0;
    row[2 * index] = a[index];
    for (int j = index + 1; j < width - 1; j++) begin
      row[index + j + 1] = a[index] & a[j];
    end
    if (index < width - 1) begin
      row[index + width] = !(a[index] & a[width - 1]);
    end
    return row;
  endfunction

  function automatic logic [RESIDUAL_TERM_WIDTH-1:0] square_offset(input int width);
    return RESIDUAL_TERM_WIDTH'((1 << width) - (1 << (2 * width - 1)));
  endfunction

  // bits that square_row can set
  function automatic logic [RESIDUAL_TERM_WIDTH-1:0] square_mask(input int width, input int index);
    logic [RESIDUAL_TERM_WIDTH-1:0] mask;
    mask = '0;
    mask[2 * index] = 1'b1;
    for (int j = index + 1; j < width - 1; j++) begin
      mask[index + j + 1] = 1'b1;
    end
    if (index < width - 1) begin
      mask[index + width] = 1'b1;
    end
    return mask;
  endfunction

  // Rows of a deviation square whose bits do not meet share one row of the
  // residual tree, each in the first row that is free of its bits. Six rows
  // then hold a square, which keeps the wider residual tree a level below
  // the correlation trees.
  localparam int SLOT_BITS = 4;

  function automatic logic [DEVIATION_WIDTH-1:0][SLOT_BITS-1:0] slot_table();
    logic [DEVIATION_WIDTH-1:0][SLOT_BITS-1:0]           slots;
    logic [DEVIATION_WIDTH-1:0][RESIDUAL_TERM_WIDTH-1:0] taken;
    int                                                  slot;
    taken = '0;
    for (int index = 0; index < DEVIATION_WIDTH; index++) begin
      slot = 0;
      while ((taken[slot] & square_mask(DEVIATION_WIDTH, index)) != '0) begin
        slot++;
      end
      taken[slot] = taken[slot] | square_mask(DEVIATION_WIDTH, index);
      slots[index] = SLOT_BITS'(slot);
    end
    return slots;
  endfunction

  localparam logic [DEVIATION_WIDTH-1:0][SLOT_BITS-1:0] RESIDUAL_SLOT = slot_table();

  function automatic int slot_count();
    int count;
    count = 0;
    for (int index = 0; index < DEVIATION_WIDTH; index++) begin
      if (int'(RESIDUAL_SLOT[index]) >= count) begin
        count = int'(RESIDUAL_SLOT[index]) + 1;
      end
    end
    return count;
  endfunction

  localparam int RESIDUAL_SLOTS = slot_count();

  // first slot that is free of the constant, or RESIDUAL_SLOTS for a row of its own
  function automatic int offset_slot(input logic [RESIDUAL_TERM_WIDTH-1:0] offset);
    logic [RESIDUAL_TERM_WIDTH-1:0] taken;
    for (int slot = 0; slot < RESIDUAL_SLOTS; slot++) begin
      taken = '0;
      for (int index = 0; index < DEVIATION_WIDTH; index++) begin
        if (int'(RESIDUAL_SLOT[index]) == slot) begin
          taken = taken | square_mask(DEVIATION_WIDTH, index);
        end
      end
      if ((taken & offset) == '0) begin
        return slot;
      end
    end
    return RESIDUAL_SLOTS;
  endfunction

  // Baugh-Wooley row of bit index of a, times b
  function automatic logic [TERM_WIDTH-1:0] product_row(
    input logic [BYTE-1:0] a,
    input logic [BYTE-1:0] b,
    input int              index
  );
    logic [BYTE-1:0] row;
    logic [BYTE-1:0] invert;
    invert = '0;
    invert[BYTE-1] = 1'b1;
    if (index == BYTE - 1) begin
      invert = ~invert;
    end
    row = (b & {BYTE{a[index]}}) ^ invert;
    return TERM_WIDTH'(row) << index;
  endfunction

  localparam logic [POWER_TERM_WIDTH-1:0] POWER_OFFSET = POWER_TERM_WIDTH'(square_offset(BYTE) + square_offset(BYTE));
  localparam logic [RESIDUAL_TERM_WIDTH-1:0] RESIDUAL_OFFSET = square_offset(DEVIATION_WIDTH) + square_offset(DEVIATION_WIDTH);
  localparam int RESIDUAL_OFFSET_SLOT = offset_slot(RESIDUAL_OFFSET);
  localparam int RESIDUAL_ROWS = 2 * RESIDUAL_SLOTS + (RESIDUAL_OFFSET_SLOT < RESIDUAL_SLOTS ? 0 : 1);
  localparam int POWER_HALF_ROWS = BYTE + 1;
  localparam logic [TERM_WIDTH-1:0] PRODUCT_OFFSET = TERM_WIDTH'((1 << BYTE) - (1 << (2 * BYTE - 1)));
  localparam logic [TERM_WIDTH-1:0] REAL_OFFSET = PRODUCT_OFFSET + PRODUCT_OFFSET;
  localparam logic [TERM_WIDTH-1:0] IMAGINARY_OFFSET = PRODUCT_OFFSET + PRODUCT_OFFSET - TERM_WIDTH'(1 << (BYTE - 1));

  logic reset;

  assign reset = !rst_n;

  // Operands, taken with the estimate as it leaves saturation. The stage
  // holds no other logic after saturation, so the squares of I and Q are
  // reduced here, each to a carry-save pair.
  logic                         operand_clk;
  logic                         operand_valid;
  logic                         operand_sop;
  logic                         operand_last;
  logic [5:0]                   operand_first;
  logic [POWER_TERM_WIDTH-1:0]  power_pair_sum [2];
  logic [POWER_TERM_WIDTH-1:1]  power_pair_carry [2];
  logic [BYTE-1:0]              real_i;
  logic [BYTE-1:0]              real_q;
  logic [BYTE-1:0]              real_previous_i;
  logic [BYTE-1:0]              real_previous_q;
  logic [BYTE-1:0]              imaginary_i;
  logic [BYTE-1:0]              imaginary_q;
  logic [BYTE-1:0]              imaginary_previous_i;
  logic [BYTE-1:0]              imaginary_previous_q;
  logic [DEVIATION_WIDTH-1:0]   residual_i;
  logic [DEVIATION_WIDTH-1:0]   residual_q;
  logic                         sop;
  logic                         last;
  logic                         first;
  logic [BYTE-1:0]              estimate_i;
  logic [BYTE-1:0]              estimate_q;
  logic [DEVIATION_WIDTH-1:0]   deviation_i;
  logic [DEVIATION_WIDTH-1:0]   deviation_q;
  logic [POWER_TERM_WIDTH-1:0]  power_sum_row [2];
  logic [POWER_TERM_WIDTH-1:1]  power_carry_row [2];

  assign {sop, last, first} = round_control;
  assign {estimate_i, estimate_q} = saturated_top;
  assign {deviation_i, deviation_q} = round_deviation;

  // square rows of each half, Q in half 0, with the constant in half 1
  for (genvar half = 0; half < 2; half++) begin : power_half
    logic [BYTE-1:0]             value;
    logic [POWER_TERM_WIDTH-1:0] rows [POWER_HALF_ROWS];

    assign value = half == 1 ? estimate_i : estimate_q;
    assign rows[0] = half == 1 ? POWER_OFFSET : '0;

    for (genvar index = 0; index < BYTE; index++) begin : byte_rows
      assign rows[index + 1] = POWER_TERM_WIDTH'(square_row(DEVIATION_WIDTH'(value), BYTE, index));
    end

    che_csa_tree #(
      .ROWS      (POWER_HALF_ROWS),
      .WIDTH     (POWER_TERM_WIDTH),
      .CARRY_LOW (1)
    ) u_power_tree (
      .rows  (rows),
      .sum   (power_sum_row[half]),
      .carry (power_carry_row[half])
    );
  end

  che_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (round_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= round_valid;
    end
  end

  // one copy of the first flag for each byte of the two correlation terms
  always_ff @(posedge operand_clk) begin
    if (reset) begin
      operand_sop <= 1'b0;
      operand_last <= 1'b0;
      operand_first <= '0;
    end else begin
      operand_sop <= sop;
      operand_last <= last;
      operand_first <= {6{first}};
    end
  end

  always_ff @(posedge operand_clk) begin
    for (int half = 0; half < 2; half++) begin
      power_pair_sum[half] <= power_sum_row[half];
      power_pair_carry[half] <= power_carry_row[half];
    end
    residual_i <= deviation_i;
    residual_q <= deviation_q;
  end

  // each product reads its own copy of the estimate and of the previous
  // one, so that an operand bit drives eight partial products.
  always_ff @(posedge operand_clk) begin
    real_i <= estimate_i;
    real_q <= estimate_q;
    real_previous_i <= real_i;
    real_previous_q <= real_q;
    imaginary_i <= estimate_i;
    imaginary_q <= estimate_q;
    imaginary_previous_i <= imaginary_i;
    imaginary_previous_q <= imaginary_q;
  end

  // terms of one estimate
  logic                           term_clk;
  logic                           term_valid;
  logic                           term_last;
  logic [3:0]                     keep_power;
  logic [3:0]                     keep_real;
  logic [3:0]                     keep_imaginary;
  logic [3:0]                     keep_residual;
  logic [POWER_TERM_WIDTH-1:0]    power_term;
  logic [SIGNED_TERM_WIDTH-1:0]   real_term;
  logic [SIGNED_TERM_WIDTH-1:0]   imaginary_term;
  logic [RESIDUAL_TERM_WIDTH-1:0] residual_term;
  logic [TERM_WIDTH-1:0]          real_rows [PRODUCT_ROWS];
  logic [TERM_WIDTH-1:0]          imaginary_rows [IMAGINARY_ROWS];
  logic [TERM_WIDTH-1:0]          real_sum_row;
  logic [TERM_WIDTH-1:0]          real_carry_row;
  logic [TERM_WIDTH-1:0]          imaginary_sum_row;
  logic [TERM_WIDTH-1:0]          imaginary_carry_row;
  logic [TERM_WIDTH-1:0]          real_value;
  logic [TERM_WIDTH-1:0]          imaginary_value;
  logic [SIGNED_TERM_WIDTH-1:0]   real_signed;
  logic [SIGNED_TERM_WIDTH-1:0]   imaginary_signed;
  logic [POWER_TERM_WIDTH-1:0]    power_pairs [4];
  logic [POWER_TERM_WIDTH-1:0]    power_sum_total;
  logic [POWER_TERM_WIDTH-1:0]    power_carry_total;
  logic [RESIDUAL_TERM_WIDTH-1:0] residual_rows [RESIDUAL_ROWS];
  logic [RESIDUAL_TERM_WIDTH-1:0] residual_sum_row;
  logic [RESIDUAL_TERM_WIDTH-1:0] residual_carry_row;

  // the two power pairs
  for (genvar half = 0; half < 2; half++) begin : power_pair
    assign power_pairs[2 * half] = power_pair_sum[half];
    assign power_pairs[2 * half + 1] = {power_pair_carry[half], 1'b0};
  end

  che_csa_tree #(
    .ROWS  (4),
    .WIDTH (POWER_TERM_WIDTH)
  ) u_power_pairs (
    .rows  (power_pairs),
    .sum   (power_sum_total),
    .carry (power_carry_total)
  );

  // residual rows, I in the first RESIDUAL_SLOTS
  for (genvar slot = 0; slot < RESIDUAL_SLOTS; slot++) begin : residual_slot
    logic [RESIDUAL_TERM_WIDTH-1:0] row_i;
    logic [RESIDUAL_TERM_WIDTH-1:0] row_q;

    always_comb begin
      row_i = slot == RESIDUAL_OFFSET_SLOT ? RESIDUAL_OFFSET : '0;
      row_q = '0;
      for (int index = 0; index < DEVIATION_WIDTH; index++) begin
        if (int'(RESIDUAL_SLOT[index]) == slot) begin
          row_i = row_i | square_row(residual_i, DEVIATION_WIDTH, index);
          row_q = row_q | square_row(residual_q, DEVIATION_WIDTH, index);
        end
      end
    end

    assign residual_rows[slot] = row_i;
    assign residual_rows[RESIDUAL_SLOTS + slot] = row_q;
  end

  if (RESIDUAL_OFFSET_SLOT >= RESIDUAL_SLOTS) begin : residual_offset
    assign residual_rows[2 * RESIDUAL_SLOTS] = RESIDUAL_OFFSET;
  end

  che_csa_tree #(
    .ROWS  (RESIDUAL_ROWS),
    .WIDTH (RESIDUAL_TERM_WIDTH)
  ) u_residual_tree (
    .rows  (residual_rows),
    .sum   (residual_sum_row),
    .carry (residual_carry_row)
  );

  assign real_rows[0] = REAL_OFFSET;
  assign imaginary_rows[0] = IMAGINARY_OFFSET;

  // Cr = eI * pI + eQ * pQ, and Ci = eQ * pI - eI * pQ = eQ * pI + (~eI) * pQ + pQ
  for (genvar index = 0; index < BYTE; index++) begin : product_rows
    assign real_rows[2 * index + 1] = product_row(real_i, real_previous_i, index);
    assign real_rows[2 * index + 2] = product_row(real_q, real_previous_q, index);
    assign imaginary_rows[2 * index + 1] = product_row(imaginary_q, imaginary_previous_i, index);
    assign imaginary_rows[2 * index + 2] = product_row(~imaginary_i, imaginary_previous_q, index);
  end

  assign imaginary_rows[IMAGINARY_ROWS - 1] = TERM_WIDTH'({!imaginary_previous_q[BYTE-1], imaginary_previous_q[BYTE-2:0]});

  che_csa_tree #(
    .ROWS  (PRODUCT_ROWS),
    .WIDTH (TERM_WIDTH)
  ) u_real_tree (
    .rows  (real_rows),
    .sum   (real_sum_row),
    .carry (real_carry_row)
  );

  che_csa_tree #(
    .ROWS  (IMAGINARY_ROWS),
    .WIDTH (TERM_WIDTH)
  ) u_imaginary_tree (
    .rows  (imaginary_rows),
    .sum   (imaginary_sum_row),
    .carry (imaginary_carry_row)
  );

  assign real_value = real_sum_row + real_carry_row;
  assign imaginary_value = imaginary_sum_row + imaginary_carry_row;

  // the first estimate of a sweep has no correlation terms
  always_comb begin
    real_signed = SIGNED_TERM_WIDTH'(signed'(real_value));
    imaginary_signed = SIGNED_TERM_WIDTH'(signed'(imaginary_value));
    for (int position = 0; position < SIGNED_TERM_WIDTH; position++) begin
      real_signed[position] = real_signed[position] & !operand_first[position / BYTE];
      imaginary_signed[position] = imaginary_signed[position] & !operand_first[3 + position / BYTE];
    end
  end

  che_clock_gate u_term_gate (
    .clk         (clk),
    .enable      (operand_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (term_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= operand_valid;
    end
  end

  // a burst's first estimate starts the sums afresh. Each sum has a copy
  // of the flag for every byte, so that no flag drives a whole sum.
  always_ff @(posedge term_clk) begin
    if (reset) begin
      term_last <= 1'b0;
      keep_power <= '0;
      keep_real <= '0;
      keep_imaginary <= '0;
      keep_residual <= '0;
    end else begin
      term_last <= operand_last;
      keep_power <= {4{!operand_sop}};
      keep_real <= {4{!operand_sop}};
      keep_imaginary <= {4{!operand_sop}};
      keep_residual <= {4{!operand_sop}};
    end
  end

  always_ff @(posedge term_clk) begin
    power_term <= power_sum_total + power_carry_total;
    real_term <= real_signed;
    imaginary_term <= imaginary_signed;
    residual_term <= residual_sum_row + residual_carry_row;
  end

  // sums of the burst
  logic                         sum_clk;
  logic                         sum_valid;
  logic                         sum_last;
  logic [POWER_WIDTH-1:0]       power_sum;
  logic [CORRELATION_WIDTH-1:0] real_sum;
  logic [CORRELATION_WIDTH-1:0] imaginary_sum;
  logic [RESIDUAL_WIDTH-1:0]    residual_sum;
  logic [POWER_WIDTH-1:0]       power_base;
  logic [CORRELATION_WIDTH-1:0] real_base;
  logic [CORRELATION_WIDTH-1:0] imaginary_base;
  logic [RESIDUAL_WIDTH-1:0]    residual_base;

  always_comb begin
    for (int position = 0; position < POWER_WIDTH; position++) begin
      power_base[position] = power_sum[position] & keep_power[position / BYTE];
    end
    for (int position = 0; position < CORRELATION_WIDTH; position++) begin
      real_base[position] = real_sum[position] & keep_real[position / BYTE];
      imaginary_base[position] = imaginary_sum[position] & keep_imaginary[position / BYTE];
    end
    for (int position = 0; position < RESIDUAL_WIDTH; position++) begin
      residual_base[position] = residual_sum[position] & keep_residual[position / BYTE];
    end
  end

  che_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (term_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= term_valid;
    end
  end

  always_ff @(posedge sum_clk) begin
    if (reset) begin
      sum_last <= 1'b0;
    end else begin
      sum_last <= term_last;
    end
  end

  always_ff @(posedge sum_clk) begin
    power_sum <= power_base + POWER_WIDTH'(power_term);
    real_sum <= real_base + CORRELATION_WIDTH'(signed'(real_term));
    imaginary_sum <= imaginary_base + CORRELATION_WIDTH'(signed'(imaginary_term));
    residual_sum <= residual_base + RESIDUAL_WIDTH'(residual_term);
  end

  // snapshot of the sums after the last estimate, sent in four beats
  logic                         snapshot_clk;
  logic                         send;
  logic                         start;
  logic [POWER_WIDTH-1:0]       power_snapshot;
  logic [CORRELATION_WIDTH-1:0] real_snapshot;
  logic [CORRELATION_WIDTH-1:0] imaginary_snapshot;
  logic [RESIDUAL_WIDTH-1:0]    residual_snapshot;
  logic [31:0]                  field [4];

  // one-hot beat, one copy for each half of st_data
  logic [3:0]                   beat [2];

  assign send = sum_valid && sum_last;

  che_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (send || reset),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    power_snapshot <= power_sum;
    real_snapshot <= real_sum;
    imaginary_snapshot <= imaginary_sum;
    residual_snapshot <= residual_sum;
  end

  // the first beat leaves four cycles after the last estimate
  always_ff @(posedge clk) begin
    if (reset) begin
      start <= 1'b0;
    end else begin
      start <= send;
    end
  end

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      if (reset) begin
        beat[half] <= '0;
      end else if (start) begin
        beat[half] <= 4'b0001;
      end else begin
        beat[half] <= beat[half] << 1;
      end
    end
  end

  assign field[0] = 32'(power_snapshot);
  assign field[1] = 32'(signed'(real_snapshot));
  assign field[2] = 32'(signed'(imaginary_snapshot));
  assign field[3] = 32'(residual_snapshot);

  // statistics output
  logic        output_clk;
  logic [31:0] word;

  always_comb begin
    word = '0;
    for (int half = 0; half < 2; half++) begin
      for (int index = 0; index < 4; index++) begin
        word[16 * half +: 16] = word[16 * half +: 16] | ({16{beat[half][index]}} & field[index][16 * half +: 16]);
      end
    end
  end

  che_clock_gate u_output_gate (
    .clk         (clk),
    .enable      ((|beat[0]) || reset),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      st_valid <= 1'b0;
    end else begin
      st_valid <= |beat[0];
    end
  end

  always_ff @(posedge output_clk) begin
    st_data <= word;
  end

endmodule
