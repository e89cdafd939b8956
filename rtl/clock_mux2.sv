// ============================================================================
// clock_mux2.sv
// Two-input clock multiplexer of kit cells
// ============================================================================

module clock_mux2 (
  input  logic clk_a,
  input  logic clk_b,
  input  logic select,
  output logic clk_out
);

  logic select_n;
  logic path_a_n;
  logic path_b_n;

  INVx1_ASAP7_75t_SL u_select_inv (
    .A (select),
    .Y (select_n)
  );

  // Input legs
  NAND2xp5_ASAP7_75t_SL u_nand_a (
    .A (clk_a),
    .B (select_n),
    .Y (path_a_n)
  );

  NAND2xp5_ASAP7_75t_SL u_nand_b (
    .A (clk_b),
    .B (select),
    .Y (path_b_n)
  );

  // Output
  NAND2xp5_ASAP7_75t_SL u_out (
    .A (path_a_n),
    .B (path_b_n),
    .Y (clk_out)
  );

endmodule
