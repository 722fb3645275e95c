module che_reset_check_netlist_tb;
  timeunit 1ns;
  timeprecision 1ps;

  che_reset_check_tb bench ();

  // the tiles' statistics valid, which no port of the top shows directly
  logic [15:0] st_valid;
  assign st_valid[0] = bench.dut.\g_tile[0].u_tile .st_valid;
  assign st_valid[1] = bench.dut.\g_tile[1].u_tile .st_valid;
  assign st_valid[2] = bench.dut.\g_tile[2].u_tile .st_valid;
  assign st_valid[3] = bench.dut.\g_tile[3].u_tile .st_valid;
  assign st_valid[4] = bench.dut.\g_tile[4].u_tile .st_valid;
  assign st_valid[5] = bench.dut.\g_tile[5].u_tile .st_valid;
  assign st_valid[6] = bench.dut.\g_tile[6].u_tile .st_valid;
  assign st_valid[7] = bench.dut.\g_tile[7].u_tile .st_valid;
  assign st_valid[8] = bench.dut.\g_tile[8].u_tile .st_valid;
  assign st_valid[9] = bench.dut.\g_tile[9].u_tile .st_valid;
  assign st_valid[10] = bench.dut.\g_tile[10].u_tile .st_valid;
  assign st_valid[11] = bench.dut.\g_tile[11].u_tile .st_valid;
  assign st_valid[12] = bench.dut.\g_tile[12].u_tile .st_valid;
  assign st_valid[13] = bench.dut.\g_tile[13].u_tile .st_valid;
  assign st_valid[14] = bench.dut.\g_tile[14].u_tile .st_valid;
  assign st_valid[15] = bench.dut.\g_tile[15].u_tile .st_valid;

  // The tiles' reset passes the two registers of the reset tree after the synchronizer, so
  // st_valid is checked from the sixth rising edge, one edge later than the top's outputs.
  // Failures count into the bench's own verdict, and sampling on the rising edge puts the
  // last sample ahead of that verdict.
  int edges;

  initial edges = 0;

  always @(posedge bench.clk) begin
    edges++;
    if (edges > 5 && $isunknown(st_valid)) begin
      bench.failures++;
      $display("[%0t] FAIL st_valid of the tiles %b", $time, st_valid);
    end
  end

endmodule
