module che_hdr_seq (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       ls_valid_q,
  input  logic       ls_sop_q,
  input  logic [7:0] ls_port_q,
  input  logic [7:0] lookup_port,
  input  logic [9:0] ls_nsc_q,

  output logic       beat_valid,
  output logic       beat_sop,
  output logic       beat_last,
  output logic       beat_first,
  output logic [2:0] beat_variant,

  output logic       header_read,
  input  logic       header_fresh,
  input  logic [6:0] set_index,

  output logic       coef_read,
  output logic [1:0] coef_sram,
  output logic [7:0] coef_row,

  output logic       est_valid,
  output logic       est_sop,
  output logic [7:0] est_port,
  output logic [9:0] est_nsc,

  output logic       burst_done,
  output logic [7:0] burst_port,
  output logic [9:0] burst_nsc,
  output logic       burst_fresh,

  input  logic       credit_valid,
  input  logic [7:0] credit_port,

  output logic       error_gap,
  output logic       error_sop,
  output logic       error_nsc,
  output logic       error_busy,
  output logic [7:0] error_port
);

  localparam int TAPS = che_pkg::TAPS;
  localparam int HALF = TAPS / 2;
  localparam int TAIL = TAPS - 2 - HALF;
  localparam int LAST_STAGE = 14;

  // burst state, for the beat expected next; the subcarrier index
  // matters only below HALF, so it saturates at 3
  logic       active;
  logic [1:0] leading;
  logic [9:0] remaining;
  logic [1:0] sweep;
  logic [9:0] sweep_reload;
  logic [7:0] port;
  logic [9:0] nsc;
  logic [7:0] cut_port;
  logic       fresh;

  logic [255:0] busy;

  logic header;
  logic follow;
  logic cut_gap;
  logic cut_sop;
  logic nsc_ok;
  logic busy_hit;
  logic accept;
  logic sweep_end;
  logic [2:0] follow_variant;

  // header judgement
  assign header = ls_valid_q & ls_sop_q;
  assign follow = ls_valid_q & !ls_sop_q & active;
  assign cut_gap = active & !ls_valid_q;
  assign cut_sop = active & header;
  assign nsc_ok = (ls_nsc_q >= 10'd12) & (ls_nsc_q <= 10'd816);

  // a burst cut by this header no longer holds its port
  assign busy_hit = busy[lookup_port] & !(cut_sop & (ls_port_q == port));
  assign accept = header & nsc_ok & !busy_hit;

  // edge variant of the window
  assign sweep_end = (remaining == 10'd0);

  always_comb begin
    if (leading < 2'(HALF)) begin
      follow_variant = {1'b0, leading};
    end else if (remaining <= 10'(TAIL)) begin
      follow_variant = 3'(TAPS - 1) - remaining[2:0];
    end else begin
      follow_variant = 3'(HALF);
    end
  end

  // beat control, zero outside a beat
  assign beat_valid = accept | follow;
  assign beat_sop = accept;
  assign beat_last = follow & sweep_end & (sweep == 2'd3);
  assign beat_first = accept | (follow & (leading == 2'd0));
  assign beat_variant = follow ? follow_variant : 3'd0;

  assign header_read = header;

  // burst state
  logic state_clock;

  che_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (ls_valid_q | active | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (state_clock)
  );

  always_ff @(posedge state_clock) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      active <= accept | (follow & !beat_last);
    end
  end

  always_ff @(posedge state_clock) begin
    if (accept) begin
      leading <= 2'd1;
      remaining <= ls_nsc_q - 10'd2;
      sweep <= 2'd0;
      sweep_reload <= ls_nsc_q - 10'd1;
      port <= ls_port_q;
      nsc <= ls_nsc_q;
      cut_port <= ls_port_q;
    end else if (follow && sweep_end) begin
      leading <= 2'd0;
      remaining <= sweep_reload;
      sweep <= sweep + 2'd1;
    end else if (follow) begin
      leading <= leading + {1'b0, leading != 2'd3};
      remaining <= remaining - 10'd1;
    end
  end

  // outstanding ports
  logic busy_clock;

  che_clock_gate u_busy_gate (
    .clk         (clk),
    .enable      (header | cut_gap | credit_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (busy_clock)
  );

  // each flag repeats the acceptance with its own bit, which keeps the 256-way lookup off its path;
  // the flags decode their own copy of the burst's port, to keep its fanout under 24
  always_ff @(posedge busy_clock) begin
    for (int p = 0; p < 256; p++) begin
      if (!rst_n) begin
        busy[p] <= 1'b0;
      end else if (header && nsc_ok && ls_port_q == 8'(p) && (!busy[p] || (cut_sop && cut_port == 8'(p)))) begin
        busy[p] <= 1'b1;
      end else if ((cut_gap | cut_sop) && cut_port == 8'(p)) begin
        busy[p] <= 1'b0;
      end else if (credit_valid && credit_port == 8'(p)) begin
        busy[p] <= 1'b0;
      end
    end
  end

  // protocol errors; a header outside the nsc range is not judged further
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_gap <= 1'b0;
      error_sop <= 1'b0;
      error_nsc <= 1'b0;
      error_busy <= 1'b0;
    end else begin
      error_gap <= cut_gap;
      error_sop <= cut_sop;
      error_nsc <= header & !nsc_ok;
      error_busy <= header & nsc_ok & busy_hit;
    end
  end

  // a rejected header is judged after the cut it causes, so its port is the one recorded
  always_ff @(posedge clk) begin
    if (header && !accept) begin
      error_port <= ls_port_q;
    end else begin
      error_port <= port;
    end
  end

  // burst completion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_done <= 1'b0;
    end else begin
      burst_done <= beat_last;
    end
  end

  assign burst_port = port;
  assign burst_nsc = nsc;
  assign burst_fresh = fresh;

  // beat pipeline, edge 1
  logic       valid_1;
  logic       sop_1;
  logic [2:0] variant_1;
  logic       stage_valid [2:LAST_STAGE];
  logic       stage_sop [2:LAST_STAGE];
  logic [7:0] stage_port [2:LAST_STAGE];
  logic [9:0] stage_nsc [2:LAST_STAGE];
  logic [2:0] variant_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      sop_1 <= 1'b0;
      variant_1 <= 3'd0;
    end else begin
      valid_1 <= beat_valid;
      sop_1 <= beat_sop;
      variant_1 <= beat_variant;
    end
  end

  // beat pipeline, edges 2 to 14
  logic pipeline_active;
  logic pipeline_clock;

  always_comb begin
    pipeline_active = valid_1;
    for (int s = 2; s <= LAST_STAGE; s++) begin
      pipeline_active = pipeline_active | stage_valid[s];
    end
  end

  che_clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (pipeline_active | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clock)
  );

  always_ff @(posedge pipeline_clock) begin
    if (!rst_n) begin
      for (int s = 2; s <= LAST_STAGE; s++) begin
        stage_valid[s] <= 1'b0;
        stage_sop[s] <= 1'b0;
      end
    end else begin
      stage_valid[2] <= valid_1;
      stage_sop[2] <= sop_1;
      for (int s = 3; s <= LAST_STAGE; s++) begin
        stage_valid[s] <= stage_valid[s-1];
        stage_sop[s] <= stage_sop[s-1];
      end
    end
  end

  always_ff @(posedge pipeline_clock) begin
    stage_port[2] <= port;
    stage_nsc[2] <= nsc;
    for (int s = 3; s <= LAST_STAGE; s++) begin
      stage_port[s] <= stage_port[s-1];
      stage_nsc[s] <= stage_nsc[s-1];
    end
    variant_2 <= variant_1;
  end

  // the header's history bit arrives at edge 1
  always_ff @(posedge pipeline_clock) begin
    if (sop_1) begin
      fresh <= header_fresh;
    end
  end

  // coefficient read at edge 3
  assign coef_read = stage_valid[2];
  assign coef_sram = variant_2[2:1];
  assign coef_row = {variant_2[0], set_index};

  assign est_valid = stage_valid[LAST_STAGE];
  assign est_sop = stage_sop[LAST_STAGE];
  assign est_port = stage_port[LAST_STAGE];
  assign est_nsc = stage_nsc[LAST_STAGE];

endmodule
