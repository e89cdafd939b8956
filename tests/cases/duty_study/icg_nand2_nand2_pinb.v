// ============================================================================
// icg_nand2_nand2_pinb.v
// NAND-NAND clock mux, clock on pin B
// ============================================================================
module icg_nand2_nand2_pinb (pll_a_clk, icg_enable, icg_test, gclk_b, select_a, select_b, clk_out);
  input  pll_a_clk, icg_enable, icg_test, gclk_b, select_a, select_b;
  output clk_out;
  wire   gclk_a, stage1_out, leg_b_out;

  ICGx1_ASAP7_75t_SL   u_icg (.CLK(pll_a_clk), .ENA(icg_enable), .SE(icg_test), .GCLK(gclk_a));
  NAND2x1_ASAP7_75t_SL u_stage1 (.B(gclk_a), .A(select_a), .Y(stage1_out));
  NAND2x1_ASAP7_75t_SL u_leg_b (.B(gclk_b), .A(select_b), .Y(leg_b_out));
  NAND2x1_ASAP7_75t_SL u_stage2 (.B(stage1_out), .A(leg_b_out), .Y(clk_out));
endmodule
