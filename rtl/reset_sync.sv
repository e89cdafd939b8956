// ============================================================================
// reset_sync.sv
// Reset synchronizer for assertion and release
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  // No asynchronous clear: assertion is synchronized as well, so the domain
  // enters and leaves reset on one clock edge. The reset must be held at
  // least four cycles of clk.
  logic [1:0] stage_q;

  always_ff @(posedge clk) begin
    stage_q <= {stage_q[0], rst_n_in};
  end

  // Scan bypass
  assign rst_n_out = scan_mode ? rst_n_in : stage_q[1];

endmodule
