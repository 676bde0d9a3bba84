module scan_demo (clk,
    ring_clk,
    rst_n,
    scan_en,
    test_mode,
    d,
    q,
    scan_in,
    scan_out);
 input clk;
 input ring_clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input [1:0] d;
 output q;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire se_buf;
 wire si_buf;
 wire gclk;
 wire n_a;
 wire n_b;
 wire n_c;
 wire n_d;
 wire n_e;
 wire n_f;
 wire n_g;
 wire n_h;
 wire n_i;
 wire n_j;
 wire n_k;
 wire n_l;
 wire n_m;
 wire n_logic;
 wire meta;
 wire sync;

 TAPCELL_ASAP7_75t_L tap_0 ();
 BUFx2_ASAP7_75t_L se_tree (.A(scan_en),
    .Y(se_buf));
 BUFx2_ASAP7_75t_SL si_port (.A(scan_in[0]),
    .Y(si_buf));
 NAND2x1_ASAP7_75t_L u_logic (.A(d[0]),
    .B(n_a),
    .Y(n_logic));
 SDFHx1_ASAP7_75t_L \core.f0$_DFF_P_  (.CLK(clk),
    .D(n_logic),
    .QN(n_a),
    .SE(se_buf),
    .SI(si_buf));
 SDFHx1_ASAP7_75t_SL \core.f1$_DFF_P_  (.CLK(clk),
    .D(n_a),
    .QN(n_b),
    .SE(se_buf),
    .SI(n_a));
 INVx1_ASAP7_75t_L hold_inv (.A(n_b),
    .Y(n_c));
 SDFHx2_ASAP7_75t_L \core.f2$_DFF_P_  (.CLK(clk),
    .D(d[1]),
    .QN(n_d),
    .SE(se_buf),
    .SI(n_c));
 ICGx2_ASAP7_75t_L \u_gate.u_icg  (.CLK(clk),
    .ENA(1'b0),
    .SE(se_buf),
    .GCLK(gclk));
 SDFHx1_ASAP7_75t_L \gated.g0$_DFF_P_  (.CLK(gclk),
    .D(n_d),
    .QN(n_e),
    .SE(se_buf),
    .SI(scan_in[1]));
 INVx1_ASAP7_75t_L pair_a (.A(n_e),
    .Y(n_f));
 INVx2_ASAP7_75t_SL pair_b (.A(n_f),
    .Y(n_g));
 SDFHx1_ASAP7_75t_L \gated.g1$_DFF_P_  (.CLK(gclk),
    .D(n_e),
    .QN(n_h),
    .SE(se_buf),
    .SI(n_g));
 SDFHx1_ASAP7_75t_L \ring.r0$_DFF_P_  (.CLK(ring_clk),
    .D(sync),
    .QN(n_i),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_L \ring.r1$_DFF_P_  (.CLK(ring_clk),
    .D(n_i),
    .QN(n_j),
    .SE(scan_en),
    .SI(n_i));
 SDFHx1_ASAP7_75t_L \ring.r2$_DFF_P_  (.CLK(ring_clk),
    .D(n_j),
    .QN(n_k),
    .SE(scan_en),
    .SI(n_j));
 SDFHx1_ASAP7_75t_L \ring.r3$_DFF_P_  (.CLK(ring_clk),
    .D(n_k),
    .QN(n_l),
    .SE(scan_en),
    .SI(n_k));
 BUFx3_ASAP7_75t_L out_buf (.A(n_l),
    .Y(n_m));
 DFFHQNx1_ASAP7_75t_L \sync.meta$_DFF_P_  (.CLK(ring_clk),
    .D(rst_n),
    .QN(meta));
 DFFHQNx1_ASAP7_75t_L \sync.sync$_DFF_P_  (.CLK(ring_clk),
    .D(meta),
    .QN(sync));
 assign q = n_h;
 assign scan_out[0] = n_d;
 assign scan_out[1] = n_h;
 assign scan_out[2] = n_m;
endmodule
