module che_reduce (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [15:0]  st_valid,
  input  logic [511:0] st_data,

  output logic [30:0]  sum_power,
  output logic [31:0]  sum_corr_re,
  output logic [31:0]  sum_corr_im,
  output logic [34:0]  sum_residual,
  output logic         stats_ready,
  input  logic         stats_take
);

  // tiles in the four groups of the broadcast regions
  localparam int GROUPS = 4;

  // the residual of sixteen tiles is the widest sum
  localparam int WIDTH = 35;

  logic             beat_valid;
  logic [1:0]       beat;
  logic             partial_valid;
  logic [1:0]       partial_beat;
  logic             total_valid;
  logic [1:0]       total_beat;
  logic [WIDTH-1:0] tile_sum [16];
  logic [WIDTH-1:0] group_sum [GROUPS];
  logic [WIDTH-1:0] group_carry [GROUPS];
  logic [WIDTH-1:0] partial_sum [GROUPS];
  logic [WIDTH-1:1] partial_carry [GROUPS];
  logic [WIDTH-1:0] rows [2*GROUPS];
  logic [WIDTH-1:0] tree_sum;
  logic [WIDTH-1:0] tree_carry;
  logic [WIDTH-1:0] total_sum;
  logic [WIDTH-1:1] total_carry;
  logic [WIDTH-1:0] total;

  // every tile sends P, Cr, Ci and R on four consecutive cycles
  assign beat_valid = |st_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= 2'd0;
      partial_valid <= 1'b0;
      partial_beat <= 2'd0;
      total_valid <= 1'b0;
      total_beat <= 2'd0;
    end else begin
      partial_valid <= beat_valid;
      partial_beat <= beat;
      total_valid <= partial_valid;
      total_beat <= partial_beat;
      if (beat_valid) begin
        beat <= beat + 2'd1;
      end
    end
  end

  // four tiles to carry-save form next to the tile outputs, so the long wires see no carry chain
  always_comb begin
    for (int t = 0; t < 16; t++) begin
      tile_sum[t] = WIDTH'(signed'(st_data[32*t +: 32]));
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    che_csa_tree #(
      .ROWS  (4),
      .WIDTH (WIDTH)
    ) u_tree (
      .rows  (tile_sum[4*g +: 4]),
      .sum   (group_sum[g]),
      .carry (group_carry[g])
    );
  end

  logic partial_clock;

  che_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (beat_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (partial_clock)
  );

  // a carry row has no bit 0
  always_ff @(posedge partial_clock) begin
    for (int g = 0; g < GROUPS; g++) begin
      partial_sum[g] <= group_sum[g];
      partial_carry[g] <= (WIDTH-1)'(group_carry[g] >> 1);
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      rows[2*g] = partial_sum[g];
      rows[2*g+1] = {partial_carry[g], 1'b0};
    end
  end

  // sixteen tiles in carry-save form
  che_csa_tree #(
    .ROWS  (2*GROUPS),
    .WIDTH (WIDTH)
  ) u_total_tree (
    .rows  (rows),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  logic total_clock;

  che_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (partial_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (total_clock)
  );

  always_ff @(posedge total_clock) begin
    total_sum <= tree_sum;
    total_carry <= (WIDTH-1)'(tree_carry >> 1);
  end

  // final add into the field of its beat
  assign total = total_sum + {total_carry, 1'b0};

  logic [3:0] field_load;
  logic [3:0] field_clock;

  for (genvar f = 0; f < 4; f++) begin : g_field
    assign field_load[f] = total_valid & (total_beat == 2'(f));

    che_clock_gate u_field_gate (
      .clk         (clk),
      .enable      (field_load[f] | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (field_clock[f])
    );
  end

  always_ff @(posedge field_clock[0]) begin
    sum_power <= total[30:0];
  end

  always_ff @(posedge field_clock[1]) begin
    sum_corr_re <= total[31:0];
  end

  always_ff @(posedge field_clock[2]) begin
    sum_corr_im <= total[31:0];
  end

  always_ff @(posedge field_clock[3]) begin
    sum_residual <= total;
  end

  // held until the update takes them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stats_ready <= 1'b0;
    end else if (field_load[3]) begin
      stats_ready <= 1'b1;
    end else if (stats_take) begin
      stats_ready <= 1'b0;
    end
  end

endmodule
