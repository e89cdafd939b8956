// ============================================================================
// clock_control.sv
// Core clock selection, test muxes and reset synchronizers
// ============================================================================

module clock_control (
  input  logic pll_a_clk,
  input  logic pll_b_clk,
  input  logic reg_clk,
  input  logic scan_clk,
  input  logic rate_sel,
  input  logic core_rst_n,
  input  logic reg_rst_n,
  input  logic scan_mode,
  output logic core_clk,
  output logic reg_clk_g,
  output logic core_rst_n_sync,
  output logic reg_rst_n_sync
);

  // ==========================================================================
  // Glitch-free PLL selection
  // ==========================================================================

  // Each side enables only after the other side's enable has been seen low on
  // its own clock, so the two gated clocks are never on together. The enable
  // flops have no reset and settle once both PLLs run.
  logic enable_a;
  logic enable_b;
  logic request_a;
  logic request_b;
  logic gated_a;
  logic gated_b;

  assign request_a = !rate_sel && !enable_b;
  assign request_b = rate_sel && !enable_a;

  sync_cell #(.STAGES(2)) u_sync_a (
    .clk (pll_a_clk),
    .d   (request_a),
    .q   (enable_a)
  );

  sync_cell #(.STAGES(2)) u_sync_b (
    .clk (pll_b_clk),
    .d   (request_b),
    .q   (enable_b)
  );

  clock_gate u_gate_a (
    .clk         (pll_a_clk),
    .enable      (enable_a),
    .test_enable (1'b0),
    .gated_clk   (gated_a)
  );

  clock_gate u_gate_b (
    .clk         (pll_b_clk),
    .enable      (enable_b),
    .test_enable (1'b0),
    .gated_clk   (gated_b)
  );

  // ==========================================================================
  // Core clock selection and test clock mux
  // ==========================================================================

  // The OR of the gated PLL clocks and the core test mux are one cell, so
  // the root of the core tree lies one cell after the PLL clock gates.
  clock_select u_core_mux (
    .gated_a   (gated_a),
    .gated_b   (gated_b),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clk)
  );

  // ==========================================================================
  // Register clock test mux
  // ==========================================================================

  clock_mux2 u_reg_mux (
    .clk_a   (reg_clk),
    .clk_b   (scan_clk),
    .select  (scan_mode),
    .clk_out (reg_clk_g)
  );

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  reset_sync u_rst_core (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n_sync)
  );

  reset_sync u_rst_reg (
    .clk       (reg_clk_g),
    .rst_n_in  (reg_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (reg_rst_n_sync)
  );

endmodule
