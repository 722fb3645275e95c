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
  logic hsel;
  logic [15:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [31:0] hwdata;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic [71:0] scan_out;

  // every input but the clocks, the resets and the AHB master's is held at a known idle
  // value, so that an unknown output can only come from state that reset did not reach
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
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (3'd2),
    .hburst          (3'd0),
    .hprot           (4'd0),
    .hwdata          (hwdata),
    .hready          (hreadyout),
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
  int transfers;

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

  // AHB master, driving on the falling edge of hclk
  localparam logic [15:0] ADDRESS_WEIGHT = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS = 16'h000c;
  localparam logic [15:0] COEF_LOW = 16'h4000;
  localparam logic [15:0] COEF_HIGH = 16'h4004;

  task automatic transfer(input string after, input bit write, input logic [15:0] address,
                          input logic [31:0] data, input bit error, input logic [31:0] expected);
    int waits;
    string outcome;
    transfers++;
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    waits = 0;
    while (hreadyout === 1'b0 && waits < 200) begin
      @(negedge hclk);
      waits++;
    end
    if (hreadyout !== 1'b1 || hresp !== error || (!write && !error && hrdata !== expected)) begin
      if (error) outcome = "ERROR";
      else if (write) outcome = "OKAY";
      else outcome = $sformatf("OKAY and %h", expected);
      failures++;
      $display("[%0t] FAIL transfer after %s: %s %h ended with hreadyout %b, hresp %b, hrdata %h, expected %s",
               $time, after, write ? "write to" : "read of", address, hreadyout, hresp, hrdata, outcome);
    end
  endtask

  // a whole coefficient word, which needs the staging register and the read latch that both resets empty
  task automatic coefficient_word(input string after, input logic [63:0] word);
    transfer(after, 1, COEF_LOW, word[31:0], 0, 0);
    transfer(after, 1, COEF_HIGH, word[63:32], 0, 0);
    transfer(after, 0, COEF_LOW, 0, 0, word[31:0]);
    transfer(after, 0, COEF_HIGH, 0, 0, word[63:32]);
  endtask

  initial begin
    failures = 0;
    checked = 0;
    transfers = 0;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = '0;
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

    // registers at their reset values, and a word through the staging register and the read latch
    transfer("power-up", 0, ADDRESS_WEIGHT, 0, 0, 32'h3);
    transfer("power-up", 0, ADDRESS_STATUS, 0, 0, 32'h0);
    coefficient_word("power-up", 64'h0123_4567_89ab_cdef);

    // hresetn alone drops a staged half and leaves the registers
    transfer("power-up", 1, ADDRESS_WEIGHT, 32'h5, 0, 0);
    transfer("power-up", 1, COEF_LOW, 32'h1111_1111, 0, 0);
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (4) @(negedge hclk);
    hresetn = 1'b1;
    repeat (8) @(negedge hclk);
    transfer("hresetn", 1, COEF_HIGH, 32'h2222_2222, 1, 0);
    transfer("hresetn", 0, ADDRESS_WEIGHT, 0, 0, 32'h5);
    coefficient_word("hresetn", 64'h0fed_cba9_7654_3210);

    // rst_n alone drops a staged half and resets the registers
    transfer("hresetn", 1, COEF_LOW, 32'h3333_3333, 0, 0);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (16) @(negedge clk);
    transfer("rst_n", 1, COEF_HIGH, 32'h4444_4444, 1, 0);
    transfer("rst_n", 0, ADDRESS_WEIGHT, 0, 0, 32'h3);
    coefficient_word("rst_n", 64'h0aaa_5555_0f0f_f0f0);
    $display("%0d samples of the control outputs and %0d transfers checked", checked, transfers);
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
