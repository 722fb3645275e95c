module che_reset_check_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic clk;
  logic rst_n;
  logic hclk;
  logic hresetn;
  logic ls_ready;
  logic ls_credit_valid;
  logic [7:0] ls_credit_port;
  logic est_valid;
  logic est_sop;
  logic [7:0] est_port;
  logic [9:0] est_nsc;
  logic [511:0] est_data;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic [71:0] scan_out;

  // every input but the clocks and resets is held at a known idle value, so
  // that an unknown output can only come from state that reset did not reach
  che_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .ls_valid        (1'b0),
    .ls_sop          (1'b0),
    .ls_port         (8'd0),
    .ls_nsc          (10'd0),
    .ls_init         (1'b0),
    .ls_data         ('0),
    .ls_ready        (ls_ready),
    .ls_credit_valid (ls_credit_valid),
    .ls_credit_port  (ls_credit_port),
    .est_valid       (est_valid),
    .est_sop         (est_sop),
    .est_port        (est_port),
    .est_nsc         (est_nsc),
    .est_data        (est_data),
    .hsel            (1'b0),
    .haddr           (16'd0),
    .htrans          (2'd0),
    .hwrite          (1'b0),
    .hsize           (3'd2),
    .hburst          (3'd0),
    .hprot           (4'd0),
    .hwdata          (32'd0),
    .hready          (1'b1),
    .hrdata          (hrdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  // clocks
  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    forever #1.0 hclk = ~hclk;
  end

  // control outputs, which must be known from the fourth compute edge of reset on
  logic [11:0] control;
  assign control = {ls_ready, ls_credit_valid, est_valid, est_sop, hreadyout, hresp, scan_out[5:0]};

  int failures;
  int checked;

  task automatic check_known(input string phase);
    checked++;
    if ($isunknown(control)) begin
      failures++;
      $display("[%0t] FAIL %s: control outputs %b", $time, phase, control);
    end
    if (phase == "idle" && $isunknown({ls_credit_port, est_port, est_nsc, scan_out})) begin
      failures++;
      $display("[%0t] FAIL %s: port outputs %h %h %h, scan outputs %h", $time, phase, ls_credit_port, est_port, est_nsc, scan_out);
    end
  endtask

  initial begin
    failures = 0;
    checked = 0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (4) @(posedge clk);
    repeat (16) begin
      @(negedge clk);
      check_known("reset");
    end
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (64) begin
      @(negedge clk);
      check_known("idle");
    end
    // CONTROL.enable is still 0, so the stream must not be offered yet
    if (ls_ready !== 1'b0) begin
      failures++;
      $display("[%0t] FAIL ls_ready is %b 64 cycles after reset with CONTROL.enable at 0", $time, ls_ready);
    end
    $display("%0d samples of the control outputs checked", checked);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d failures)", failures);
      $error("che_reset_check_tb: %0d failures", failures);
    end
    $finish;
  end

  // watchdog
  initial begin
    #10000;
    $display("BENCH FAIL (watchdog)");
    $error("che_reset_check_tb: watchdog");
    $finish;
  end

endmodule
