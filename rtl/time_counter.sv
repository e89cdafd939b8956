// ============================================================================
// time_counter.sv
// Free-running event time counter
// ============================================================================

module time_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pause_q,
  input  logic        load,
  input  logic [31:0] load_value,
  output logic [31:0] counter
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter <= '0;
    end else if (load) begin
      counter <= load_value;
    end else if (!pause_q) begin
      counter <= counter + 32'd1;
    end
  end

endmodule
