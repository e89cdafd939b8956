# ============================================================================
# global_route.tcl
# Global routing, repair on its parasitics, and fill
# ============================================================================

# Run once for each pass in GLOBAL_ROUTE_PASS order (see backend.mk): the
# route itself with setup and electrical repair at SS in func_hi, then hold
# in each mode and corner, one a session, then fill.

source flow/kit.tcl
source flow/backend.tcl

set passes {
  route           {build/flow/cts_hold.odb        build/flow/global_route_1.odb}
  func_hi-fast    {build/flow/global_route_1.odb  build/flow/global_route_2.odb}
  func_lo-fast    {build/flow/global_route_2.odb  build/flow/global_route_3.odb}
  scan_shift-slow {build/flow/global_route_3.odb  build/flow/global_route_4.odb}
  scan_shift-fast {build/flow/global_route_4.odb  build/flow/global_route_5.odb}
  fill            {build/flow/global_route_5.odb  build/flow/global_route.odb}
}
set pass $::env(GLOBAL_ROUTE_PASS)
lassign [dict get $passes $pass] input output

read_db $input
file mkdir build/flow/reports

# ============================================================================
# Fill
# ============================================================================

# Fill goes in ahead of detailed routing, so the router sees the decap cells
if {$pass eq "fill"} {
  place_fill
  write_db $output
  exit
}

# ============================================================================
# Route and repair at SS in func_hi
# ============================================================================

if {$pass eq "route"} {
  read_corner_liberty slow
  read_mode_sdc func_hi
  set_flow_routing
  set_flow_dont_use

  # --------------------------------------------------------------------------
  # Scan clock port buffer
  # --------------------------------------------------------------------------

  # scan_clk is no clock in the functional modes, so neither buffer_ports nor
  # the tree builder puts a cell between the port and the core clock select.
  insert_buffer -net scan_clk -buffer_cell BUFx4_ASAP7_75t_SL \
    -buffer_name scan_clk_buffer -net_name scan_clk_buffered

  # --------------------------------------------------------------------------
  # Constant and test nets
  # --------------------------------------------------------------------------

  if {[repair_enabled]} {
    split_tie_nets route
    estimate_parasitics -placement
    repair_test_nets 0
  }
  detailed_placement

  # --------------------------------------------------------------------------
  # Routing
  # --------------------------------------------------------------------------

  set_route_adjustments
  pin_access
  global_route -congestion_iterations 50 \
    -congestion_report_file build/flow/reports/congestion.rpt -verbose

  estimate_parasitics -global_routing
  report_corner_slack "global route, before repair"

  # --------------------------------------------------------------------------
  # Repair
  # --------------------------------------------------------------------------

  # The test nets are repaired again on the global route's parasitics: run 6
  # left 35 scan enable pins over the slew limit after a repair on placement
  # parasitics alone.
  if {[repair_enabled]} {
    repair_test_nets 0
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file build/flow/reports/congestion_repair_design.rpt

    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin 5 -max_passes 5 -skip_last_gasp
    repair_timing -hold -hold_margin 10 -max_buffer_percent 10
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file build/flow/reports/congestion_repair_timing.rpt
  }

  estimate_parasitics -global_routing
  report_corner_slack "global route, after repair"
  report_clock_insertion "global route, SS" [port_register_pins]
  report_design_area
  write_db $output
  exit
}

# ============================================================================
# Hold in one mode and corner
# ============================================================================

# Hold at FF in the functional modes and in scan_shift at both corners. The
# margins cover the difference between the global route's parasitics and
# extraction. In scan_shift at FF the shift paths between neighbouring scan
# flops are many and short: a margin of 30 ps there met 8,718 endpoints and
# stopped at the buffer limit (RSZ-0060, run 6), so that pass keeps 10 ps
# and the ECO finishes on extracted parasitics.
set margins {func_hi-fast 15 func_lo-fast 15 scan_shift-slow 30 scan_shift-fast 10}
lassign [split $pass -] mode corner

read_corner_liberty $corner
read_mode_sdc $mode
set_flow_routing
set_flow_dont_use
set_route_adjustments

estimate_parasitics -global_routing
report_corner_slack "global route $pass, before repair"

if {[repair_enabled]} {
  repair_timing -hold -hold_margin [dict get $margins $pass] -max_buffer_percent 10
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file build/flow/reports/congestion_$pass.rpt
}

estimate_parasitics -global_routing
report_corner_slack "global route $pass, after repair"
report_design_area
write_db $output
