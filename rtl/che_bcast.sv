module che_bcast (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic         beat_sop,
  input  logic         beat_last,
  input  logic         beat_first,
  input  logic [2:0]   beat_variant,

  input  logic         coef_valid,
  input  logic [59:0]  coef_word,

  output logic [15:0]  lane_valid,
  output logic [15:0]  lane_sop,
  output logic [15:0]  lane_last,
  output logic [15:0]  lane_first,
  output logic [47:0]  lane_variant,
  output logic [959:0] coef_data,
  output logic [15:0]  tile_rst_n,
  output logic         tiles_released
);

  // four regions of four tiles each, so no copy drives more than four tiles
  localparam int REGIONS = 4;

  logic       region_valid [REGIONS];
  logic       region_sop [REGIONS];
  logic       region_last [REGIONS];
  logic       region_first [REGIONS];
  logic [2:0] region_variant [REGIONS];
  logic       reset_root;
  logic       region_reset [REGIONS];

  // beat control copies, edge 1
  always_ff @(posedge clk) begin
    for (int r = 0; r < REGIONS; r++) begin
      if (!rst_n) begin
        region_valid[r] <= 1'b0;
        region_sop[r] <= 1'b0;
        region_last[r] <= 1'b0;
        region_first[r] <= 1'b0;
        region_variant[r] <= 3'd0;
      end else begin
        region_valid[r] <= beat_valid;
        region_sop[r] <= beat_sop;
        region_last[r] <= beat_last;
        region_first[r] <= beat_first;
        region_variant[r] <= beat_variant;
      end
    end
  end

  // coefficient copies, edge 5
  for (genvar r = 0; r < REGIONS; r++) begin : g_region
    logic        coef_clock;
    logic [59:0] region_coef;

    che_clock_gate u_coef_gate (
      .clk         (clk),
      .enable      (coef_valid | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (coef_clock)
    );

    always_ff @(posedge coef_clock) begin
      region_coef <= coef_word;
    end
  end

  // tile reset tree
  always_ff @(posedge clk) begin
    reset_root <= rst_n;
    for (int r = 0; r < REGIONS; r++) begin
      region_reset[r] <= reset_root;
    end
  end

  assign tiles_released = region_reset[0];

  // tile t takes the copies of region t/4
  always_comb begin
    for (int t = 0; t < 16; t++) begin
      lane_valid[t] = region_valid[t/4];
      lane_sop[t] = region_sop[t/4];
      lane_last[t] = region_last[t/4];
      lane_first[t] = region_first[t/4];
      lane_variant[3*t +: 3] = region_variant[t/4];
      tile_rst_n[t] = region_reset[t/4];
    end
  end

  for (genvar t = 0; t < 16; t++) begin : g_coef
    assign coef_data[60*t +: 60] = g_region[t/4].region_coef;
  end

endmodule
