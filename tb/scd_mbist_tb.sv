`timescale 1ns / 1ps

module scd_mbist_tb;

  localparam real CLK_HALF_NS = 6.6665;
  localparam int  RUN_LIMIT = 25000;
  localparam int  OPS_PER_RUN = 4 * 10 * 512;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic         busy;
  logic         done;
  logic [5:0]   fail;
  logic         select;
  logic         enable0;
  logic         write0;
  logic [8:0]   addr0;
  logic [31:0]  wdata0;
  logic         enable1;
  logic [8:0]   addr1;
  logic         enable_small0;
  logic         enable_small1;
  logic [191:0] rdata0_q;
  logic [191:0] rdata1_q;

  logic         wrapped_busy;
  logic         wrapped_done;
  logic [5:0]   wrapped_fail;
  logic         wrapped_select;
  logic         wrapped_enable0;
  logic         wrapped_write0;
  logic [8:0]   wrapped_addr0;
  logic [31:0]  wrapped_wdata0;
  logic         wrapped_enable1;
  logic [8:0]   wrapped_addr1;
  logic         wrapped_enable_small0;
  logic         wrapped_enable_small1;
  logic [191:0] wrapped_rdata0_q;
  logic [191:0] wrapped_rdata1_q;

  // FAULT SETTINGS
  int           fault_macro = -1;
  logic [8:0]   fault_address = '0;
  int           fault_bit = 0;
  logic         fault_value = 1'b0;
  logic         fault_port1_only = 1'b0;

  int           errors = 0;
  int           write_ops = 0;
  int           read_ops = 0;
  int           small_read_ops = 0;

  always #(CLK_HALF_NS) clk = ~clk;

  scd_mbist dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .busy          (busy),
    .done          (done),
    .fail          (fail),
    .select        (select),
    .enable0       (enable0),
    .write0        (write0),
    .addr0         (addr0),
    .wdata0        (wdata0),
    .enable1       (enable1),
    .addr1         (addr1),
    .enable_small0 (enable_small0),
    .enable_small1 (enable_small1),
    .rdata0_q      (rdata0_q),
    .rdata1_q      (rdata1_q)
  );

  // MACROS AND CAPTURE REGISTERS
  // Macros 0 and 1 are the 512-word round buffer halves, 2 to 5 the 256-word
  // mask store banks. The capture flops stand for the wrapper's rdata0_q and
  // rdata1_q.
  for (genvar macro = 0; macro < 6; macro++) begin : g_macro
    localparam int ADDR_WIDTH = (macro < 2) ? 9 : 8;
    logic [31:0] dout0;
    logic [31:0] dout1;
    logic        port0_enable;
    logic        port1_enable;
    logic        fault_here;

    assign port0_enable = (macro < 2) ? enable0 : enable_small0;
    assign port1_enable = (macro < 2) ? enable1 : enable_small1;
    assign fault_here = (fault_macro == macro);

    scd_mbist_tb_sram #(.ADDR_WIDTH(ADDR_WIDTH)) u_sram (
      .clk0             (clk),
      .csb0             (~port0_enable),
      .web0             (~write0),
      .wmask0           (4'hF),
      .addr0            (addr0[ADDR_WIDTH-1:0]),
      .din0             (wdata0),
      .dout0            (dout0),
      .clk1             (clk),
      .csb1             (~port1_enable),
      .addr1            (addr1[ADDR_WIDTH-1:0]),
      .dout1            (dout1),
      .fault_enable     (fault_here),
      .fault_address    (fault_address[ADDR_WIDTH-1:0]),
      .fault_bit        (fault_bit[4:0]),
      .fault_value      (fault_value),
      .fault_port1_only (fault_port1_only)
    );

    always_ff @(posedge clk) begin
      rdata0_q[32 * macro +: 32] <= dout0;
      rdata1_q[32 * macro +: 32] <= dout1;
    end
  end

  // ENGINE ON THE CORE'S SRAM WRAPPERS
  // A second engine drives the six wrappers with the SRAM models of the
  // core, functional inputs idle. Faults are forced on a model's read data.
  scd_mbist u_mbist_wrapped (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .busy          (wrapped_busy),
    .done          (wrapped_done),
    .fail          (wrapped_fail),
    .select        (wrapped_select),
    .enable0       (wrapped_enable0),
    .write0        (wrapped_write0),
    .addr0         (wrapped_addr0),
    .wdata0        (wrapped_wdata0),
    .enable1       (wrapped_enable1),
    .addr1         (wrapped_addr1),
    .enable_small0 (wrapped_enable_small0),
    .enable_small1 (wrapped_enable_small1),
    .rdata0_q      (wrapped_rdata0_q),
    .rdata1_q      (wrapped_rdata1_q)
  );

  for (genvar macro = 0; macro < 2; macro++) begin : g_large
    scd_sram_512x32 u_wrapper (
      .clk          (clk),
      .rst_n        (rst_n),
      .fn_write     (1'b0),
      .fn_enable0   (1'b0),
      .fn_addr0     (9'd0),
      .fn_wdata0    (32'd0),
      .fn_wmask0    (4'h0),
      .fn_enable1   (1'b0),
      .fn_addr1     (9'd0),
      .bist_select  (wrapped_select),
      .bist_enable0 (wrapped_enable0),
      .bist_write0  (wrapped_write0),
      .bist_addr0   (wrapped_addr0),
      .bist_wdata0  (wrapped_wdata0),
      .bist_enable1 (wrapped_enable1),
      .bist_addr1   (wrapped_addr1),
      .rdata0_q     (wrapped_rdata0_q[32 * macro +: 32]),
      .rdata1_q     (wrapped_rdata1_q[32 * macro +: 32])
    );
  end

  for (genvar macro = 2; macro < 6; macro++) begin : g_small
    scd_sram_256x32 u_wrapper (
      .clk          (clk),
      .rst_n        (rst_n),
      .fn_write     (1'b0),
      .fn_enable0   (1'b0),
      .fn_addr0     (8'd0),
      .fn_wdata0    (32'd0),
      .fn_wmask0    (4'h0),
      .fn_enable1   (1'b0),
      .fn_addr1     (8'd0),
      .bist_select  (wrapped_select),
      .bist_enable0 (wrapped_enable_small0),
      .bist_write0  (wrapped_write0),
      .bist_addr0   (wrapped_addr0[7:0]),
      .bist_wdata0  (wrapped_wdata0),
      .bist_enable1 (wrapped_enable_small1),
      .bist_addr1   (wrapped_addr1[7:0]),
      .rdata0_q     (wrapped_rdata0_q[32 * macro +: 32]),
      .rdata1_q     (wrapped_rdata1_q[32 * macro +: 32])
    );
  end

  // BUS CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      if (enable_small0 && addr0[8]) begin
        $display("BENCH FAIL: 256-word macros enabled at address %0d", addr0);
        errors++;
      end
      if (enable_small0 != (enable0 && !addr0[8])) begin
        $display("BENCH FAIL: enable_small0 does not follow enable0 and the address");
        errors++;
      end
      if (enable_small1 != (enable1 && !addr0[8])) begin
        $display("BENCH FAIL: enable_small1 does not follow enable1 and the address");
        errors++;
      end
      if (enable1 && (!enable0 || write0 || addr1 != addr0)) begin
        $display("BENCH FAIL: port 1 reads outside a port 0 read of the same word");
        errors++;
      end
      if (enable0 && !select) begin
        $display("BENCH FAIL: operation sent with select low");
        errors++;
      end
      if (enable0 && write0) begin
        write_ops++;
      end
      if (enable1) begin
        read_ops++;
      end
      if (enable_small1) begin
        small_read_ops++;
      end
    end
  end

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      $display("BENCH FAIL: %s", message);
      errors++;
    end
  endtask

  task automatic run_bist(input string name, input logic [5:0] expected_fail, input logic [5:0] expected_wrapped_fail,
                          output int cycles);
    write_ops = 0;
    read_ops = 0;
    small_read_ops = 0;
    @(posedge clk);
    #1;
    start = 1'b1;
    @(posedge clk);
    #1;
    start = 1'b0;
    cycles = 1;
    check(busy && select && !done && fail == 6'd0, {name, ": busy and select after start, results cleared"});
    while (!done && cycles < RUN_LIMIT + 100) begin
      @(posedge clk);
      #1;
      cycles++;
      // A second start during the run must be ignored.
      if (cycles == 1000) begin
        start = 1'b1;
      end else begin
        start = 1'b0;
      end
    end
    check(done, {name, ": done not set"});
    check(!busy, {name, ": busy still set with done"});
    check(!select, {name, ": select still set after the run"});
    check(cycles < RUN_LIMIT, {name, ": run too long"});
    check(write_ops == OPS_PER_RUN / 2, {name, ": wrong number of writes"});
    check(read_ops == OPS_PER_RUN / 2, {name, ": wrong number of reads"});
    check(small_read_ops == OPS_PER_RUN / 4, {name, ": wrong number of reads on the 256-word macros"});
    check(fail == expected_fail, $sformatf("%s: fail %b, expected %b", name, fail, expected_fail));
    check(wrapped_done && !wrapped_busy && !wrapped_select, {name, ": engine on the wrappers not done with the other"});
    check(wrapped_fail == expected_wrapped_fail,
          $sformatf("%s: fail on the wrappers %b, expected %b", name, wrapped_fail, expected_wrapped_fail));
    $display("%s: %0d cycles from start to done, fail %b, on the wrappers %b", name, cycles, fail, wrapped_fail);
    repeat (5) @(posedge clk);
    check(done && !busy && fail == expected_fail, {name, ": results not held"});
  endtask

  initial begin
    int cycles;
    int good_cycles;

    // RESET
    repeat (20) @(posedge clk);
    #1;
    check(!busy && !done && !select && !enable0 && fail == 6'd0, "outputs not idle in reset");
    rst_n = 1'b1;
    repeat (5) @(posedge clk);
    check(!busy && !done && !select && !enable0 && fail == 6'd0, "outputs not idle after reset");

    // GOOD MACROS
    run_bist("good macros", 6'b000000, 6'b000000, good_cycles);
    $display("FIGURE bist_cycles %0d", good_cycles);

    // STUCK CELLS
    fault_macro = 3;
    fault_address = 9'd77;
    fault_bit = 13;
    fault_value = 1'b1;
    force g_small[3].u_wrapper.u_sram.dout0[13] = 1'b1;
    run_bist("mask bank 1, word 77 bit 13 stuck at 1", 6'b001000, 6'b001000, cycles);
    release g_small[3].u_wrapper.u_sram.dout0[13];

    fault_macro = 1;
    fault_address = 9'd300;
    fault_bit = 31;
    fault_value = 1'b0;
    force g_large[1].u_wrapper.u_sram.dout1[31] = 1'b0;
    run_bist("round buffer high, word 300 bit 31 stuck at 0", 6'b000010, 6'b000010, cycles);
    release g_large[1].u_wrapper.u_sram.dout1[31];

    fault_macro = 5;
    fault_address = 9'd255;
    fault_bit = 0;
    fault_value = 1'b0;
    fault_port1_only = 1'b1;
    run_bist("mask bank 3, port 1 of word 255 bit 0 stuck at 0", 6'b100000, 6'b000000, cycles);

    // ABORT BY RESET
    fault_macro = -1;
    fault_port1_only = 1'b0;
    @(posedge clk);
    #1;
    start = 1'b1;
    @(posedge clk);
    #1;
    start = 1'b0;
    repeat (3000) @(posedge clk);
    #1;
    rst_n = 1'b0;
    #1;
    check(!busy && !done && !select && !enable0 && fail == 6'd0, "run not aborted by reset");
    #200;
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #1;
    check(!busy && !done && !select && !enable0, "engine restarted by itself after reset");
    run_bist("good macros after an aborted run", 6'b000000, 6'b000000, cycles);
    check(cycles == good_cycles, "run length changed");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #10ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule

// SRAM model with the kit's port names: inputs registered at the rising
// edge, write and read at the falling edge, plus one stuck cell.
module scd_mbist_tb_sram #(
  parameter int ADDR_WIDTH = 9
) (
  input  logic                  clk0,
  input  logic                  csb0,
  input  logic                  web0,
  input  logic [3:0]            wmask0,
  input  logic [ADDR_WIDTH-1:0] addr0,
  input  logic [31:0]           din0,
  output logic [31:0]           dout0,
  input  logic                  clk1,
  input  logic                  csb1,
  input  logic [ADDR_WIDTH-1:0] addr1,
  output logic [31:0]           dout1,
  input  logic                  fault_enable,
  input  logic [ADDR_WIDTH-1:0] fault_address,
  input  logic [4:0]            fault_bit,
  input  logic                  fault_value,
  input  logic                  fault_port1_only
);

  logic [31:0]           mem [2 ** ADDR_WIDTH];
  logic                  csb0_reg;
  logic                  web0_reg;
  logic [3:0]            wmask0_reg;
  logic [ADDR_WIDTH-1:0] addr0_reg;
  logic [31:0]           din0_reg;
  logic                  csb1_reg;
  logic [ADDR_WIDTH-1:0] addr1_reg;

  function automatic logic [31:0] faulty(input logic [31:0] word, input logic [ADDR_WIDTH-1:0] address, input logic port1);
    logic [31:0] value;
    value = word;
    if (fault_enable && address == fault_address && (port1 || !fault_port1_only)) begin
      value[fault_bit] = fault_value;
    end
    return value;
  endfunction

  always @(posedge clk0) begin
    csb0_reg <= csb0;
    web0_reg <= web0;
    wmask0_reg <= wmask0;
    addr0_reg <= addr0;
    din0_reg <= din0;
  end

  always @(posedge clk1) begin
    csb1_reg <= csb1;
    addr1_reg <= addr1;
  end

  always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg) begin
      for (int byte_index = 0; byte_index < 4; byte_index++) begin
        if (wmask0_reg[byte_index]) begin
          mem[addr0_reg][8 * byte_index +: 8] <= din0_reg[8 * byte_index +: 8];
        end
      end
    end
    if (!csb0_reg && web0_reg) begin
      dout0 <= faulty(mem[addr0_reg], addr0_reg, 1'b0);
    end
  end

  always @(negedge clk1) begin
    if (!csb1_reg) begin
      dout1 <= faulty(mem[addr1_reg], addr1_reg, 1'b1);
    end
  end

endmodule
