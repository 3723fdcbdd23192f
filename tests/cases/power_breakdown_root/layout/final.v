module tdi_core (core_clk, rst_n, select, rdata);
  input core_clk;
  input rst_n;
  input select;
  output rdata;
  wire q;
  wire low;
  wire core_clk_gated;

  sg13g2_slgcp_1 u_gate  (.CLK(core_clk), .GATE(select), .SCE(low), .GCLK(core_clk_gated));
  sg13g2_dfrbp_1 \u_bank.select_reg  (.CLK(core_clk_gated), .D(select), .RESET_B(rst_n), .Q(q));
  sg13g2_tielo \u_bank.tie  (.L_LO(low));
  RM_IHPSG13_2P_512x32_c2_bm_bist \u_bank.u_macro  (.A_CLK(core_clk), .A_MEN(q), .A_WEN(q), .A_REN(low),
    .B_CLK(core_clk), .B_MEN(q), .B_WEN(low), .B_REN(q), .A_BIST_EN(low), .B_BIST_EN(low), .B_DOUT({rdata}));
endmodule
