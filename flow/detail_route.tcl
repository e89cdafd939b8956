# ============================================================================
# detail_route.tcl
# Detailed routing on M2 to M7
# ============================================================================

source flow/kit.tcl

read_db build/flow/global_route.odb

# Without Liberty the session has no units for the platform's RC, so only
# the layer ranges are set
set_routing_layers -signal $signal_layers -clock $clock_layers

file mkdir build/flow/reports

# DROUTE_END_ITER cuts the router's search short for a quick pass
set end_iteration [expr {[info exists ::env(DROUTE_END_ITER)] ? $::env(DROUTE_END_ITER) : 64}]

detailed_route \
  -droute_end_iter $end_iteration \
  -output_drc build/flow/reports/route_drc.rpt \
  -verbose 1

# The router leaves its markers in the report, one violation per line
# starting with "violation type"
set markers 0
if {[file exists build/flow/reports/route_drc.rpt]} {
  set report [open build/flow/reports/route_drc.rpt]
  foreach line [split [read $report] \n] {
    if {[string match "violation type*" $line]} {
      incr markers
    }
  }
  close $report
}
puts "detail_route: $markers router violations"

write_db build/flow/detail_route.odb
