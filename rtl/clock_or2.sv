// ============================================================================
// clock_or2.sv
// Clock OR of matched inverting kit cells
// ============================================================================

module clock_or2 (
  input  logic clk_a,
  input  logic clk_b,
  output logic clk_out
);

  logic clk_a_n;
  logic clk_b_n;

  // Both legs use the same cell so the two clocks see equal delay
  INVx1_ASAP7_75t_SL u_inv_a (
    .A (clk_a),
    .Y (clk_a_n)
  );

  INVx1_ASAP7_75t_SL u_inv_b (
    .A (clk_b),
    .Y (clk_b_n)
  );

  NAND2xp5_ASAP7_75t_SL u_out (
    .A (clk_a_n),
    .B (clk_b_n),
    .Y (clk_out)
  );

endmodule
