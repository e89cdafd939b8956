// ============================================================================
// rate_switch_gate_rams.sv
// Fakeram macros for timed gate-level simulation
// ============================================================================

// The behavioural models of tb/ change their read data at the clock edge.
// Behind a clock tree with SDF delays that edge races the flops that take
// the data, so these wrappers put the macro's clock-to-output delay after
// the models, which the build renames to *_core. The Liberty gives 218 ps
// for every slew and load, so this is the delay the SDF carries for the
// macros; the SDF step leaves their IOPATHs out, as Icarus cannot annotate
// a bus pin.

`timescale 1ps/1fs

module fakeram_256x64 #(
  parameter realtime READ_DELAY = 218.0
) (
  output [63:0] rd_out,
  input  [7:0]  addr_in,
  input         we_in,
  input  [63:0] wd_in,
  input         clk,
  input         ce_in
);

  wire [63:0] read_data;

  fakeram_256x64_core u_core (
    .rd_out  (read_data),
    .addr_in (addr_in),
    .we_in   (we_in),
    .wd_in   (wd_in),
    .clk     (clk),
    .ce_in   (ce_in)
  );

  assign #(READ_DELAY) rd_out = read_data;

endmodule

module fakeram7_256x32 #(
  parameter realtime READ_DELAY = 218.0
) (
  output [31:0] rd_out,
  input  [7:0]  addr_in,
  input         we_in,
  input  [31:0] wd_in,
  input         clk,
  input         ce_in
);

  wire [31:0] read_data;

  fakeram7_256x32_core u_core (
    .rd_out  (read_data),
    .addr_in (addr_in),
    .we_in   (we_in),
    .wd_in   (wd_in),
    .clk     (clk),
    .ce_in   (ce_in)
  );

  assign #(READ_DELAY) rd_out = read_data;

endmodule
