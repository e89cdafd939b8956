// ============================================================================
// icg_nor2_inv.v
// NOR2 clock combine followed by inverter
// ============================================================================
module icg_nor2_inv (pll_a_clk, icg_enable, icg_test, gclk_b, clk_out);
  input  pll_a_clk, icg_enable, icg_test, gclk_b;
  output clk_out;
  wire   gclk_a, stage1_out;

  ICGx1_ASAP7_75t_SL u_icg (.CLK(pll_a_clk), .ENA(icg_enable), .SE(icg_test), .GCLK(gclk_a));
  NOR2x1_ASAP7_75t_SL u_stage1 (.A(gclk_a), .B(gclk_b), .Y(stage1_out));
  INVx2_ASAP7_75t_SL  u_stage2 (.A(stage1_out), .Y(clk_out));
endmodule
