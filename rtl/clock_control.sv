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

  // The two PLL sides pass a token by toggles: side A owns it while pass_a
  // equals pass_b as seen on pll_a, and side B while they differ as seen on
  // pll_b. Each side opens its gate only while it owns the token, and passes
  // the token on only once its own gate enable is low. A side sees the
  // other's toggle only after its synchronizer, so the two gates are never
  // open together, whatever rate_sel does. The select flops have no reset and
  // settle once both PLLs run.
  logic select_a;
  logic select_b;
  logic pass_a;
  logic pass_b;
  logic pass_b_seen;
  logic pass_a_seen;
  logic owner_a;
  logic owner_b;
  logic enable_a;
  logic enable_b;
  logic gated_a;
  logic gated_b;

  // Side A, on pll_a
  sync_cell #(.STAGES(2)) u_select_sync_a (
    .clk (pll_a_clk),
    .d   (rate_sel),
    .q   (select_a)
  );

  sync_cell #(.STAGES(2)) u_pass_sync_a (
    .clk (pll_a_clk),
    .d   (pass_b),
    .q   (pass_b_seen)
  );

  assign owner_a = (pass_a == pass_b_seen);

  always_ff @(posedge pll_a_clk) begin
    enable_a <= owner_a && !select_a;
    pass_a   <= pass_a ^ (owner_a && select_a && !enable_a);
  end

  // Side B, on pll_b
  sync_cell #(.STAGES(2)) u_select_sync_b (
    .clk (pll_b_clk),
    .d   (rate_sel),
    .q   (select_b)
  );

  sync_cell #(.STAGES(2)) u_pass_sync_b (
    .clk (pll_b_clk),
    .d   (pass_a),
    .q   (pass_a_seen)
  );

  assign owner_b = (pass_b != pass_a_seen);

  always_ff @(posedge pll_b_clk) begin
    enable_b <= owner_b && select_b;
    pass_b   <= pass_b ^ (owner_b && !select_b && !enable_b);
  end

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
