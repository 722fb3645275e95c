module che_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n
);

  // scan flops have no asynchronous reset, so assertion is also taken on
  // the clock and the clock must run while the reset is held
  logic stage;

  always_ff @(posedge clk) begin
    stage <= rst_n_async;
    rst_n <= stage;
  end

endmodule
