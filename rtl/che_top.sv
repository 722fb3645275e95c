module che_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         ls_valid,
  input  logic         ls_sop,
  input  logic [7:0]   ls_port,
  input  logic [9:0]   ls_nsc,
  input  logic         ls_init,
  input  logic [511:0] ls_data,
  output logic         ls_ready,
  output logic         ls_credit_valid,
  output logic [7:0]   ls_credit_port,

  output logic         est_valid,
  output logic         est_sop,
  output logic [7:0]   est_port,
  output logic [9:0]   est_nsc,
  output logic [511:0] est_data,

  input  logic         hsel,
  input  logic [15:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,

  input  logic         scan_en,
  input  logic [71:0]  scan_in,
  output logic [71:0]  scan_out
);

  // compute reset
  logic compute_rst_n;

  che_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n       (compute_rst_n)
  );

  // input port registers, edge 0, not gated for lack of time after the input delay;
  // the port is registered three times so that each 256-way lookup has a copy of its own
  logic         ls_valid_q;
  logic         ls_sop_q;
  logic [7:0]   ls_port_q;
  logic [7:0]   busy_port_q;
  logic [7:0]   history_port_q;
  logic [9:0]   ls_nsc_q;
  logic         ls_init_q;
  logic [511:0] ls_data_q;

  always_ff @(posedge clk) begin
    if (!compute_rst_n) begin
      ls_valid_q <= 1'b0;
    end else begin
      ls_valid_q <= ls_valid & ls_ready;
    end
  end

  always_ff @(posedge clk) begin
    ls_sop_q <= ls_sop;
    ls_port_q <= ls_port;
    busy_port_q <= ls_port;
    history_port_q <= ls_port;
    ls_nsc_q <= ls_nsc;
    ls_init_q <= ls_init;
    ls_data_q <= ls_data;
  end

  // stream ready once the tiles have left reset and software has enabled it
  logic tiles_released;
  logic stream_enable;

  always_ff @(posedge clk) begin
    if (!compute_rst_n) begin
      ls_ready <= 1'b0;
    end else begin
      ls_ready <= tiles_released & stream_enable;
    end
  end

  // header sequencer
  logic       beat_valid;
  logic       beat_sop;
  logic       beat_last;
  logic       beat_first;
  logic [2:0] beat_variant;
  logic       header_read;
  logic       header_fresh;
  logic [6:0] set_index;
  logic       coef_read;
  logic [1:0] coef_read_sram;
  logic [7:0] coef_read_row;
  logic       sequence_est_valid;
  logic       sequence_est_sop;
  logic [7:0] sequence_est_port;
  logic [9:0] sequence_est_nsc;
  logic       burst_done;
  logic [7:0] burst_port;
  logic [9:0] burst_nsc;
  logic       burst_fresh;
  logic       busy_clear;
  logic [7:0] busy_clear_port;
  logic       error_gap;
  logic       error_sop;
  logic       error_nsc;
  logic       error_busy;
  logic [7:0] error_port;

  che_hdr_seq u_hdr_seq (
    .clk          (clk),
    .rst_n        (compute_rst_n),
    .scan_en      (scan_en),
    .ls_valid_q   (ls_valid_q),
    .ls_sop_q     (ls_sop_q),
    .ls_port_q    (ls_port_q),
    .lookup_port  (busy_port_q),
    .ls_nsc_q     (ls_nsc_q),
    .beat_valid   (beat_valid),
    .beat_sop     (beat_sop),
    .beat_last    (beat_last),
    .beat_first   (beat_first),
    .beat_variant (beat_variant),
    .header_read  (header_read),
    .header_fresh (header_fresh),
    .set_index    (set_index),
    .coef_read    (coef_read),
    .coef_sram    (coef_read_sram),
    .coef_row     (coef_read_row),
    .est_valid    (sequence_est_valid),
    .est_sop      (sequence_est_sop),
    .est_port     (sequence_est_port),
    .est_nsc      (sequence_est_nsc),
    .burst_done   (burst_done),
    .burst_port   (burst_port),
    .burst_nsc    (burst_nsc),
    .burst_fresh  (burst_fresh),
    .credit_valid (busy_clear),
    .credit_port  (busy_clear_port),
    .error_gap    (error_gap),
    .error_sop    (error_sop),
    .error_nsc    (error_nsc),
    .error_busy   (error_busy),
    .error_port   (error_port)
  );

  // bus port and configuration
  logic         bus_req;
  logic         bus_req_write;
  logic [15:0]  bus_req_addr;
  logic [31:0]  bus_req_wdata;
  logic         bus_ack;
  logic         bus_ack_error;
  logic [31:0]  bus_ack_rdata;
  logic         bus_armed;
  logic [2:0]   weight;
  logic [6:0]   default_set;
  logic [239:0] ds_threshold;
  logic [111:0] snr_threshold;
  logic         coef_req;
  logic         coef_write;
  logic [9:0]   coef_row;
  logic [63:0]  coef_wdata;
  logic         coef_done;
  logic [63:0]  coef_rdata;
  logic         stat_req;
  logic         stat_write;
  logic [7:0]   stat_port;
  logic [127:0] stat_wdata;
  logic         stat_done;
  logic [127:0] stat_rdata;

  logic         fabric_rst_n;

  che_ahb_port u_ahb_port (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .req       (bus_req),
    .req_write (bus_req_write),
    .req_addr  (bus_req_addr),
    .req_wdata (bus_req_wdata),
    .ack       (bus_ack),
    .ack_error (bus_ack_error),
    .ack_rdata (bus_ack_rdata),
    .armed     (bus_armed),
    .fabric_rst_n (fabric_rst_n)
  );

  che_cfg u_cfg (
    .clk           (clk),
    .rst_n         (compute_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .req           (bus_req),
    .req_write     (bus_req_write),
    .req_addr      (bus_req_addr),
    .req_wdata     (bus_req_wdata),
    .ack           (bus_ack),
    .ack_error     (bus_ack_error),
    .ack_rdata     (bus_ack_rdata),
    .armed         (bus_armed),
    .enable        (stream_enable),
    .weight        (weight),
    .default_set   (default_set),
    .ds_threshold  (ds_threshold),
    .snr_threshold (snr_threshold),
    .error_gap     (error_gap),
    .error_sop     (error_sop),
    .error_nsc     (error_nsc),
    .error_busy    (error_busy),
    .error_port    (error_port),
    .coef_req      (coef_req),
    .coef_write    (coef_write),
    .coef_row      (coef_row),
    .coef_wdata    (coef_wdata),
    .coef_done     (coef_done),
    .coef_rdata    (coef_rdata),
    .stat_req      (stat_req),
    .stat_write    (stat_write),
    .stat_port     (stat_port),
    .stat_wdata    (stat_wdata),
    .stat_done     (stat_done),
    .stat_rdata    (stat_rdata)
  );

  // memories
  logic         coef_valid;
  logic [59:0]  coef_word;
  logic         update_request;
  logic         update_write;
  logic [7:0]   update_port;
  logic         hold_pending;
  logic [7:0]   hold_pending_port;
  logic         hold_engine;
  logic [7:0]   hold_engine_port;
  logic [127:0] update_wdata;
  logic         update_grant;
  logic [119:0] row_fields;

  che_coef_store u_coef_store (
    .clk        (clk),
    .rst_n      (compute_rst_n),
    .scan_en    (scan_en),
    .read_valid (coef_read),
    .read_sram  (coef_read_sram),
    .read_row   (coef_read_row),
    .coef_valid (coef_valid),
    .coef_word  (coef_word),
    .coef_req   (coef_req),
    .coef_write (coef_write),
    .coef_row   (coef_row),
    .coef_wdata (coef_wdata),
    .coef_done  (coef_done),
    .coef_rdata (coef_rdata)
  );

  che_stat_store u_stat_store (
    .clk               (clk),
    .rst_n             (compute_rst_n),
    .scan_en           (scan_en),
    .header_read       (header_read),
    .header_port       (ls_port_q),
    .lookup_port       (history_port_q),
    .header_init       (ls_init_q),
    .default_set       (default_set),
    .header_fresh      (header_fresh),
    .set_index         (set_index),
    .update_request    (update_request),
    .update_write      (update_write),
    .update_port       (update_port),
    .hold_pending      (hold_pending),
    .hold_pending_port (hold_pending_port),
    .hold_engine       (hold_engine),
    .hold_engine_port  (hold_engine_port),
    .update_wdata      (update_wdata),
    .update_grant      (update_grant),
    .row_fields        (row_fields),
    .stat_req          (stat_req),
    .stat_write        (stat_write),
    .stat_port         (stat_port),
    .stat_wdata        (stat_wdata),
    .stat_done         (stat_done),
    .stat_rdata        (stat_rdata)
  );

  // broadcast to the tiles
  logic [15:0]  lane_valid;
  logic [15:0]  lane_sop;
  logic [15:0]  lane_last;
  logic [15:0]  lane_first;
  logic [47:0]  lane_variant;
  logic [959:0] tile_coef;
  logic [15:0]  tile_rst_n;

  che_bcast u_bcast (
    .clk            (clk),
    .rst_n          (compute_rst_n),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid),
    .beat_sop       (beat_sop),
    .beat_last      (beat_last),
    .beat_first     (beat_first),
    .beat_variant   (beat_variant),
    .coef_valid     (coef_valid),
    .coef_word      (coef_word),
    .lane_valid     (lane_valid),
    .lane_sop       (lane_sop),
    .lane_last      (lane_last),
    .lane_first     (lane_first),
    .lane_variant   (lane_variant),
    .coef_data      (tile_coef),
    .tile_rst_n     (tile_rst_n),
    .tiles_released (tiles_released)
  );

  // tile columns: lane feed (edge 1), tile (2 to 14), output feed (15), output port (16)
  logic [15:0]  st_valid;
  logic [511:0] st_data;
  logic         lane_enable;
  logic         feed_enable;
  logic         output_enable;
  logic         est_valid_feed;

  assign lane_enable = ls_valid_q | !compute_rst_n;
  assign feed_enable = sequence_est_valid | !compute_rst_n;
  assign output_enable = est_valid_feed | !compute_rst_n;

  for (genvar t = 0; t < 16; t++) begin : g_tile
    logic        lane_clock;
    logic        feed_clock;
    logic        output_clock;
    logic [31:0] lane_data;
    logic [31:0] tile_est;
    logic [31:0] feed_data;
    logic [31:0] output_data;

    che_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (lane_enable),
      .test_enable (scan_en),
      .gated_clk   (lane_clock)
    );

    always_ff @(posedge lane_clock) begin
      lane_data <= ls_data_q[32*t +: 32];
    end

    che_tile u_tile (
      .clk          (clk),
      .rst_n        (tile_rst_n[t]),
      .lane_valid   (lane_valid[t]),
      .lane_sop     (lane_sop[t]),
      .lane_last    (lane_last[t]),
      .lane_first   (lane_first[t]),
      .lane_variant (lane_variant[3*t +: 3]),
      .lane_data    (lane_data),
      .coef_data    (tile_coef[60*t +: 60]),
      .est_data     (tile_est),
      .st_valid     (st_valid[t]),
      .st_data      (st_data[32*t +: 32]),
      .scan_en      (scan_en),
      .scan_in      (scan_in[4*t +: 4]),
      .scan_out     (scan_out[4*t +: 4])
    );

    che_clock_gate u_feed_gate (
      .clk         (clk),
      .enable      (feed_enable),
      .test_enable (scan_en),
      .gated_clk   (feed_clock)
    );

    always_ff @(posedge feed_clock) begin
      feed_data <= tile_est;
    end

    che_clock_gate u_output_gate (
      .clk         (clk),
      .enable      (output_enable),
      .test_enable (scan_en),
      .gated_clk   (output_clock)
    );

    always_ff @(posedge output_clock) begin
      output_data <= feed_data;
    end

    assign est_data[32*t +: 32] = output_data;
  end

  // the top's own chains are stitched in the layout
  assign scan_out[71:64] = 8'd0;

  // estimate control, edges 15 and 16
  logic       est_sop_feed;
  logic [7:0] est_port_feed;
  logic [9:0] est_nsc_feed;
  logic       port_feed_clock;
  logic       port_output_clock;

  always_ff @(posedge clk) begin
    if (!compute_rst_n) begin
      est_valid_feed <= 1'b0;
      est_sop_feed <= 1'b0;
      est_valid <= 1'b0;
      est_sop <= 1'b0;
    end else begin
      est_valid_feed <= sequence_est_valid;
      est_sop_feed <= sequence_est_valid & sequence_est_sop;
      est_valid <= est_valid_feed;
      est_sop <= est_sop_feed;
    end
  end

  che_clock_gate u_port_feed_gate (
    .clk         (clk),
    .enable      (feed_enable),
    .test_enable (scan_en),
    .gated_clk   (port_feed_clock)
  );

  always_ff @(posedge port_feed_clock) begin
    est_port_feed <= sequence_est_port;
    est_nsc_feed <= sequence_est_nsc;
  end

  che_clock_gate u_port_output_gate (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gated_clk   (port_output_clock)
  );

  always_ff @(posedge port_output_clock) begin
    if (!compute_rst_n) begin
      est_port <= 8'd0;
      est_nsc <= 10'd0;
    end else begin
      est_port <= est_port_feed;
      est_nsc <= est_nsc_feed;
    end
  end

  // statistics, running average, set selection and credit
  logic [30:0]  sum_power;
  logic [31:0]  sum_corr_re;
  logic [31:0]  sum_corr_im;
  logic [34:0]  sum_residual;
  logic         stats_ready;
  logic         stats_take;
  logic         select_start;
  logic [28:0]  select_power;
  logic [29:0]  select_corr_re;
  logic [29:0]  select_corr_im;
  logic [30:0]  select_residual;
  logic [239:0] select_ds_threshold;
  logic [111:0] select_snr_threshold;
  logic         select_done;
  logic [6:0]   select_set;
  logic         credit_request;
  logic [7:0]   credit_port;

  che_reduce u_reduce (
    .clk          (clk),
    .rst_n        (compute_rst_n),
    .scan_en      (scan_en),
    .st_valid     (st_valid),
    .st_data      (st_data),
    .sum_power    (sum_power),
    .sum_corr_re  (sum_corr_re),
    .sum_corr_im  (sum_corr_im),
    .sum_residual (sum_residual),
    .stats_ready  (stats_ready),
    .stats_take   (stats_take)
  );

  che_cov_update u_cov_update (
    .clk                  (clk),
    .rst_n                (compute_rst_n),
    .scan_en              (scan_en),
    .burst_done           (burst_done),
    .burst_port           (burst_port),
    .burst_nsc            (burst_nsc),
    .burst_fresh          (burst_fresh),
    .sum_power            (sum_power),
    .sum_corr_re          (sum_corr_re),
    .sum_corr_im          (sum_corr_im),
    .sum_residual         (sum_residual),
    .stats_ready          (stats_ready),
    .stats_take           (stats_take),
    .weight               (weight),
    .ds_threshold         (ds_threshold),
    .snr_threshold        (snr_threshold),
    .update_request       (update_request),
    .update_write         (update_write),
    .update_port          (update_port),
    .hold_pending         (hold_pending),
    .hold_pending_port    (hold_pending_port),
    .hold_engine          (hold_engine),
    .hold_engine_port     (hold_engine_port),
    .update_wdata         (update_wdata),
    .update_grant         (update_grant),
    .row_fields           (row_fields),
    .select_start         (select_start),
    .select_power         (select_power),
    .select_corr_re       (select_corr_re),
    .select_corr_im       (select_corr_im),
    .select_residual      (select_residual),
    .select_ds_threshold  (select_ds_threshold),
    .select_snr_threshold (select_snr_threshold),
    .select_done          (select_done),
    .select_set           (select_set),
    .credit_request       (credit_request),
    .credit_port          (credit_port)
  );

  che_set_select u_set_select (
    .clk           (clk),
    .rst_n         (compute_rst_n),
    .start         (select_start),
    .power         (select_power),
    .corr_re       (select_corr_re),
    .corr_im       (select_corr_im),
    .residual      (select_residual),
    .ds_threshold  (select_ds_threshold),
    .snr_threshold (select_snr_threshold),
    .done          (select_done),
    .set           (select_set)
  );

  che_credit u_credit (
    .clk             (clk),
    .rst_n           (compute_rst_n),
    .credit_request  (credit_request),
    .credit_port     (credit_port),
    .ls_credit_valid (ls_credit_valid),
    .ls_credit_port  (ls_credit_port),
    .busy_clear      (busy_clear),
    .busy_clear_port (busy_clear_port)
  );

endmodule
