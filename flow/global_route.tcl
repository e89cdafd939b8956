# ============================================================================
# global_route.tcl
# Global routing, repair on its parasitics, and fill
# ============================================================================

source flow/kit.tcl
source flow/backend.tcl

read_db build/flow/cts.odb
read_corner_liberty [stage_corners]
set ::clock_tree_built 1
read_sdc constraints/func_hi.sdc
set_propagated_clock [all_clocks]
set_flow_routing
set_flow_dont_use

file mkdir build/flow/reports

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

pin_access
global_route -congestion_iterations 50 \
  -congestion_report_file build/flow/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_corner_slack "global route, before repair"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

if {[repair_enabled]} {
  repair_design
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

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Fill goes in ahead of detailed routing, so the router sees the decap cells
# Each flavour's rows carry their own implant, so every flavour's fill is
# offered
set fill_cells {}
foreach lib [[ord::get_db] getLibs] {
  if {[regexp {^asap7sc7p5t_28_(L|R|SL)_} [$lib getName] -> flavour]} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

report_design_area
write_db build/flow/global_route.odb
