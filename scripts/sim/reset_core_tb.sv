`timescale 1ns / 1ps

module reset_core_tb;

  localparam real CLK_PERIOD = 13.333;
  localparam real PCLK_PERIOD = 50.0;
  localparam real RESET_LENGTH = 200.0;
  localparam real SETTLE = 5.0;  // netlist cells take 1 ns a flop stage

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'bx;
  logic         pclk = 1'b0;
  logic         presetn = 1'bx;
  logic         syn_valid;
  logic         syn_ready;
  logic [31:0]  syn_data;
  logic [1:0]   syn_lane;
  logic [6:0]   syn_round;
  logic         syn_last;
  logic         cor_valid;
  logic         cor_ready = 1'bx;
  logic [31:0]  cor_data;
  logic [1:0]   cor_lane;
  logic [6:0]   cor_round;
  logic         cor_last;
  logic         apb_sel;
  logic         apb_enable;
  logic         apb_write;
  logic [11:0]  apb_addr;
  logic [31:0]  apb_wdata;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic         scan_en = 1'b0;    // mode pins are held low outside test
  logic         test_mode = 1'b0;
  logic [19:0]  scan_in = 'x;
  logic [19:0]  scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  scd_core dut (.*);

  // INPUT LEVELS
  task automatic syn_unknown();
    syn_valid = 1'bx;
    syn_data = 'x;
    syn_lane = 'x;
    syn_round = 'x;
    syn_last = 1'bx;
  endtask

  task automatic apb_unknown();
    apb_sel = 1'bx;
    apb_enable = 1'bx;
    apb_write = 1'bx;
    apb_addr = 'x;
    apb_wdata = 'x;
  endtask

  // OUTPUT CHECKS
  // Outputs are sampled every nanosecond, so a short unknown pulse between
  // clock edges is caught as well.
  bit checking = 1'b0;
  int errors = 0;
  realtime core_assert;
  realtime apb_assert;

  task automatic flag(string message);
    errors++;
    if (errors <= 20) begin
      $display("%10.3f ns  FAIL %s", $realtime, message);
    end
  endtask

  always #1 begin
    if (checking) begin
      if ($isunknown(syn_ready)) flag("syn_ready unknown");
      if ($isunknown(cor_valid)) flag("cor_valid unknown");
      if ($isunknown(cor_last)) flag("cor_last unknown");
      if ($isunknown(apb_ready)) flag("apb_ready unknown");
      if ($isunknown(apb_slverr)) flag("apb_slverr unknown");
      if ($isunknown(apb_rdata)) flag($sformatf("apb_rdata unknown (%h)", apb_rdata));

      // No transfer is ever made, so these keep their reset values.
      if (cor_valid === 1'b1) flag("cor_valid high without traffic");
      if (apb_slverr === 1'b1) flag("apb_slverr high before any access");
      if (!$isunknown(apb_rdata) && apb_rdata !== '0) flag($sformatf("apb_rdata %h before any access", apb_rdata));

      if (rst_n === 1'b0 && $realtime - core_assert >= SETTLE && syn_ready !== 1'b0) begin
        flag("syn_ready not low in rst_n");
      end
      if (presetn === 1'b0 && $realtime - apb_assert >= SETTLE && apb_ready !== 1'b0) begin
        flag("apb_ready not low in presetn");
      end
    end
  end

  // RELEASE TIMES
  realtime core_release;
  realtime apb_release;

  always @(posedge syn_ready) begin
    $display("%10.3f ns  syn_ready rises %0.1f clk cycles after the rst_n release",
             $realtime, ($realtime - core_release) / CLK_PERIOD);
  end

  always @(posedge apb_ready) begin
    $display("%10.3f ns  apb_ready rises %0.1f pclk cycles after the presetn release",
             $realtime, ($realtime - apb_release) / PCLK_PERIOD);
  end

  task automatic expect_running(string phase);
    if (syn_ready !== 1'b1) flag($sformatf("syn_ready not high at the end of %s", phase));
    if (apb_ready !== 1'b1) flag($sformatf("apb_ready not high at the end of %s", phase));
  endtask

  // SEQUENCE
  initial begin
    syn_unknown();
    apb_unknown();

    // Both resets from power-up
    #5;
    rst_n = 1'b0;
    presetn = 1'b0;
    core_assert = $realtime;
    apb_assert = $realtime;
    #SETTLE checking = 1'b1;
    #(RESET_LENGTH - SETTLE);
    rst_n = 1'b1;
    presetn = 1'b1;
    core_release = $realtime;
    apb_release = $realtime;
    syn_valid = 1'b0;
    apb_sel = 1'b0;
    #2000;
    expect_running("both resets");

    // Core reset alone
    #3.7;
    syn_unknown();
    rst_n = 1'b0;
    core_assert = $realtime;
    #RESET_LENGTH;
    rst_n = 1'b1;
    core_release = $realtime;
    syn_valid = 1'b0;
    #1500;
    expect_running("rst_n alone");

    // APB reset alone
    #11.2;
    apb_unknown();
    presetn = 1'b0;
    apb_assert = $realtime;
    #RESET_LENGTH;
    presetn = 1'b1;
    apb_release = $realtime;
    apb_sel = 1'b0;
    #1500;
    expect_running("presetn alone");

    if (errors) begin
      $fatal(1, "RESET FAIL: %0d unknown or wrong output samples", errors);
    end
    $display("RESET PASS scd_core");
    $finish;
  end

endmodule
