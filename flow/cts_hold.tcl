# ============================================================================
# cts_hold.tcl
# Hold repair after the clock trees, one mode and corner a pass
# ============================================================================

# Run once for each pass in HOLD_PASS order (see backend.mk). One corner and
# one mode a session: with both corners loaded, the generated core clock took
# latencies of both, and the timer holds one mode at a time.

source flow/kit.tcl
source flow/backend.tcl

set passes {
  func_hi-fast    {build/flow/cts.odb         build/flow/cts_hold_1.odb}
  scan_shift-slow {build/flow/cts_hold_1.odb  build/flow/cts_hold_2.odb}
  scan_shift-fast {build/flow/cts_hold_2.odb  build/flow/cts_hold.odb}
}
set pass $::env(HOLD_PASS)
lassign [split $pass -] mode corner
lassign [dict get $passes $pass] input output

read_db $input
read_corner_liberty $corner
set_flow_routing
set_flow_dont_use
set_wire_rc -clock -layer M5

read_mode_sdc $mode
estimate_parasitics -placement
report_corner_slack "cts_hold $pass, before repair"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# In scan_shift the reg_clk flops launch from a tree about 200 ps shorter
# than the core tree that captures, so the crossings between the two and the
# host outputs need hold delay in this mode alone. Setup slack here says
# nothing about func_hi at SS, so the buffers are held to the short paths by
# the hold margin alone.
if {[repair_enabled]} {
  repair_timing -hold -hold_margin 10 -max_buffer_percent 20
  detailed_placement
}
check_placement -verbose

estimate_parasitics -placement
report_corner_slack "cts_hold $pass, after repair"
report_design_area

write_db $output
