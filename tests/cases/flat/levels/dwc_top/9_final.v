module dwc_top (clk, din, dout);
  input clk;
  input din;
  output [3:0] dout;
  wire a;
  wire [3:0] q;
  DFFHQNx1_ASAP7_75t_L ff_a (.CLK(clk), .D(din), .QN(a));
  dwc_slice u_slice0 (.clk(clk), .d(a), .q(q[0]));
  dwc_slice u_slice1 (.clk(clk), .d(a), .q(q[1]));
  dwc_slice u_slice2 (.clk(clk), .d(a), .q(q[2]));
  dwc_slice u_slice3 (.clk(clk), .d(a), .q(q[3]));
  DFFHQNx1_ASAP7_75t_L ff_q0 (.CLK(clk), .D(q[0]), .QN(dout[0]));
  DFFHQNx1_ASAP7_75t_L ff_q1 (.CLK(clk), .D(q[1]), .QN(dout[1]));
  DFFHQNx1_ASAP7_75t_L ff_q2 (.CLK(clk), .D(q[2]), .QN(dout[2]));
  DFFHQNx1_ASAP7_75t_L ff_q3 (.CLK(clk), .D(q[3]), .QN(dout[3]));
endmodule
