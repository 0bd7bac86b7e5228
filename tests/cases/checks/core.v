module scd_core (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;
  wire clock_root;
  wire core_q;
  wire lane0_q;
  wire lane1_q;
  wire lane2_q;
  sky130_fd_sc_hd__clkbuf_16 u_clock_root (.A(clk), .X(clock_root));
  sky130_fd_sc_hd__dfxtp_1 u_core_reg (.CLK(clock_root), .D(data_in), .Q(core_q));
  scd_lane u_lane0 (.clk(clock_root), .d(core_q), .q(lane0_q));
  scd_lane u_lane1 (.clk(clock_root), .d(lane0_q), .q(lane1_q));
  scd_lane u_lane2 (.clk(clock_root), .d(lane1_q), .q(lane2_q));
  scd_lane u_lane3 (.clk(clock_root), .d(lane2_q), .q(data_out));
endmodule
