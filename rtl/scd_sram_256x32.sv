// One 256-word mask-store macro with its BIST muxes, pin buffers and read capture registers.
module scd_sram_256x32 (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        fn_write,
  input  logic        fn_enable0,
  input  logic [7:0]  fn_addr0,
  input  logic [31:0] fn_wdata0,
  input  logic [3:0]  fn_wmask0,
  input  logic        fn_enable1,
  input  logic [7:0]  fn_addr1,

  input  logic        bist_select,
  input  logic        bist_enable0,
  input  logic        bist_write0,
  input  logic [7:0]  bist_addr0,
  input  logic [31:0] bist_wdata0,
  input  logic        bist_enable1,
  input  logic [7:0]  bist_addr1,

  output logic [31:0] rdata0_q,
  output logic [31:0] rdata1_q
);

  // BIST MUX
  logic        enable0;
  logic        write0;
  logic [7:0]  addr0;
  logic [31:0] wdata0;
  logic [3:0]  wmask0;
  logic        enable1;
  logic [7:0]  addr1;

  assign enable0 = bist_select ? bist_enable0 : fn_enable0;
  assign write0 = bist_select ? bist_write0 : fn_write;
  assign addr0 = bist_select ? bist_addr0 : fn_addr0;
  assign wdata0 = bist_select ? bist_wdata0 : fn_wdata0;
  assign wmask0 = bist_select ? 4'hf : fn_wmask0;
  assign enable1 = bist_select ? bist_enable1 : fn_enable1;
  assign addr1 = bist_select ? bist_addr1 : fn_addr1;

  // PIN BUFFERS
  // The macro's address and mask pins allow a 0.04 ns slew, which no mux output
  // meets at the slow corner, so every such pin gets its own kept buffer.
  logic [7:0]  addr0_pin;
  logic [3:0]  wmask0_pin;
  logic [7:0]  addr1_pin;

  for (genvar index = 0; index < 8; index++) begin : g_addr
    (* keep *)
    sky130_fd_sc_hd__buf_4 u_addr0_buffer (
      .A (addr0[index]),
      .X (addr0_pin[index])
    );

    (* keep *)
    sky130_fd_sc_hd__buf_4 u_addr1_buffer (
      .A (addr1[index]),
      .X (addr1_pin[index])
    );
  end

  for (genvar index = 0; index < 4; index++) begin : g_wmask
    (* keep *)
    sky130_fd_sc_hd__buf_4 u_wmask0_buffer (
      .A (wmask0[index]),
      .X (wmask0_pin[index])
    );
  end

  // MACRO
  logic        select0_n;
  logic        write0_n;
  logic        select1_n;
  logic [31:0] dout0;
  logic [31:0] dout1;

  assign select0_n = ~enable0;
  assign write0_n = ~write0;
  assign select1_n = ~enable1;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
    .clk0   (clk),
    .csb0   (select0_n),
    .web0   (write0_n),
    .wmask0 (wmask0_pin),
    .addr0  (addr0_pin),
    .din0   (wdata0),
    .dout0  (dout0),
    .clk1   (clk),
    .csb1   (select1_n),
    .addr1  (addr1_pin),
    .dout1  (dout1)
  );

  // READ CAPTURE
  // Data is taken only at the edge after a read, because the macro's outputs
  // are not defined in other cycles.
  logic        read0_q;
  logic        read1_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read0_q <= 1'b0;
      read1_q <= 1'b0;
    end else begin
      read0_q <= enable0 & ~write0;
      read1_q <= enable1;
    end
  end

  always_ff @(posedge clk) begin
    if (read0_q)
      rdata0_q <= dout0;
    if (read1_q)
      rdata1_q <= dout1;
  end

endmodule
