// ============================================================================
// icg_or2.v
// Gated PLL clock into OR2 clock combine
// ============================================================================
module icg_or2 (pll_a_clk, icg_enable, icg_test, gclk_b, clk_out);
  input  pll_a_clk, icg_enable, icg_test, gclk_b;
  output clk_out;
  wire   gclk_a;

  ICGx1_ASAP7_75t_SL u_icg (.CLK(pll_a_clk), .ENA(icg_enable), .SE(icg_test), .GCLK(gclk_a));
  OR2x2_ASAP7_75t_SL u_combine (.A(gclk_a), .B(gclk_b), .Y(clk_out));
endmodule
