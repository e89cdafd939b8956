// ============================================================================
// icg_ao222.v
// Gated PLL clock into AO222 clock select
// ============================================================================
module icg_ao222 (pll_a_clk, icg_enable, icg_test, gclk_b, select_b, scan_clk, scan_mode, clk_out);
  input  pll_a_clk, icg_enable, icg_test, gclk_b, select_b, scan_clk, scan_mode;
  output clk_out;
  wire   gclk_a, functional_mode;

  ICGx1_ASAP7_75t_SL   u_icg (.CLK(pll_a_clk), .ENA(icg_enable), .SE(icg_test), .GCLK(gclk_a));
  INVx1_ASAP7_75t_SL   u_select_inverter (.A(scan_mode), .Y(functional_mode));
  AO222x2_ASAP7_75t_SL u_combine (.A1(gclk_a), .A2(functional_mode), .B1(gclk_b), .B2(select_b),
                                  .C1(scan_clk), .C2(scan_mode), .Y(clk_out));
endmodule
