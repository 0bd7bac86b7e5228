module scd_lane (clk, d, q);
  input clk;
  input d;
  output q;
  wire lane_clock;
  wire middle;
  sky130_fd_sc_hd__clkbuf_4 u_clock_buffer (.A(clk), .X(lane_clock));
  sky130_fd_sc_hd__dfxtp_1 u_first_reg (.CLK(lane_clock), .D(d), .Q(middle));
  sky130_fd_sc_hd__dfxtp_1 u_second_reg (.CLK(lane_clock), .D(middle), .Q(q));
endmodule
