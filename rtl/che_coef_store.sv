module che_coef_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        read_valid,
  input  logic [1:0]  read_sram,
  input  logic [7:0]  read_row,
  output logic        coef_valid,
  output logic [59:0] coef_word,

  input  logic        coef_req,
  input  logic        coef_write,
  input  logic [9:0]  coef_row,
  input  logic [63:0] coef_wdata,
  output logic        coef_done,
  output logic [63:0] coef_rdata
);

  // variant v of set s lies in memory v/2 at row {v mod 2, s}
  logic [1:0]  access_sram;
  logic        access_served;
  logic        access_pending;
  logic        access_grant;
  logic [2:0]  stream_read;
  logic [63:0] memory_rdata [3];

  assign access_sram = coef_row[9:8];
  assign access_pending = coef_req & !access_served;

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      stream_read[b] = read_valid & (read_sram == 2'(b));
    end
  end

  // the stream read goes first
  always_comb begin
    access_grant = 1'b0;
    for (int b = 0; b < 3; b++) begin
      if (access_sram == 2'(b)) begin
        access_grant = access_pending & !stream_read[b];
      end
    end
  end

  for (genvar b = 0; b < 3; b++) begin : g_bank
    logic       bank_access;
    logic [7:0] bank_addr;

    assign bank_access = access_grant & (access_sram == 2'(b));
    assign bank_addr = stream_read[b] ? read_row : coef_row[7:0];

    che_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (stream_read[b] | bank_access),
      .we    (bank_access & coef_write),
      .addr  (bank_addr),
      .wdata (coef_wdata),
      .rdata (memory_rdata[b])
    );
  end

  // bus handshake; the row fields stay put until the request drops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_served <= 1'b0;
      coef_done <= 1'b0;
    end else begin
      access_served <= (access_served | access_grant) & coef_req;
      coef_done <= access_grant;
    end
  end

  always_comb begin
    coef_rdata = memory_rdata[0];
    if (access_sram == 2'd1) begin
      coef_rdata = memory_rdata[1];
    end else if (access_sram == 2'd2) begin
      coef_rdata = memory_rdata[2];
    end
  end

  // memory output register, edge 4, with one copy of the select for each
  // ten bits of the word to keep its fanout under 24
  localparam int SLICES = 6;
  localparam int SLICE_BITS = 10;

  logic       read_valid_3;
  logic [1:0] read_sram_3 [SLICES];
  logic       output_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_3 <= 1'b0;
      coef_valid <= 1'b0;
    end else begin
      read_valid_3 <= read_valid;
      coef_valid <= read_valid_3;
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      read_sram_3[slice] <= read_sram;
    end
  end

  che_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (read_valid_3 | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (read_sram_3[slice] == 2'd0) begin
        coef_word[SLICE_BITS*slice +: SLICE_BITS] <= memory_rdata[0][SLICE_BITS*slice +: SLICE_BITS];
      end else if (read_sram_3[slice] == 2'd1) begin
        coef_word[SLICE_BITS*slice +: SLICE_BITS] <= memory_rdata[1][SLICE_BITS*slice +: SLICE_BITS];
      end else begin
        coef_word[SLICE_BITS*slice +: SLICE_BITS] <= memory_rdata[2][SLICE_BITS*slice +: SLICE_BITS];
      end
    end
  end

endmodule
