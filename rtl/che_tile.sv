module che_tile #(
  parameter int TAPS = che_pkg::TAPS
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lane_valid,
  input  logic        lane_sop,
  input  logic        lane_last,
  input  logic        lane_first,
  input  logic [2:0]  lane_variant,
  input  logic [31:0] lane_data,
  input  logic [59:0] coef_data,
  output logic [31:0] est_data,
  output logic        st_valid,
  output logic [31:0] st_data,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  import che_pkg::*;

  logic                         ahead_valid;
  logic                         center_valid;
  logic [2:0]                   center_control;
  logic [2*DEVIATION_WIDTH-1:0] center_deviation;
  logic [31:0]                  window [TAPS];
  logic                         filter_valid;
  logic [2:0]                   filter_control;
  logic [2*DEVIATION_WIDTH-1:0] filter_deviation;
  logic [SUM_WIDTH-1:0]         filter_sum [2];
  logic [SUM_WIDTH-1:0]         filter_carry [2];
  logic                         round_valid;
  logic [2:0]                   round_control;
  logic [2*DEVIATION_WIDTH-1:0] round_deviation;
  logic [15:0]                  saturated_top;
  logic                         estimate_valid;
  logic [31:0]                  estimate;
  logic                         output_clk;

  che_delay_line #(
    .TAPS (TAPS)
  ) u_delay_line (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .lane_valid        (lane_valid),
    .lane_sop          (lane_sop),
    .lane_last         (lane_last),
    .lane_first        (lane_first),
    .lane_variant      (lane_variant),
    .lane_data         (lane_data),
    .ahead_valid       (ahead_valid),
    .center_valid      (center_valid),
    .center_control    (center_control),
    .center_deviation  (center_deviation),
    .window            (window)
  );

  che_fir #(
    .TAPS (TAPS)
  ) u_fir (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .ahead_valid       (ahead_valid),
    .center_valid      (center_valid),
    .center_control    (center_control),
    .center_deviation  (center_deviation),
    .window            (window),
    .coef_data         (coef_data),
    .filter_valid      (filter_valid),
    .filter_control    (filter_control),
    .filter_deviation  (filter_deviation),
    .filter_sum        (filter_sum),
    .filter_carry      (filter_carry)
  );

  che_round_sat u_round_sat (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .filter_valid      (filter_valid),
    .filter_control    (filter_control),
    .filter_deviation  (filter_deviation),
    .filter_sum        (filter_sum),
    .filter_carry      (filter_carry),
    .round_valid       (round_valid),
    .round_control     (round_control),
    .round_deviation   (round_deviation),
    .saturated_top     (saturated_top),
    .estimate_valid    (estimate_valid),
    .estimate          (estimate)
  );

  // tile output register
  che_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (estimate_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    est_data <= estimate;
  end

  che_tile_stats u_stats (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .round_valid     (round_valid),
    .round_control   (round_control),
    .round_deviation (round_deviation),
    .saturated_top   (saturated_top),
    .st_valid        (st_valid),
    .st_data         (st_data)
  );

  // the chains are stitched in the layout
  assign scan_out = '0;

endmodule
