module dwc_slice (clk, d, q);
  input clk;
  input d;
  output q;
  wire clk_leaf;
  wire n;
  BUFx2_ASAP7_75t_L clkbuf_0_clk (.A(clk), .Y(clk_leaf));
  DFFHQNx1_ASAP7_75t_L s_ff (.CLK(clk_leaf), .D(d), .QN(n));
  INVx2_ASAP7_75t_L s_inv (.A(n), .Y(q));
endmodule
