module mde_tile (core_clk,
    d,
    q);
 input core_clk;
 input d;
 output q;

 wire clknet_0_core_clk;
 wire clknet_1_core_clk;
 wire gated_clk;
 wire _001_;

 BUFx4_ASAP7_75t_R clkbuf_0_core_clk (.A(core_clk),
    .Y(clknet_0_core_clk));
 CKINVDCx16_ASAP7_75t_SL clkinv_1_core_clk (.A(clknet_0_core_clk),
    .Y(clknet_1_core_clk));
 ICGx1_ASAP7_75t_R \u_gate.icg  (.CLK(clknet_1_core_clk),
    .ENA(d),
    .SE(1'b0),
    .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_R \q_reg$_DFF_P_  (.CLK(gated_clk),
    .D(d),
    .SE(1'b0),
    .SI(d),
    .QN(_001_));
 INVx2_ASAP7_75t_R data_inv (.A(_001_),
    .Y(q));
 TAPCELL_ASAP7_75t_R PHY_EDGE_ROW_0_Left_1 ();
endmodule
