module che_round_sat
  import che_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 filter_valid,
  input  logic [2:0]           filter_control,
  input  logic [15:0]          filter_sample_top,
  input  logic [SUM_WIDTH-1:0] filter_sum [2],
  input  logic [SUM_WIDTH-1:0] filter_carry [2],
  output logic                 round_valid,
  output logic [2:0]           round_control,
  output logic [15:0]          round_sample_top,
  output logic [15:0]          saturated_top,
  output logic                 estimate_valid,
  output logic [31:0]          estimate
);

  localparam int HIGH_BITS = ROUNDED_WIDTH;

  logic reset;

  assign reset = !rst_n;

  // final add with the rounding increment as its carry-in, and the overflow
  // test of the saturation
  logic                 round_clk;
  logic [15:0]          rounded [2];
  logic [1:0]           overflow;
  logic [1:0]           negative;

  che_clock_gate u_round_gate (
    .clk         (clk),
    .enable      (filter_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (round_clk)
  );

  // The filter hands over the high part as propagate and generate bits and
  // two-bit blocks, and the increment. The carries come from a Kogge-Stone
  // network over the blocks.
  for (genvar half = 0; half < 2; half++) begin : half_round
    logic [HIGH_BITS-1:0]      propagate;
    logic [ROUNDED_BLOCKS-1:0] even_generate;
    logic [ROUNDED_BLOCKS-1:0] block_generate;
    logic [ROUNDED_BLOCKS-1:0] block_propagate;
    logic                      increment;
    logic [HIGH_BITS-1:0]      carry;
    logic [HIGH_BITS-1:0]      sum;
    logic [HIGH_BITS-16:0]     upper;

    assign {propagate, block_generate} = filter_sum[half];
    assign {even_generate, block_propagate, increment} = filter_carry[half][2 * ROUNDED_BLOCKS:0];

    always_comb begin
      logic [ROUNDED_BLOCKS-1:0] group_generate;
      logic [ROUNDED_BLOCKS-1:0] group_propagate;
      group_generate = block_generate;
      group_propagate = block_propagate;
      group_generate[0] = group_generate[0] | (group_propagate[0] & increment);
      for (int span = 1; span < ROUNDED_BLOCKS; span = 2 * span) begin
        for (int i = ROUNDED_BLOCKS - 1; i >= span; i--) begin
          group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i - span]);
          group_propagate[i] = group_propagate[i] & group_propagate[i - span];
        end
      end
      carry[0] = increment;
      carry[1] = even_generate[0] | (propagate[0] & increment);
      for (int block = 1; block < ROUNDED_BLOCKS; block++) begin
        carry[2 * block] = group_generate[block - 1];
        carry[2 * block + 1] = even_generate[block] | (propagate[2 * block] & group_generate[block - 1]);
      end
      carry[HIGH_BITS-1] = group_generate[ROUNDED_BLOCKS-1];
    end

    assign sum = propagate ^ carry;
    assign upper = sum[HIGH_BITS-1:15];

    always_ff @(posedge round_clk) begin
      rounded[half] <= sum[15:0];
      overflow[half] <= !((&upper) || !(|upper));
      negative[half] <= sum[HIGH_BITS-1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= filter_valid;
    end
  end

  always_ff @(posedge round_clk) begin
    if (reset) begin
      round_control <= '0;
    end else begin
      round_control <= filter_control;
    end
  end

  always_ff @(posedge round_clk) begin
    round_sample_top <= filter_sample_top;
  end

  // saturation, whose top bytes also go to the statistics
  logic saturate_clk;

  che_clock_gate u_saturate_gate (
    .clk         (clk),
    .enable      (round_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (saturate_clk)
  );

  for (genvar half = 0; half < 2; half++) begin : half_saturate
    logic [15:0] limit;
    logic [15:0] saturated;

    assign limit = {negative[half], {15{!negative[half]}}};
    assign saturated = overflow[half] ? limit : rounded[half];
    assign saturated_top[8 * half +: 8] = saturated[15:8];

    always_ff @(posedge saturate_clk) begin
      estimate[16 * half +: 16] <= saturated;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      estimate_valid <= 1'b0;
    end else begin
      estimate_valid <= round_valid;
    end
  end

endmodule
