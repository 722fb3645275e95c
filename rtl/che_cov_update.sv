module che_cov_update (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         burst_done,
  input  logic [7:0]   burst_port,
  input  logic [9:0]   burst_nsc,
  input  logic         burst_fresh,

  input  logic [30:0]  sum_power,
  input  logic [31:0]  sum_corr_re,
  input  logic [31:0]  sum_corr_im,
  input  logic [34:0]  sum_residual,
  input  logic         stats_ready,
  output logic         stats_take,

  input  logic [2:0]   weight,
  input  logic [239:0] ds_threshold,
  input  logic [111:0] snr_threshold,

  output logic         update_request,
  output logic         update_write,
  output logic [7:0]   update_port,
  output logic         hold_pending,
  output logic [7:0]   hold_pending_port,
  output logic         hold_engine,
  output logic [7:0]   hold_engine_port,
  output logic [127:0] update_wdata,
  input  logic         update_grant,
  input  logic [119:0] row_fields,

  output logic         select_start,
  output logic [28:0]  select_power,
  output logic [29:0]  select_corr_re,
  output logic [29:0]  select_corr_im,
  output logic [30:0]  select_residual,
  output logic [239:0] select_ds_threshold,
  output logic [111:0] select_snr_threshold,
  input  logic         select_done,
  input  logic [6:0]   select_set,

  output logic         credit_request,
  output logic [7:0]   credit_port
);

  logic       pending_clock;
  logic       pending_valid;
  logic [7:0] pending_port;
  logic [9:0] pending_nsc;
  logic       pending_fresh;
  logic [2:0] pending_shift;
  logic       engine_clock;
  logic [7:0] engine_port;
  logic       engine_fresh;
  logic [2:0] engine_weight;
  logic [2:0] engine_shift;

  logic phase_row;
  logic phase_step;
  logic phase_average;
  logic phase_select;
  logic write_wait;
  logic idle;
  logic read_request;
  logic write_request;
  logic [6:0] set_held;
  logic [6:0] write_set;

  // burst of the statistics on their way
  che_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (burst_done | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    pending_port <= burst_port;
    pending_nsc <= burst_nsc;
    pending_fresh <= burst_fresh;
  end

  // largest shift g with nsc * 2^g <= 816
  always_comb begin
    pending_shift = 3'd0;
    for (int g = 1; g <= 6; g++) begin
      if (pending_nsc <= 10'(816 >> g)) begin
        pending_shift = 3'(g);
      end
    end
  end

  // read, average, select, write
  assign idle = !(phase_row | phase_step | phase_average | phase_select);
  assign read_request = stats_ready & idle;
  assign write_request = select_done | write_wait;
  assign write_set = write_wait ? set_held : select_set;

  assign update_request = read_request | write_request;
  assign update_write = write_request;
  assign update_port = idle ? pending_port : engine_port;

  // bus accesses to the row wait from the burst's completion on, as if the update read it then
  assign hold_pending = pending_valid;
  assign hold_pending_port = pending_port;
  assign hold_engine = !idle;
  assign hold_engine_port = engine_port;
  assign stats_take = read_request & update_grant;
  assign credit_request = write_request & update_grant;
  assign credit_port = engine_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      phase_row <= 1'b0;
      phase_step <= 1'b0;
      phase_average <= 1'b0;
      phase_select <= 1'b0;
      write_wait <= 1'b0;
      select_start <= 1'b0;
    end else begin
      pending_valid <= burst_done | (pending_valid & !stats_take);
      phase_row <= stats_take;
      phase_step <= phase_row;
      phase_average <= phase_step;
      phase_select <= phase_average | (phase_select & !credit_request);
      write_wait <= write_request & !update_grant;
      select_start <= phase_average;
    end
  end

  always_ff @(posedge clk) begin
    if (select_done) begin
      set_held <= select_set;
    end
  end

  che_clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (stats_take | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (engine_clock)
  );

  always_ff @(posedge engine_clock) begin
    engine_port <= pending_port;
    engine_fresh <= pending_fresh;
    engine_weight <= weight;
    engine_shift <= pending_shift;
  end

  logic        [28:0] old_power;
  logic signed [29:0] old_corr_re;
  logic signed [29:0] old_corr_im;
  logic        [30:0] old_residual;

  logic signed [29:0] step_power;
  logic signed [30:0] step_corr_re;
  logic signed [30:0] step_corr_im;
  logic signed [31:0] step_residual;

  logic        [28:0] new_power;
  logic signed [29:0] new_corr_re;
  logic signed [29:0] new_corr_im;
  logic        [30:0] new_residual;

  // sums brought to the scale of the longest burst and to the field widths
  logic        [28:0] scaled_power;
  logic signed [29:0] scaled_corr_re;
  logic signed [29:0] scaled_corr_im;
  logic        [30:0] scaled_residual;

  // stored row, with the scaled sums beside it
  logic row_clock;

  che_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (phase_row | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (row_clock)
  );

  always_ff @(posedge row_clock) begin
    old_power <= row_fields[28:0];
    old_corr_re <= row_fields[58:29];
    old_corr_im <= row_fields[88:59];
    old_residual <= row_fields[119:89];
  end

  always_ff @(posedge row_clock) begin
    scaled_power <= 29'(({6'd0, sum_power} << engine_shift) >> 2);
    scaled_corr_re <= 30'(signed'({{6{sum_corr_re[31]}}, sum_corr_re} << engine_shift) >>> 2);
    scaled_corr_im <= 30'(signed'({{6{sum_corr_im[31]}}, sum_corr_im} << engine_shift) >>> 2);
    scaled_residual <= 31'(({6'd0, sum_residual} << engine_shift) >> 4);
  end

  // difference, one bit wider than the field
  logic step_clock;

  che_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (phase_step | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (step_clock)
  );

  always_ff @(posedge step_clock) begin
    step_power <= signed'({1'b0, scaled_power}) - signed'({1'b0, old_power});
    step_corr_re <= signed'({scaled_corr_re[29], scaled_corr_re}) - signed'({old_corr_re[29], old_corr_re});
    step_corr_im <= signed'({scaled_corr_im[29], scaled_corr_im}) - signed'({old_corr_im[29], old_corr_im});
    step_residual <= signed'({1'b0, scaled_residual}) - signed'({1'b0, old_residual});
  end

  // running average; it lies between the stored field and the sum, so it fits the field
  logic [28:0] average_power;
  logic [29:0] average_corr_re;
  logic [29:0] average_corr_im;
  logic [30:0] average_residual;

  assign average_power = 29'(signed'({1'b0, old_power}) + (step_power >>> engine_weight));
  assign average_corr_re = 30'(signed'({old_corr_re[29], old_corr_re}) + (step_corr_re >>> engine_weight));
  assign average_corr_im = 30'(signed'({old_corr_im[29], old_corr_im}) + (step_corr_im >>> engine_weight));
  assign average_residual = 31'(signed'({1'b0, old_residual}) + (step_residual >>> engine_weight));

  // the sums alone for a burst started afresh
  logic average_clock;

  che_clock_gate u_average_gate (
    .clk         (clk),
    .enable      (phase_average | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (average_clock)
  );

  always_ff @(posedge average_clock) begin
    if (engine_fresh) begin
      new_power <= scaled_power;
      new_corr_re <= scaled_corr_re;
      new_corr_im <= scaled_corr_im;
      new_residual <= scaled_residual;
    end else begin
      new_power <= average_power;
      new_corr_re <= average_corr_re;
      new_corr_im <= average_corr_im;
      new_residual <= average_residual;
    end
  end

  // thresholds are held with the inputs for the whole selection
  always_ff @(posedge average_clock) begin
    select_ds_threshold <= ds_threshold;
    select_snr_threshold <= snr_threshold;
  end

  assign select_power = new_power;
  assign select_corr_re = new_corr_re;
  assign select_corr_im = new_corr_im;
  assign select_residual = new_residual;

  assign update_wdata = {new_residual, new_corr_im, new_corr_re, new_power, 1'b0, write_set};

endmodule
