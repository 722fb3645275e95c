module che_ahb_port (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        req,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic        ack_error,
  input  logic [31:0] ack_rdata,
  input  logic        armed,
  output logic        fabric_rst_n
);

  logic        ack_synced;
  logic        armed_synced;
  logic        taken;
  logic        unsupported;
  logic        waiting;
  logic        issued;
  logic        start;
  logic [13:0] address;
  logic        write;
  logic [13:0] request_address;

  // the synchronizers and req ignore hresetn, because a request that crossed
  // before a fabric reset must still run its four phases, or its late ack
  // would complete a later transfer. req is cleared while the compute side
  // is not armed, which also covers power-up
  che_sync #(
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (ack),
    .q     (ack_synced)
  );

  che_sync #(
    .RESET_VALUE (1'b0)
  ) u_armed_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (armed),
    .q     (armed_synced)
  );

  // address phase
  assign taken = hsel && hready && htrans[1];
  assign unsupported = (hsize != 3'b010) || (haddr[1:0] != 2'b00);

  always_ff @(posedge hclk) begin
    if (hreadyout && taken) begin
      address <= haddr[15:2];
      write <= hwrite;
    end
  end

  // data phase
  assign start = hresetn && waiting && armed_synced && !req && !ack_synced;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      waiting <= 1'b0;
      issued <= 1'b0;
    end else if (hresp && !hreadyout) begin
      hreadyout <= 1'b1;
    end else if (hreadyout) begin
      hresp <= taken && unsupported;
      if (taken) begin
        hreadyout <= 1'b0;
        waiting <= !unsupported;
      end
    end else if (waiting) begin
      if (!armed_synced) begin
        waiting <= 1'b0;
        hresp <= 1'b1;
      end else if (start) begin
        waiting <= 1'b0;
        issued <= 1'b1;
      end
    end else if (issued) begin
      if (!armed_synced) begin
        issued <= 1'b0;
        hresp <= 1'b1;
      end else if (ack_synced) begin
        issued <= 1'b0;
        hreadyout <= !ack_error;
        hresp <= ack_error;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (issued && ack_synced && !write) begin
      hrdata <= ack_rdata;
    end
  end

  // request to the compute domain
  always_ff @(posedge hclk) begin
    if (!armed_synced || ack_synced) begin
      req <= 1'b0;
    end else if (start) begin
      req <= 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    if (start) begin
      request_address <= address;
      req_write <= write;
      req_wdata <= hwdata;
    end
  end

  assign req_addr = {request_address, 2'b00};

  // registered copy of the fabric reset for the compute domain, so that the
  // crossing starts at an hclk register and not at the port
  always_ff @(posedge hclk) begin
    fabric_rst_n <= hresetn;
  end

endmodule
