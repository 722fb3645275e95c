module che_tile_stats
  import che_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        round_valid,
  input  logic [2:0]  round_control,
  input  logic [15:0] round_sample_top,
  input  logic [15:0] saturated_top,
  output logic        st_valid,
  output logic [31:0] st_data
);

  localparam int BYTE = 8;
  localparam int DIFFERENCE = BYTE + 1;
  localparam int POWER_TERM_WIDTH = 2 * BYTE;
  localparam int SQUARE_ROWS = 2 * BYTE + 1;
  localparam int RESIDUAL_ROWS = 2 * DIFFERENCE + 1;
  localparam int PRODUCT_ROWS = 2 * BYTE + 1;
  localparam int IMAGINARY_ROWS = 2 * BYTE + 2;

  // Correlation terms are held sign-extended by four bits, so that no
  // register bit drives the whole upper part of its sum.
  localparam int SIGNED_TERM_WIDTH = TERM_WIDTH + 4;

  // Folded square of a signed number: the diagonal bits, each cross product
  // once at twice its weight, and the sign column inverted. The rows leave
  // the constant that square_offset gives.
  function automatic logic [TERM_WIDTH-1:0] square_row(
    input logic [DIFFERENCE-1:0] a,
    input int                    width,
    input int                    index
  );
    logic [TERM_WIDTH-1:0] row;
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

  function automatic logic [TERM_WIDTH-1:0] square_offset(input int width);
    return TERM_WIDTH'((1 << width) - (1 << (2 * width - 1)));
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

  // Signed difference of two bytes, with the upper bits formed for either
  // borrow and selected by the borrow of the lower ones. The residual
  // operands take it after saturation, where a full borrow chain would set
  // the depth of the stage.
  localparam int LOWER_BITS = 6;

  function automatic logic [DIFFERENCE-1:0] difference(
    input logic [BYTE-1:0] a,
    input logic [BYTE-1:0] b
  );
    logic [LOWER_BITS:0]              lower;
    logic [DIFFERENCE-LOWER_BITS-1:0] upper_a;
    logic [DIFFERENCE-LOWER_BITS-1:0] upper_b;
    logic [DIFFERENCE-LOWER_BITS-1:0] upper;
    logic [DIFFERENCE-LOWER_BITS-1:0] upper_borrowed;
    lower = {1'b0, a[LOWER_BITS-1:0]} - {1'b0, b[LOWER_BITS-1:0]};
    upper_a = {a[BYTE-1], a[BYTE-1:LOWER_BITS]};
    upper_b = {b[BYTE-1], b[BYTE-1:LOWER_BITS]};
    upper = upper_a - upper_b;
    upper_borrowed = upper_a + ~upper_b;
    return {lower[LOWER_BITS] ? upper_borrowed : upper, lower[LOWER_BITS-1:0]};
  endfunction

  localparam logic [POWER_TERM_WIDTH-1:0] POWER_OFFSET = POWER_TERM_WIDTH'(square_offset(BYTE) + square_offset(BYTE));
  localparam logic [TERM_WIDTH-1:0] RESIDUAL_OFFSET = square_offset(DIFFERENCE) + square_offset(DIFFERENCE);
  localparam logic [TERM_WIDTH-1:0] PRODUCT_OFFSET = TERM_WIDTH'((1 << BYTE) - (1 << (2 * BYTE - 1)));
  localparam logic [TERM_WIDTH-1:0] REAL_OFFSET = PRODUCT_OFFSET + PRODUCT_OFFSET;
  localparam logic [TERM_WIDTH-1:0] IMAGINARY_OFFSET = PRODUCT_OFFSET + PRODUCT_OFFSET - TERM_WIDTH'(1 << (BYTE - 1));

  logic reset;

  assign reset = !rst_n;

  // operands, taken with the estimate as it leaves saturation
  logic                  operand_clk;
  logic                  operand_valid;
  logic                  operand_sop;
  logic                  operand_last;
  logic [5:0]            operand_first;
  logic [BYTE-1:0]       power_i;
  logic [BYTE-1:0]       power_q;
  logic [BYTE-1:0]       real_i;
  logic [BYTE-1:0]       real_q;
  logic [BYTE-1:0]       real_previous_i;
  logic [BYTE-1:0]       real_previous_q;
  logic [BYTE-1:0]       imaginary_i;
  logic [BYTE-1:0]       imaginary_q;
  logic [BYTE-1:0]       imaginary_previous_i;
  logic [BYTE-1:0]       imaginary_previous_q;
  logic [DIFFERENCE-1:0] residual_i;
  logic [DIFFERENCE-1:0] residual_q;
  logic                  sop;
  logic                  last;
  logic                  first;
  logic [BYTE-1:0]       estimate_i;
  logic [BYTE-1:0]       estimate_q;
  logic [BYTE-1:0]       sample_i;
  logic [BYTE-1:0]       sample_q;

  assign {sop, last, first} = round_control;
  assign {estimate_i, estimate_q} = saturated_top;
  assign {sample_i, sample_q} = round_sample_top;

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

  // each product reads its own copy of the estimate and of the previous
  // one, so that an operand bit drives eight partial products.
  always_ff @(posedge operand_clk) begin
    power_i <= estimate_i;
    power_q <= estimate_q;
    real_i <= estimate_i;
    real_q <= estimate_q;
    real_previous_i <= real_i;
    real_previous_q <= real_q;
    imaginary_i <= estimate_i;
    imaginary_q <= estimate_q;
    imaginary_previous_i <= imaginary_i;
    imaginary_previous_q <= imaginary_q;
    residual_i <= difference(estimate_i, sample_i);
    residual_q <= difference(estimate_q, sample_q);
  end

  // terms of one estimate
  logic                         term_clk;
  logic                         term_valid;
  logic                         term_last;
  logic [3:0]                   keep_power;
  logic [3:0]                   keep_real;
  logic [3:0]                   keep_imaginary;
  logic [3:0]                   keep_residual;
  logic [POWER_TERM_WIDTH-1:0]  power_term;
  logic [SIGNED_TERM_WIDTH-1:0] real_term;
  logic [SIGNED_TERM_WIDTH-1:0] imaginary_term;
  logic [TERM_WIDTH-1:0]        residual_term;
  logic [POWER_TERM_WIDTH-1:0]  power_rows [SQUARE_ROWS];
  logic [TERM_WIDTH-1:0]        residual_rows [RESIDUAL_ROWS];
  logic [TERM_WIDTH-1:0]        real_rows [PRODUCT_ROWS];
  logic [TERM_WIDTH-1:0]        imaginary_rows [IMAGINARY_ROWS];
  logic [POWER_TERM_WIDTH-1:0]  power_sum_row;
  logic [POWER_TERM_WIDTH-1:0]  power_carry_row;
  logic [TERM_WIDTH-1:0]        residual_sum_row;
  logic [TERM_WIDTH-1:0]        residual_carry_row;
  logic [TERM_WIDTH-1:0]        real_sum_row;
  logic [TERM_WIDTH-1:0]        real_carry_row;
  logic [TERM_WIDTH-1:0]        imaginary_sum_row;
  logic [TERM_WIDTH-1:0]        imaginary_carry_row;
  logic [TERM_WIDTH-1:0]        real_value;
  logic [TERM_WIDTH-1:0]        imaginary_value;
  logic [SIGNED_TERM_WIDTH-1:0] real_signed;
  logic [SIGNED_TERM_WIDTH-1:0] imaginary_signed;

  assign power_rows[0] = POWER_OFFSET;
  assign residual_rows[0] = RESIDUAL_OFFSET;
  assign real_rows[0] = REAL_OFFSET;
  assign imaginary_rows[0] = IMAGINARY_OFFSET;

  for (genvar index = 0; index < BYTE; index++) begin : byte_rows
    assign power_rows[2 * index + 1] = POWER_TERM_WIDTH'(square_row(DIFFERENCE'(power_i), BYTE, index));
    assign power_rows[2 * index + 2] = POWER_TERM_WIDTH'(square_row(DIFFERENCE'(power_q), BYTE, index));
  end

  for (genvar index = 0; index < DIFFERENCE; index++) begin : difference_rows
    assign residual_rows[2 * index + 1] = square_row(residual_i, DIFFERENCE, index);
    assign residual_rows[2 * index + 2] = square_row(residual_q, DIFFERENCE, index);
  end

  // Cr = eI * pI + eQ * pQ, and Ci = eQ * pI - eI * pQ = eQ * pI + (~eI) * pQ + pQ
  for (genvar index = 0; index < BYTE; index++) begin : product_rows
    assign real_rows[2 * index + 1] = product_row(real_i, real_previous_i, index);
    assign real_rows[2 * index + 2] = product_row(real_q, real_previous_q, index);
    assign imaginary_rows[2 * index + 1] = product_row(imaginary_q, imaginary_previous_i, index);
    assign imaginary_rows[2 * index + 2] = product_row(~imaginary_i, imaginary_previous_q, index);
  end

  assign imaginary_rows[IMAGINARY_ROWS - 1] = TERM_WIDTH'({!imaginary_previous_q[BYTE-1], imaginary_previous_q[BYTE-2:0]});

  che_csa_tree #(
    .ROWS  (SQUARE_ROWS),
    .WIDTH (POWER_TERM_WIDTH)
  ) u_power_tree (
    .rows  (power_rows),
    .sum   (power_sum_row),
    .carry (power_carry_row)
  );

  che_csa_tree #(
    .ROWS  (RESIDUAL_ROWS),
    .WIDTH (TERM_WIDTH)
  ) u_residual_tree (
    .rows  (residual_rows),
    .sum   (residual_sum_row),
    .carry (residual_carry_row)
  );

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
    power_term <= power_sum_row + power_carry_row;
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
