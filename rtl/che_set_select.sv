module che_set_select (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [28:0]  power,
  input  logic [29:0]  corr_re,
  input  logic [29:0]  corr_im,
  input  logic [30:0]  residual,
  input  logic [239:0] ds_threshold,
  input  logic [111:0] snr_threshold,
  output logic         done,
  output logic [6:0]   set
);

  // seven snr steps, then fifteen delay-spread steps
  localparam int SNR_STEPS = 7;
  localparam int STEPS = 22;

  logic [15:0] thresholds [STEPS];
  logic        running;
  logic [4:0]  step;

  logic [29:0] magnitude_re;
  logic [29:0] magnitude_im;
  logic [29:0] larger;
  logic [29:0] smaller;
  logic [29:0] correlation;

  logic [15:0] threshold_next;
  logic [15:0] threshold;
  logic        operand_valid;
  logic        operand_ds;
  logic        operand_last;

  logic [30:0] multiplicand;
  logic [47:0] partial [16];
  logic [47:0] level1 [11];
  logic [47:0] level2 [8];
  logic [47:0] level3 [6];
  logic [47:0] level4 [4];
  logic [47:0] level5 [3];
  logic [47:0] rows [3];
  logic        rows_valid;
  logic        rows_ds;
  logic        rows_last;

  logic [47:0] reference;
  logic [47:0] level6 [3];
  logic [47:0] level7 [2];
  logic        negative;
  logic        hit;
  logic        hit_valid;
  logic        hit_ds;
  logic        hit_last;

  logic [3:0]  ds_count;
  logic [2:0]  snr_count;
  logic [3:0]  ds_next;
  logic [2:0]  snr_next;

  function automatic logic [47:0] sum3(input logic [47:0] a, input logic [47:0] b,
                                       input logic [47:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [47:0] carry3(input logic [47:0] a, input logic [47:0] b,
                                         input logic [47:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  for (genvar j = 0; j < SNR_STEPS; j++) begin : g_snr
    assign thresholds[j] = snr_threshold[16*j +: 16];
  end

  for (genvar i = 0; i < STEPS - SNR_STEPS; i++) begin : g_ds
    assign thresholds[SNR_STEPS + i] = ds_threshold[16*i +: 16];
  end

  // correlation magnitude, settles two cycles after the held inputs
  assign larger = magnitude_re > magnitude_im ? magnitude_re : magnitude_im;
  assign smaller = magnitude_re > magnitude_im ? magnitude_im : magnitude_re;

  always_ff @(posedge clk) begin
    magnitude_re <= corr_re[29] ? -corr_re : corr_re;
    magnitude_im <= corr_im[29] ? -corr_im : corr_im;
    correlation <= larger + (smaller >> 1);
  end

  // step sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (step == 5'(STEPS - 1)) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      step <= 5'd0;
    end else if (running) begin
      step <= step + 5'd1;
    end
  end

  // operands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= running;
    end
  end

  always_comb begin
    threshold_next = 16'd0;
    for (int s = 0; s < STEPS; s++) begin
      threshold_next |= step == 5'(s) ? thresholds[s] : 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    threshold <= threshold_next;
    operand_ds <= step >= 5'(SNR_STEPS);
    operand_last <= step == 5'(STEPS - 1);
  end

  // partial products reduced to three carry-save rows
  assign multiplicand = operand_ds ? {2'b00, power} : residual;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      partial[j] = threshold[j] ? {17'd0, multiplicand} << j : 48'd0;
    end

    for (int g = 0; g < 5; g++) begin
      level1[2*g] = sum3(partial[3*g], partial[3*g+1], partial[3*g+2]);
      level1[2*g+1] = carry3(partial[3*g], partial[3*g+1], partial[3*g+2]);
    end
    level1[10] = partial[15];

    for (int g = 0; g < 3; g++) begin
      level2[2*g] = sum3(level1[3*g], level1[3*g+1], level1[3*g+2]);
      level2[2*g+1] = carry3(level1[3*g], level1[3*g+1], level1[3*g+2]);
    end
    level2[6] = level1[9];
    level2[7] = level1[10];

    for (int g = 0; g < 2; g++) begin
      level3[2*g] = sum3(level2[3*g], level2[3*g+1], level2[3*g+2]);
      level3[2*g+1] = carry3(level2[3*g], level2[3*g+1], level2[3*g+2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];

    for (int g = 0; g < 2; g++) begin
      level4[2*g] = sum3(level3[3*g], level3[3*g+1], level3[3*g+2]);
      level4[2*g+1] = carry3(level3[3*g], level3[3*g+1], level3[3*g+2]);
    end

    level5[0] = sum3(level4[0], level4[1], level4[2]);
    level5[1] = carry3(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_valid <= 1'b0;
    end else begin
      rows_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    rows <= level5;
    rows_ds <= operand_ds;
    rows_last <= operand_last;
  end

  // the product is compared while still in carry-save form. adding the
  // complement of the reference gives product - reference - 1, whose sign
  // bit is set when the product does not exceed the reference
  assign reference = rows_ds ? {2'b00, correlation, 16'd0} : {11'd0, power, 8'd0};

  always_comb begin
    level6[0] = sum3(rows[0], rows[1], rows[2]);
    level6[1] = carry3(rows[0], rows[1], rows[2]);
    level6[2] = ~reference;
    level7[0] = sum3(level6[0], level6[1], level6[2]);
    level7[1] = carry3(level6[0], level6[1], level6[2]);
    negative = 1'((level7[0] + level7[1]) >> 47);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
    end else begin
      hit_valid <= rows_valid;
    end
  end

  always_ff @(posedge clk) begin
    hit <= rows_ds ^ negative;
    hit_ds <= rows_ds;
    hit_last <= rows_last;
  end

  // bin counts
  assign ds_next = ds_count + 4'(hit_valid && hit_ds && hit);
  assign snr_next = snr_count + 3'(hit_valid && !hit_ds && hit);

  always_ff @(posedge clk) begin
    if (start) begin
      ds_count <= 4'd0;
      snr_count <= 3'd0;
    end else begin
      ds_count <= ds_next;
      snr_count <= snr_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= hit_valid && hit_last;
    end
  end

  always_ff @(posedge clk) begin
    if (hit_valid && hit_last) begin
      set <= {ds_next, snr_next};
    end
  end

endmodule
