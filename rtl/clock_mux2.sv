// ============================================================================
// clock_mux2.sv
// Two-input clock multiplexer of kit cells
// ============================================================================

// One AND-OR cell selects the clock, so a single cell lies on each clock
// path. The select inverter is off the clock path.

module clock_mux2 (
  input  logic clk_a,
  input  logic clk_b,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  INVx1_ASAP7_75t_SL u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_SL u_out (
    .A1 (clk_a),
    .A2 (select_n),
    .B1 (clk_b),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
