module che_round_sat
  import che_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         filter_valid,
  input  logic [2:0]                   filter_control,
  input  logic [2*DEVIATION_WIDTH-1:0] filter_deviation,
  input  logic [SUM_WIDTH-1:0]         filter_sum [2],
  input  logic [SUM_WIDTH-1:0]         filter_carry [2],
  output logic                         round_valid,
  output logic [2:0]                   round_control,
  output logic [2*DEVIATION_WIDTH-1:0] round_deviation,
  output logic [15:0]                  saturated_top,
  output logic                         estimate_valid,
  output logic [31:0]                  estimate
);

  localparam int HIGH_BITS = ROUNDED_WIDTH;

  logic reset;

  assign reset = !rst_n;

  // Final add with the rounding increment as its carry-in. The low byte is
  // saturated here and the top byte at edge 13, where the statistics take
  // it, so that the two stages hold about the same depth.
  logic                 round_clk;
  logic [7:0]           low_byte [2];
  logic [7:0]           top_byte [2];
  logic [1:0]           to_maximum [2];
  logic [1:0]           to_minimum [2];

  che_clock_gate u_round_gate (
    .clk         (clk),
    .enable      (filter_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (round_clk)
  );

  // the high part H comes as propagate and generate bits and four-bit
  // blocks, with the flags of the increment. H takes one if the low part
  // carries out, or if it is a tie and H is not negative.
  for (genvar half = 0; half < 2; half++) begin : half_round
    logic [HIGH_BITS-1:0]          propagate;
    logic [2 * ROUNDED_BLOCKS-1:0] even_generate;
    logic [ROUNDED_BLOCKS-1:0]     lower_pair_generate;
    logic [ROUNDED_BLOCKS-1:0]     block_generate;
    logic [ROUNDED_BLOCKS-1:0]     block_propagate;
    logic                          low_carry;
    logic                          tie;
    logic                          high_negative;
    logic                          increment;
    logic [ROUNDED_BLOCKS:0]       block_carry;
    logic [HIGH_BITS-1:0]          carry;
    logic [HIGH_BITS-1:0]          sum;
    logic [HIGH_BITS-16:0]         upper;
    logic                          overflow;

    assign {propagate, even_generate} = filter_sum[half];
    assign {lower_pair_generate, block_generate, block_propagate, low_carry, tie, high_negative} = filter_carry[half][3 * ROUNDED_BLOCKS + 2:0];
    assign increment = low_carry || (tie && !high_negative);

    // carries into the blocks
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
      block_carry = {group_generate, increment};
    end

    // carries inside each block
    always_comb begin
      for (int block = 0; block < ROUNDED_BLOCKS; block++) begin
        carry[4 * block] = block_carry[block];
        carry[4 * block + 1] = even_generate[2 * block] | (propagate[4 * block] & block_carry[block]);
        carry[4 * block + 2] = lower_pair_generate[block] | (propagate[4 * block + 1] & propagate[4 * block] & block_carry[block]);
        carry[4 * block + 3] = even_generate[2 * block + 1] | (propagate[4 * block + 2] & carry[4 * block + 2]);
      end
      carry[HIGH_BITS-1] = block_carry[ROUNDED_BLOCKS];
    end

    assign sum = propagate ^ carry;
    assign upper = sum[HIGH_BITS-1:15];
    assign overflow = !((&upper) || !(|upper));

    // one copy of the flags for each nibble, so that the select at edge 13
    // is one gate with a light load
    always_ff @(posedge round_clk) begin
      low_byte[half] <= overflow ? {8{!sum[HIGH_BITS-1]}} : sum[7:0];
      top_byte[half] <= sum[15:8];
      to_maximum[half] <= {2{overflow && !sum[HIGH_BITS-1]}};
      to_minimum[half] <= {2{overflow && sum[HIGH_BITS-1]}};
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
    round_deviation <= filter_deviation;
  end

  // saturation of the top bytes, which also go to the statistics
  logic saturate_clk;

  che_clock_gate u_saturate_gate (
    .clk         (clk),
    .enable      (round_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (saturate_clk)
  );

  // the top bytes of the limits are 7f and 80
  for (genvar half = 0; half < 2; half++) begin : half_saturate
    logic [7:0] saturated;

    always_comb begin
      for (int i = 0; i < 7; i++) begin
        saturated[i] = (top_byte[half][i] || to_maximum[half][i / 4]) && !to_minimum[half][i / 4];
      end
      saturated[7] = (top_byte[half][7] || to_minimum[half][1]) && !to_maximum[half][1];
    end

    assign saturated_top[8 * half +: 8] = saturated;

    always_ff @(posedge saturate_clk) begin
      estimate[16 * half +: 16] <= {saturated, low_byte[half]};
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
