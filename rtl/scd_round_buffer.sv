// Round buffer of 128 rounds per lane, held as the low and high halves of the round word.
module scd_round_buffer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         write_enable,
  input  logic [8:0]   write_addr,     // {lane, round}
  input  logic [39:0]  write_data,
  input  logic         read_enable,
  input  logic [8:0]   read_addr,
  output logic [39:0]  read_data,      // registered, valid two cycles after read_enable

  input  logic         bist_select,
  input  logic         bist_enable0,
  input  logic         bist_write0,
  input  logic [8:0]   bist_addr0,
  input  logic [31:0]  bist_wdata0,
  input  logic         bist_enable1,
  input  logic [8:0]   bist_addr1,
  output logic [63:0]  bist_rdata0,
  output logic [63:0]  bist_rdata1
);

  // LOW HALF
  scd_sram_512x32 u_low (
    .clk          (clk),
    .rst_n        (rst_n),
    .fn_write     (write_enable),
    .fn_enable0   (write_enable),
    .fn_addr0     (write_addr),
    .fn_wdata0    (write_data[31:0]),
    .fn_wmask0    (4'hf),
    .fn_enable1   (read_enable),
    .fn_addr1     (read_addr),
    .bist_select  (bist_select),
    .bist_enable0 (bist_enable0),
    .bist_write0  (bist_write0),
    .bist_addr0   (bist_addr0),
    .bist_wdata0  (bist_wdata0),
    .bist_enable1 (bist_enable1),
    .bist_addr1   (bist_addr1),
    .rdata0_q     (bist_rdata0[31:0]),
    .rdata1_q     (bist_rdata1[31:0])
  );

  // HIGH HALF
  // Only byte 0 holds defects (sites 32 to 39), so functional writes leave the
  // other three bytes alone.
  scd_sram_512x32 u_high (
    .clk          (clk),
    .rst_n        (rst_n),
    .fn_write     (write_enable),
    .fn_enable0   (write_enable),
    .fn_addr0     (write_addr),
    .fn_wdata0    ({24'b0, write_data[39:32]}),
    .fn_wmask0    (4'b0001),
    .fn_enable1   (read_enable),
    .fn_addr1     (read_addr),
    .bist_select  (bist_select),
    .bist_enable0 (bist_enable0),
    .bist_write0  (bist_write0),
    .bist_addr0   (bist_addr0),
    .bist_wdata0  (bist_wdata0),
    .bist_enable1 (bist_enable1),
    .bist_addr1   (bist_addr1),
    .rdata0_q     (bist_rdata0[63:32]),
    .rdata1_q     (bist_rdata1[63:32])
  );

  assign read_data = bist_rdata1[39:0];

endmodule
