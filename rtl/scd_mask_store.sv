// Mask store of 64 committed masks per lane, bank k holding mask bits 32k to 32k+31.
module scd_mask_store (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          write_enable,
  input  logic [7:0]    write_addr,    // {lane, slot}
  input  logic [127:0]  write_data,
  input  logic          read_enable,
  input  logic [7:0]    read_addr,
  output logic [127:0]  read_data,     // registered, valid two cycles after read_enable

  input  logic          bist_select,
  input  logic          bist_enable0,
  input  logic          bist_write0,
  input  logic [7:0]    bist_addr0,
  input  logic [31:0]   bist_wdata0,
  input  logic          bist_enable1,
  input  logic [7:0]    bist_addr1,
  output logic [127:0]  bist_rdata0,
  output logic [127:0]  bist_rdata1
);

  // BANKS
  scd_sram_256x32 u_bank0 (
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

  scd_sram_256x32 u_bank1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .fn_write     (write_enable),
    .fn_enable0   (write_enable),
    .fn_addr0     (write_addr),
    .fn_wdata0    (write_data[63:32]),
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
    .rdata0_q     (bist_rdata0[63:32]),
    .rdata1_q     (bist_rdata1[63:32])
  );

  scd_sram_256x32 u_bank2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .fn_write     (write_enable),
    .fn_enable0   (write_enable),
    .fn_addr0     (write_addr),
    .fn_wdata0    (write_data[95:64]),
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
    .rdata0_q     (bist_rdata0[95:64]),
    .rdata1_q     (bist_rdata1[95:64])
  );

  scd_sram_256x32 u_bank3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .fn_write     (write_enable),
    .fn_enable0   (write_enable),
    .fn_addr0     (write_addr),
    .fn_wdata0    (write_data[127:96]),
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
    .rdata0_q     (bist_rdata0[127:96]),
    .rdata1_q     (bist_rdata1[127:96])
  );

  assign read_data = bist_rdata1;

endmodule
