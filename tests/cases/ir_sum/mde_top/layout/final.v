module mde_top (core_clk,
    ahb_clk,
    d,
    q);
 input core_clk;
 input ahb_clk;
 input d;
 output [7:0] q;

 wire clknet_0_core_clk;
 wire clknet_0_ahb_clk;
 wire _002_;

 BUFx12f_ASAP7_75t_R clkbuf_0_core_clk (.A(core_clk),
    .Y(clknet_0_core_clk));
 BUFx4_ASAP7_75t_R clkbuf_0_ahb_clk (.A(ahb_clk),
    .Y(clknet_0_ahb_clk));
 SDFHx1_ASAP7_75t_R \u_cfg_ahb.flag$_DFF_P_  (.CLK(clknet_0_ahb_clk),
    .D(d),
    .SE(1'b0),
    .SI(d),
    .QN(_002_));
 mde_tile u_tile0 (.core_clk(clknet_0_core_clk),
    .d(_002_),
    .q(q[0]));
 mde_tile u_tile1 (.core_clk(clknet_0_core_clk),
    .d(_002_),
    .q(q[1]));
 mde_tile u_tile2 (.core_clk(clknet_0_core_clk),
    .d(_002_),
    .q(q[2]));
 mde_tile u_tile3 (.core_clk(clknet_0_core_clk),
    .d(_002_),
    .q(q[3]));
 mde_tile u_tile4 (.core_clk(clknet_0_core_clk),
    .d(_002_),
    .q(q[4]));
 mde_tile u_tile5 (.core_clk(clknet_0_core_clk),
    .d(_002_),
    .q(q[5]));
 mde_tile u_tile6 (.core_clk(clknet_0_core_clk),
    .d(_002_),
    .q(q[6]));
 mde_tile u_tile7 (.core_clk(clknet_0_core_clk),
    .d(_002_),
    .q(q[7]));
endmodule
