`timescale 1ns / 1ps

module scan_tb;

  parameter bit CORE = 1'b0;

  localparam int PORTS = CORE ? 20 : 4;
  localparam int CHAINS = 4;
  localparam int MAX_LENGTH = 2000;
  localparam int MAX_CYCLES = 3 * MAX_LENGTH + 64;
  localparam real PERIOD = 40.0;

  logic             clk = 1'b0;
  logic [PORTS-1:0] scan_in = '0;
  wire  [PORTS-1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  // SHIFT MODE
  // Only the test pins, the clock and the resets are driven. Every other
  // input floats, so no functional value can help a chain along.
  if (CORE) begin : g_core
    scd_core dut (
      .clk       (clk),
      .rst_n     (1'b1),
      .pclk      (1'b0),  // the APB domain must shift on clk through the test clock mux
      .presetn   (1'b1),
      .scan_en   (1'b1),
      .test_mode (1'b1),
      .scan_in   (scan_in),
      .scan_out  (scan_out)
    );
  end else begin : g_lane
    scd_lane dut (
      .clk       (clk),
      .rst_n     (1'b1),
      .scan_en   (1'b1),
      .scan_in   (scan_in),
      .scan_out  (scan_out)
    );
  end

  // CHAIN FILE
  int length [CHAINS];
  int latches [CHAINS];
  bit inverted [CHAINS];
  int longest = 0;

  task automatic read_chains();
    string path;
    int channel;
    int chain;
    int flops;
    int latch_count;
    int polarity;
    bit found [CHAINS];

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "SCAN FAIL: no +chains= file given");
    end
    channel = $fopen(path, "r");
    if (channel == 0) begin
      $fatal(1, "SCAN FAIL: cannot open %s", path);
    end
    while ($fscanf(channel, "%d %d %d %d\n", chain, flops, latch_count, polarity) == 4) begin
      if (chain < 0 || chain >= CHAINS || flops < 1 || flops > MAX_LENGTH) begin
        $fatal(1, "SCAN FAIL: bad line for chain %0d in %s", chain, path);
      end
      length[chain] = flops;
      latches[chain] = latch_count;
      inverted[chain] = polarity[0];
      found[chain] = 1'b1;
      if (flops > longest) longest = flops;
    end
    if (!$feof(channel)) begin
      $fatal(1, "SCAN FAIL: unreadable line in %s", path);
    end
    $fclose(channel);
    for (int c = 0; c < CHAINS; c++) begin
      if (!found[c]) $fatal(1, "SCAN FAIL: chain %0d missing from %s", c, path);
    end
  endtask

  // PATTERN
  // A single one, zeros for the longest chain, then random bits for as long
  // again. Cycles run on until the last random bit has left every chain.
  localparam int RANDOM_SEED = 7;

  logic stimulus [CHAINS][MAX_CYCLES];
  logic response [CHAINS][MAX_CYCLES];
  int cycles;

  initial begin
    int seed;
    int pattern_length;

    read_chains();
    pattern_length = 1 + 2 * longest + 32;
    cycles = pattern_length + longest + 1;
    seed = RANDOM_SEED;
    for (int c = 0; c < CHAINS; c++) begin
      for (int t = 0; t < cycles; t++) begin
        if (t == 0) stimulus[c][t] = 1'b1;
        else if (t <= longest || t >= pattern_length) stimulus[c][t] = 1'b0;
        else stimulus[c][t] = $random(seed);
      end
    end

    // SHIFT
    // Inputs change 5 ns after a rising edge and outputs are read 5 ns
    // before the next one, where a lockup latch at the end would be open.
    @(posedge clk);
    for (int t = 0; t < cycles; t++) begin
      #5;
      for (int c = 0; c < CHAINS; c++) scan_in[c] = stimulus[c][t];
      #(PERIOD - 10);
      for (int c = 0; c < CHAINS; c++) response[c][t] = scan_out[c];
      @(posedge clk);
    end

    check();
  end

  // CHECK
  task automatic check();
    int failures = 0;

    for (int c = 0; c < CHAINS; c++) begin
      int measured = -1;
      int compared = 0;
      int wrong = 0;

      for (int t = 0; t < cycles; t++) begin
        if (measured < 0 && response[c][t] === (1'b1 ^ inverted[c])) measured = t;
      end
      for (int t = length[c]; t < cycles; t++) begin
        logic expected;
        expected = stimulus[c][t - length[c]] ^ inverted[c];
        compared++;
        if (response[c][t] !== expected) begin
          wrong++;
          if (wrong <= 5) begin
            $display("chain %0d: bit %0d out after %0d cycles is %b, not %b",
                     c, t - length[c], length[c], response[c][t], expected);
          end
        end
      end

      if (measured != length[c] || wrong) failures++;
      $display("chain %0d %s: %0d flops, %0d lockup latches, measured %0d cycles, %0d of %0d bits wrong",
               c, (measured != length[c] || wrong) ? "FAIL" : "pass", length[c], latches[c], measured,
               wrong, compared);
    end

    if (failures) begin
      $fatal(1, "SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $display("SCAN PASS");
    $finish;
  endtask

endmodule
