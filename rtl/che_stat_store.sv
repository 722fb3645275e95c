module che_stat_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         header_read,
  input  logic [7:0]   header_port,
  input  logic [7:0]   lookup_port,
  input  logic         header_init,
  input  logic [6:0]   default_set,
  output logic         header_fresh,
  output logic [6:0]   set_index,

  input  logic         update_request,
  input  logic         update_write,
  input  logic [7:0]   update_port,
  input  logic         hold_pending,
  input  logic [7:0]   hold_pending_port,
  input  logic         hold_engine,
  input  logic [7:0]   hold_engine_port,
  input  logic [127:0] update_wdata,
  output logic         update_grant,
  output logic [119:0] row_fields,

  input  logic         stat_req,
  input  logic         stat_write,
  input  logic [7:0]   stat_port,
  input  logic [127:0] stat_wdata,
  output logic         stat_done,
  output logic [127:0] stat_rdata
);

  logic [255:0] history;
  logic         access_served;
  logic         access_pending;
  logic         access_grant;
  logic         header_read_1;

  logic [127:0] memory_rdata;
  logic         memory_enable;
  logic         memory_write;
  logic [7:0]   memory_addr;
  logic [127:0] memory_wdata;

  // header first, then the update, then the bus access unless its row waits for an update
  logic access_hold;

  assign access_hold = (hold_pending & (stat_port == hold_pending_port)) | (hold_engine & (stat_port == hold_engine_port));
  assign access_pending = stat_req & !access_served & !access_hold;
  assign update_grant = update_request & !header_read;
  assign access_grant = access_pending & !header_read & !update_request;

  assign memory_enable = header_read | update_request | access_pending;
  assign memory_write = header_read ? 1'b0 : update_request ? update_write : stat_write;
  assign memory_addr = header_read ? header_port : update_request ? update_port : stat_port;
  assign memory_wdata = update_request ? update_wdata : stat_wdata;

  che_sram_256x128 u_sram (
    .clk   (clk),
    .ce    (memory_enable),
    .we    (memory_write),
    .addr  (memory_addr),
    .wdata (memory_wdata),
    .rdata (memory_rdata)
  );

  assign stat_rdata = memory_rdata;
  assign row_fields = memory_rdata[127:8];

  // bus handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_served <= 1'b0;
      stat_done <= 1'b0;
    end else begin
      access_served <= (access_served | access_grant) & stat_req;
      stat_done <= access_grant;
    end
  end

  // port history
  logic history_set_update;
  logic history_set_access;
  logic history_clock;

  assign history_set_update = update_grant & update_write;
  assign history_set_access = access_grant & stat_write;

  che_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (history_set_update | history_set_access | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (history_clock)
  );

  always_ff @(posedge history_clock) begin
    for (int p = 0; p < 256; p++) begin
      if (!rst_n) begin
        history[p] <= 1'b0;
      end else if (history_set_update && update_port == 8'(p)) begin
        history[p] <= 1'b1;
      end else if (history_set_access && stat_port == 8'(p)) begin
        history[p] <= 1'b1;
      end
    end
  end

  // header read, edge 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_read_1 <= 1'b0;
    end else begin
      header_read_1 <= header_read;
    end
  end

  always_ff @(posedge clk) begin
    header_fresh <= header_init | !history[lookup_port];
  end

  // set index register, edge 2
  always_ff @(posedge clk) begin
    if (header_read_1) begin
      set_index <= header_fresh ? default_set : memory_rdata[6:0];
    end
  end

endmodule
