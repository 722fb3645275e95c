module che_delay_line #(
  parameter int TAPS = che_pkg::TAPS
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  lane_valid,
  input  logic                                  lane_sop,
  input  logic                                  lane_last,
  input  logic                                  lane_first,
  input  logic [2:0]                            lane_variant,
  input  logic [31:0]                           lane_data,
  output logic                                  ahead_valid,
  output logic                                  center_valid,
  output logic [2:0]                            center_control,
  output logic [2*che_pkg::DEVIATION_WIDTH-1:0] center_deviation,
  output logic [31:0]                           window [TAPS]
);

  import che_pkg::*;

  // position p holds sample k + CENTER - p while beat k is in CENTER
  localparam int POSITIONS = CENTER + TAPS;

  logic                 reset;
  logic [POSITIONS-1:0] position_clk;
  logic [POSITIONS-2:0] valid;
  logic [31:0]          position [POSITIONS];
  logic [2:0]           control [CENTER];
  logic [2:0]           variant [CENTER];

  // one-hot variant, one copy for each tap and byte, because a select
  // reaches two pins of each multiplexer cell
  logic [TAPS-1:0]        select [TAPS][4];

  // sweep edges of the centre beat, one copy for I and for Q
  logic                   sweep_start [2];
  logic                   sweep_end [2];

  assign reset = !rst_n;

  // a position shifts while the one before it holds a valid beat, so the
  // line runs on for four cycles after the last beat of a burst
  for (genvar p = 0; p < POSITIONS; p++) begin : position_gate
    logic enable;

    if (p == 0) begin : from_lane
      assign enable = lane_valid || reset;
    end else begin : from_position
      assign enable = valid[p - 1] || reset;
    end

    che_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (position_clk[p])
    );
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= {valid[POSITIONS-3:0], lane_valid};
    end
  end

  for (genvar p = 0; p < POSITIONS; p++) begin : line
    logic [31:0] data;

    if (p == 0) begin : tile_input
      always_ff @(posedge position_clk[p]) begin
        data <= lane_data;
      end
    end else begin : shift
      always_ff @(posedge position_clk[p]) begin
        data <= position[p - 1];
      end
    end

    assign position[p] = data;
  end

  for (genvar p = 0; p < CENTER; p++) begin : line_control
    logic [2:0] beat_control;
    logic [2:0] beat_variant;

    if (p == 0) begin : tile_input
      always_ff @(posedge position_clk[p]) begin
        if (reset) begin
          beat_control <= '0;
          beat_variant <= '0;
        end else begin
          beat_control <= {lane_sop, lane_last, lane_first};
          beat_variant <= lane_variant;
        end
      end
    end else begin : shift
      always_ff @(posedge position_clk[p]) begin
        if (reset) begin
          beat_control <= '0;
          beat_variant <= '0;
        end else begin
          beat_control <= control[p - 1];
          beat_variant <= variant[p - 1];
        end
      end
    end

    assign control[p] = beat_control;
    assign variant[p] = beat_variant;
  end

  // The flags mark no sweep end inside a burst, so a beat ends its sweep
  // when the next beat starts one, or when it ends the burst.
  always_ff @(posedge position_clk[CENTER]) begin
    if (reset) begin
      center_control <= '0;
      for (int tap = 0; tap < TAPS; tap++) begin
        for (int lane_byte = 0; lane_byte < 4; lane_byte++) begin
          select[tap][lane_byte] <= '0;
        end
      end
      for (int half = 0; half < 2; half++) begin
        sweep_start[half] <= 1'b0;
        sweep_end[half] <= 1'b0;
      end
    end else begin
      center_control <= control[CENTER - 1];
      for (int tap = 0; tap < TAPS; tap++) begin
        for (int lane_byte = 0; lane_byte < 4; lane_byte++) begin
          for (int v = 0; v < TAPS; v++) begin
            select[tap][lane_byte][v] <= variant[CENTER - 1] == 3'(v);
          end
        end
      end
      for (int half = 0; half < 2; half++) begin
        sweep_start[half] <= control[CENTER - 1][0];
        sweep_end[half] <= control[CENTER - 1][1] || control[CENTER - 2][0];
      end
    end
  end

  // tap t of variant v lies in position CENTER + v - t
  always_comb begin
    for (int tap = 0; tap < TAPS; tap++) begin
      for (int lane_byte = 0; lane_byte < 4; lane_byte++) begin
        window[tap][8 * lane_byte +: 8] = '0;
        for (int v = 0; v < TAPS; v++) begin
          window[tap][8 * lane_byte +: 8] = window[tap][8 * lane_byte +: 8] | ({8{select[tap][lane_byte][v]}} & position[CENTER + v - tap][8 * lane_byte +: 8]);
        end
      end
    end
  end

  // deviation of the top bytes from the fixed smoother, with the missing
  // neighbour mirrored at a sweep edge and Q in the low half
  for (genvar half = 0; half < 2; half++) begin : half_deviation
    logic signed [7:0]                 previous;
    logic signed [7:0]                 current;
    logic signed [7:0]                 next;
    logic signed [7:0]                 left;
    logic signed [7:0]                 right;
    logic signed [DEVIATION_WIDTH-1:0] deviation;

    assign previous = position[CENTER + 1][16 * half + 8 +: 8];
    assign current = position[CENTER][16 * half + 8 +: 8];
    assign next = position[CENTER - 1][16 * half + 8 +: 8];
    assign left = sweep_start[half] ? next : previous;
    assign right = sweep_end[half] ? previous : next;
    assign deviation = (DEVIATION_WIDTH'(current) <<< 1) - DEVIATION_WIDTH'(left) - DEVIATION_WIDTH'(right);

    assign center_deviation[DEVIATION_WIDTH * half +: DEVIATION_WIDTH] = deviation;
  end

  assign ahead_valid = valid[CENTER - 1];
  assign center_valid = valid[CENTER];

endmodule
