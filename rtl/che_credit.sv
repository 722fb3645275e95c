module che_credit (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       credit_request,
  input  logic [7:0] credit_port,

  output logic       ls_credit_valid,
  output logic [7:0] ls_credit_port,

  output logic       busy_clear,
  output logic [7:0] busy_clear_port
);

  // leaves at the edge that writes the row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ls_credit_valid <= 1'b0;
      ls_credit_port <= 8'd0;
    end else begin
      ls_credit_valid <= credit_request;
      if (credit_request) begin
        ls_credit_port <= credit_port;
      end
    end
  end

  // the port is free for a header from the next edge on
  assign busy_clear = ls_credit_valid;
  assign busy_clear_port = ls_credit_port;

endmodule
