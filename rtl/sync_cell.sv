// ============================================================================
// sync_cell.sv
// Multi-flop synchronizer for a single-bit level
// ============================================================================

module sync_cell #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic d,
  output logic q
);

  // stage_q[0] is the capture flop that sees the asynchronous input
  logic [STAGES-1:0] stage_q;

  always_ff @(posedge clk) begin
    stage_q <= {stage_q[STAGES-2:0], d};
  end

  assign q = stage_q[STAGES-1];

endmodule
