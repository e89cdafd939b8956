// ============================================================================
// clock_select.sv
// Core clock selection of kit cells: PLL OR and test mux in one cell
// ============================================================================

// The two gated PLL clocks and the scan clock meet in one AND-OR cell, so
// that a single cell lies between the PLL clock gates and the root of the
// core tree. The PLL legs pass when scan_mode is low and the scan leg when it
// is high, as an OR of the gated PLL clocks followed by a two-input mux would.

module clock_select (
  input  logic gated_a,
  input  logic gated_b,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  logic scan_mode_n;

  // The select inverter is off the clock path
  INVx1_ASAP7_75t_SL u_select_inv (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  // Both PLL legs use the same kind of input pair, so the two clocks see
  // matched delay
  AO222x2_ASAP7_75t_SL u_out (
    .A1 (gated_a),
    .A2 (scan_mode_n),
    .B1 (gated_b),
    .B2 (scan_mode_n),
    .C1 (scan_clk),
    .C2 (scan_mode),
    .Y  (clk_out)
  );

endmodule
