// ============================================================================
// icg_inv_nand2.v
// Inverted legs combined by NAND2
// ============================================================================
module icg_inv_nand2 (pll_a_clk, icg_enable, icg_test, gclk_b, clk_out);
  input  pll_a_clk, icg_enable, icg_test, gclk_b;
  output clk_out;
  wire   gclk_a, stage1_out, leg_b_out;

  ICGx1_ASAP7_75t_SL   u_icg (.CLK(pll_a_clk), .ENA(icg_enable), .SE(icg_test), .GCLK(gclk_a));
  INVx1_ASAP7_75t_SL   u_stage1 (.A(gclk_a), .Y(stage1_out));
  INVx1_ASAP7_75t_SL   u_leg_b (.A(gclk_b), .Y(leg_b_out));
  NAND2x1_ASAP7_75t_SL u_stage2 (.A(stage1_out), .B(leg_b_out), .Y(clk_out));
endmodule
