module che_cfg (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fabric_rst_n,
  input  logic         req,
  input  logic         req_write,
  input  logic [15:0]  req_addr,
  input  logic [31:0]  req_wdata,
  output logic         ack,
  output logic         ack_error,
  output logic [31:0]  ack_rdata,
  output logic         armed,
  output logic         enable,
  output logic [2:0]   weight,
  output logic [6:0]   default_set,
  output logic [239:0] ds_threshold,
  output logic [111:0] snr_threshold,
  input  logic         error_gap,
  input  logic         error_sop,
  input  logic         error_nsc,
  input  logic         error_busy,
  input  logic [7:0]   error_port,
  output logic         coef_req,
  output logic         coef_write,
  output logic [9:0]   coef_row,
  output logic [63:0]  coef_wdata,
  input  logic         coef_done,
  input  logic [63:0]  coef_rdata,
  output logic         stat_req,
  output logic         stat_write,
  output logic [7:0]   stat_port,
  output logic [127:0] stat_wdata,
  input  logic         stat_done,
  input  logic [127:0] stat_rdata
);

  localparam logic [31:0] IDENTIFIER = 32'h43484501;

  logic        req_synced;
  logic        fabric_rst_n_synced;
  logic        clear_rows;
  logic        idle;
  logic        capture;
  logic        decoding;

  logic [13:0] address;
  logic        write;
  logic [31:0] data;

  logic        select_id;
  logic        select_weight;
  logic        select_default;
  logic        select_status;
  logic        select_control;
  logic        select_ds;
  logic        select_snr;
  logic        select_coef;
  logic        select_stat;
  logic        mapped;
  logic [3:0]  ds_index;
  logic [2:0]  snr_index;
  logic [2:0]  variant;
  logic [6:0]  set;
  logic        coef_half;
  logic [7:0]  port;
  logic [1:0]  stat_word;

  logic [15:0] ds_value [15];
  logic [15:0] snr_value [7];
  logic [3:0]  flags;
  logic [7:0]  flag_port;
  logic [3:0]  flag_clear;
  logic [3:0]  flag_set;
  logic [31:0] register_data;

  logic        coef_stage_valid;
  logic [9:0]  coef_stage_row;
  logic [31:0] coef_stage_data;
  logic        coef_latch_valid;
  logic [9:0]  coef_latch_row;
  logic [31:0] coef_latch_data;
  logic [2:0]  stat_staged;
  logic [7:0]  stat_stage_port;
  logic [95:0] stat_stage_data;
  logic        stat_latch_valid;
  logic [7:0]  stat_latch_port;
  logic [95:0] stat_latch_data;

  logic        coef_commit;
  logic        coef_hit;
  logic        coef_stage_write;
  logic        stat_commit;
  logic        stat_hit;
  logic        stat_stage_write;
  logic        coef_access;
  logic        stat_access;
  logic [31:0] stat_latch_word;
  logic [31:0] stat_read_word;

  // req reads as high through reset, so armed waits for a real low
  che_sync #(
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_synced)
  );

  che_reset_sync u_fabric_reset_sync (
    .clk         (clk),
    .rst_n_async (fabric_rst_n),
    .rst_n       (fabric_rst_n_synced)
  );

  assign clear_rows = !rst_n || !fabric_rst_n_synced;

  // handshake
  assign idle = !decoding && !coef_req && !stat_req && !ack;
  assign capture = idle && armed && req_synced;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      decoding <= 1'b0;
      ack <= 1'b0;
    end else begin
      armed <= armed || !req_synced;
      decoding <= capture;
      if (decoding) begin
        ack <= !coef_access && !stat_access;
      end else if (coef_req && coef_done || stat_req && stat_done) begin
        ack <= 1'b1;
      end else if (!req_synced) begin
        ack <= 1'b0;
      end
    end
  end

  // the port holds the request while req is high, so it is taken once here
  // and all decoding runs on compute-domain registers
  always_ff @(posedge clk) begin
    if (capture) begin
      address <= req_addr[15:2];
      write <= req_write;
      data <= req_wdata;
    end
  end

  // address map
  assign select_id = address == 14'h0000;
  assign select_weight = address == 14'h0001;
  assign select_default = address == 14'h0002;
  assign select_status = address == 14'h0003;
  assign select_control = address == 14'h0004;
  assign select_ds = address[13:4] == 10'h001 && address[3:0] != 4'hf;
  assign select_snr = address[13:3] == 11'h004 && address[2:0] != 3'h7;
  assign select_coef = address[13:11] == 3'b010 && address[10:8] <= 3'd4;
  assign select_stat = address[13:10] == 4'b1000;
  assign mapped = select_id || select_weight || select_default || select_status || select_control
                  || select_ds || select_snr || select_coef || select_stat;

  assign ds_index = address[3:0];
  assign snr_index = address[2:0];
  assign variant = address[10:8];
  assign set = address[7:1];
  assign coef_half = address[0];
  assign port = address[9:2];
  assign stat_word = address[1:0];

  // configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight <= 3'd3;
      default_set <= 7'd0;
    end else if (decoding && write) begin
      if (select_weight) begin
        weight <= data[2:0];
      end
      if (select_default) begin
        default_set <= data[6:0];
      end
    end
  end

  // stream enable, cleared only by the compute reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else if (decoding && write && select_control && data[0]) begin
      enable <= 1'b1;
    end
  end

  for (genvar i = 0; i < 15; i++) begin : g_ds
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ds_value[i] <= 16'd0;
      end else if (decoding && write && select_ds && ds_index == 4'(i)) begin
        ds_value[i] <= data[15:0];
      end
    end

    assign ds_threshold[16*i +: 16] = ds_value[i];
  end

  for (genvar j = 0; j < 7; j++) begin : g_snr
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        snr_value[j] <= 16'd0;
      end else if (decoding && write && select_snr && snr_index == 3'(j)) begin
        snr_value[j] <= data[15:0];
      end
    end

    assign snr_threshold[16*j +: 16] = snr_value[j];
  end

  // status flags, set wins over a clear in the same cycle
  assign flag_set = {error_busy, error_nsc, error_sop, error_gap};
  assign flag_clear = (decoding && write && select_status) ? data[3:0] : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags <= 4'd0;
      flag_port <= 8'd0;
    end else begin
      flags <= (flags & ~flag_clear) | flag_set;
      if (flag_set != 4'd0) begin
        flag_port <= error_port;
      end
    end
  end

  always_comb begin
    register_data = 32'd0;
    if (select_id) begin
      register_data = IDENTIFIER;
    end
    if (select_weight) begin
      register_data[2:0] = weight;
    end
    if (select_default) begin
      register_data[6:0] = default_set;
    end
    if (select_status) begin
      register_data[15:8] = flag_port;
      register_data[3:0] = flags;
    end
    if (select_control) begin
      register_data[0] = enable;
    end
    for (int i = 0; i < 15; i++) begin
      if (select_ds && ds_index == 4'(i)) begin
        register_data[15:0] = ds_value[i];
      end
    end
    for (int j = 0; j < 7; j++) begin
      if (select_snr && snr_index == 3'(j)) begin
        register_data[15:0] = snr_value[j];
      end
    end
  end

  // memory rows
  assign coef_stage_write = decoding && write && select_coef && !coef_half;
  assign coef_commit = coef_stage_valid && coef_stage_row == {variant, set};
  assign coef_hit = coef_latch_valid && coef_latch_row == {variant, set};
  assign coef_access = select_coef && (write ? coef_half && coef_commit
                                             : !coef_half || !coef_hit);

  assign stat_stage_write = decoding && write && select_stat && stat_word != 2'd3;
  assign stat_commit = stat_staged == 3'b111 && stat_stage_port == port;
  assign stat_hit = stat_latch_valid && stat_latch_port == port;
  assign stat_access = select_stat && (write ? stat_word == 2'd3 && stat_commit
                                             : stat_word == 2'd0 || !stat_hit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_req <= 1'b0;
      stat_req <= 1'b0;
    end else if (decoding) begin
      coef_req <= coef_access;
      stat_req <= stat_access;
    end else begin
      if (coef_done) begin
        coef_req <= 1'b0;
      end
      if (stat_done) begin
        stat_req <= 1'b0;
      end
    end
  end

  assign coef_write = write;
  assign coef_row = {variant, set};
  assign coef_wdata = {data, coef_stage_data};
  assign stat_write = write;
  assign stat_port = port;
  assign stat_wdata = {data, stat_stage_data};

  // staging registers
  always_ff @(posedge clk) begin
    if (clear_rows) begin
      coef_stage_valid <= 1'b0;
      stat_staged <= 3'd0;
    end else if (decoding && write) begin
      if (coef_stage_write) begin
        coef_stage_valid <= 1'b1;
      end else if (coef_access) begin
        coef_stage_valid <= 1'b0;
      end
      if (stat_stage_write) begin
        stat_staged <= (stat_stage_port == port ? stat_staged : 3'd0)
                       | (3'd1 << stat_word);
      end else if (stat_access) begin
        stat_staged <= 3'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (coef_stage_write) begin
      coef_stage_row <= {variant, set};
      coef_stage_data <= data;
    end
    if (stat_stage_write) begin
      stat_stage_port <= port;
    end

    // words are staged through constant selects. A variable select here is written
    // out by synthesis as a shift by a negative amount, which some simulators misread
    for (int q = 0; q < 3; q++) begin
      if (stat_stage_write && stat_word == 2'(q)) begin
        stat_stage_data[32*q +: 32] <= data;
      end
    end
  end

  // read latches
  always_ff @(posedge clk) begin
    if (clear_rows) begin
      coef_latch_valid <= 1'b0;
      stat_latch_valid <= 1'b0;
    end else begin
      if (coef_req && coef_done && !write) begin
        coef_latch_valid <= 1'b1;
      end
      if (stat_req && stat_done && !write) begin
        stat_latch_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (coef_req && coef_done && !write) begin
      coef_latch_row <= {variant, set};
      coef_latch_data <= coef_rdata[63:32];
    end
    if (stat_req && stat_done && !write) begin
      stat_latch_port <= port;
      stat_latch_data <= stat_rdata[127:32];
    end
  end

  // answer
  always_comb begin
    case (stat_word)
      2'd1:    stat_latch_word = stat_latch_data[31:0];
      2'd2:    stat_latch_word = stat_latch_data[63:32];
      default: stat_latch_word = stat_latch_data[95:64];
    endcase
  end

  assign stat_read_word = stat_rdata[32*stat_word +: 32];

  always_ff @(posedge clk) begin
    if (decoding) begin
      ack_error <= !mapped || (write && (select_coef && coef_half && !coef_commit
                                         || select_stat && stat_word == 2'd3 && !stat_commit));
      if (select_coef) begin
        ack_rdata <= coef_latch_data;
      end else if (select_stat) begin
        ack_rdata <= stat_latch_word;
      end else begin
        ack_rdata <= register_data;
      end
    end else if (coef_req && coef_done) begin
      ack_rdata <= coef_half ? coef_rdata[63:32] : coef_rdata[31:0];
    end else if (stat_req && stat_done) begin
      ack_rdata <= stat_read_word;
    end
  end

endmodule
