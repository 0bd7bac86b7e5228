`timescale 1ns / 1ps

module reset_lane_tb;

  localparam real CLK_PERIOD = 13.333;
  localparam real RESET_LENGTH = 200.0;
  localparam real SETTLE = 5.0;  // netlist cells take 1 ns a flop stage

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'bx;
  logic         rnd_valid = 1'bx;
  logic         rnd_ready;
  logic [39:0]  rnd_data = 'x;
  logic         msk_valid;
  logic         msk_ready = 1'bx;
  logic [127:0] msk_data;
  logic         cfg_enable = 1'bx;
  logic [2:0]   cfg_max_steps = 'x;
  logic         sts_busy;
  logic         scan_en = 1'b0;    // mode pins are held low outside test
  logic [3:0]   scan_in = 'x;
  logic [3:0]   scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;

  scd_lane dut (.*);

  // OUTPUT CHECKS
  bit checking = 1'b0;
  int errors = 0;

  task automatic flag(string message);
    errors++;
    if (errors <= 20) begin
      $display("%10.3f ns  FAIL %s", $realtime, message);
    end
  endtask

  always #1 begin
    if (checking) begin
      if ($isunknown(rnd_ready)) flag("rnd_ready unknown");
      if ($isunknown(msk_valid)) flag("msk_valid unknown");
      if ($isunknown(sts_busy)) flag("sts_busy unknown");

      // No round is ever loaded.
      if (msk_valid === 1'b1) flag("msk_valid high without a round");
      if (sts_busy === 1'b1) flag("sts_busy high without a round");
      if (rst_n === 1'b0 && rnd_ready !== 1'b0) flag("rnd_ready not low in rst_n");
    end
  end

  realtime release_time;

  always @(posedge rnd_ready) begin
    $display("%10.3f ns  rnd_ready rises %0.1f clk cycles after the rst_n release",
             $realtime, ($realtime - release_time) / CLK_PERIOD);
  end

  // SEQUENCE
  // The settings come from registers of the core that rst_n clears, so they
  // are known from the release on: first disabled, as after a core reset,
  // then enabled with the largest step limit.
  initial begin
    #5;
    rst_n = 1'b0;
    #SETTLE checking = 1'b1;
    #(RESET_LENGTH - SETTLE);
    rst_n = 1'b1;
    release_time = $realtime;
    rnd_valid = 1'b0;
    cfg_enable = 1'b0;
    cfg_max_steps = 3'd4;
    #(20 * CLK_PERIOD);
    cfg_enable = 1'b1;
    #1000;
    if (rnd_ready !== 1'b1) flag("rnd_ready not high once the lane is enabled");

    if (errors) begin
      $fatal(1, "RESET FAIL: %0d unknown or wrong output samples", errors);
    end
    $display("RESET PASS scd_lane");
    $finish;
  end

endmodule
