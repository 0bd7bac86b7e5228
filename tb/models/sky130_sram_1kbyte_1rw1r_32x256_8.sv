// Behavioural model of the 256x32 one-read-write, one-read SRAM macro.

// STUCK CELL
// Both models carry this package so that either can be read first, and the
// guard keeps one copy. A testbench arms it to plant one stuck cell in the
// macro whose instance path contains instance_name (u_low, u_bank2).
`ifndef SKY130_SRAM_FAULT_PKG
`define SKY130_SRAM_FAULT_PKG
package sky130_sram_fault_pkg;

  bit          armed = 1'b0;
  string       instance_name = "";
  int unsigned word = 0;
  int unsigned bit_index = 0;
  bit          value = 1'b0;

  function automatic bit planted(string path, int unsigned address);
    int length;
    if (!armed || address != word)
      return 1'b0;
    length = instance_name.len();
    for (int start = 0; start + length <= path.len(); start++) begin
      if (path.substr(start, start + length - 1) == instance_name)
        return 1'b1;
    end
    return 1'b0;
  endfunction

endpackage
`endif

module sky130_sram_1kbyte_1rw1r_32x256_8 (
`ifdef USE_POWER_PINS
  inout  wire         vccd1,
  inout  wire         vssd1,
`endif
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] memory [256];
  string       path;

  initial path = $sformatf("%m");

  // The planted cell reads as its stuck value on both ports.
  function automatic logic [31:0] stored(logic [7:0] address);
    logic [31:0] data;
    data = memory[address];
    if (sky130_sram_fault_pkg::planted(path, address))
      data[sky130_sram_fault_pkg::bit_index] = sky130_sram_fault_pkg::value;
    return data;
  endfunction

  // INPUT REGISTERS
  logic        csb0_q;
  logic        web0_q;
  logic [3:0]  wmask0_q;
  logic [7:0]  addr0_q;
  logic [31:0] din0_q;
  logic        csb1_q;
  logic [7:0]  addr1_q;

  always_ff @(posedge clk0) begin
    csb0_q <= csb0;
    web0_q <= web0;
    wmask0_q <= wmask0;
    addr0_q <= addr0;
    din0_q <= din0;
  end

  always_ff @(posedge clk1) begin
    csb1_q <= csb1;
    addr1_q <= addr1;
  end

  // PORT 0
  // Reads return the word as it was before a write in the same half cycle.
  always_ff @(negedge clk0) begin
    if (!csb0_q && web0_q)
      dout0 <= stored(addr0_q);
    if (!csb0_q && !web0_q) begin
      for (int index = 0; index < 4; index++) begin
        if (wmask0_q[index])
          memory[addr0_q][8 * index +: 8] <= din0_q[8 * index +: 8];
      end
    end
  end

  // PORT 1
  always_ff @(negedge clk1) begin
    if (!csb1_q)
      dout1 <= stored(addr1_q);
  end

endmodule
