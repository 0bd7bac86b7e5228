// Behavioural model of the 512x32 one-read-write, one-read SRAM macro.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
  inout  wire         vccd1,
  inout  wire         vssd1,
`endif
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] memory [512];

  // INPUT REGISTERS
  logic        csb0_q;
  logic        web0_q;
  logic [3:0]  wmask0_q;
  logic [8:0]  addr0_q;
  logic [31:0] din0_q;
  logic        csb1_q;
  logic [8:0]  addr1_q;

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
      dout0 <= memory[addr0_q];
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
      dout1 <= memory[addr1_q];
  end

endmodule
