# ============================================================================
# global_route.tcl
# Global routing, repair on its parasitics, and fill
# ============================================================================

source flow/kit.tcl
source flow/backend.tcl

read_db build/flow/cts_hold.odb

# The slow corner alone (see cts.tcl)
read_corner_liberty slow
set ::clock_tree_built 1
read_sdc constraints/func_hi.sdc
set_propagated_clock [all_clocks]
set_flow_routing
set_flow_dont_use

file mkdir build/flow/reports

# ----------------------------------------------------------------------------
# Scan clock port buffer
# ----------------------------------------------------------------------------

# scan_clk is no clock in the functional modes, so neither buffer_ports nor
# the tree builder puts a cell between the port and the core clock mux.
insert_buffer -net scan_clk -buffer_cell BUFx4_ASAP7_75t_SL \
  -buffer_name scan_clk_buffer -net_name scan_clk_buffered
detailed_placement

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Run 4 put 80% of the wire on M2 and M3 (36% and 45% used, M4 to M7 under
# 20%), and the detailed router spent two hours on M2 end-of-line misses.
# Less of M2 and M3 is offered here so that longer nets climb. The placer
# keeps the even setting of set_flow_routing.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M7 0.15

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
