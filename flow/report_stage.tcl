# ============================================================================
# report_stage.tcl
# Timing of one stage, mode and corner
# ============================================================================

source flow/kit.tcl
source flow/backend.tcl

set stage  $::env(STAGE)
set mode   $::env(MODE)
set corner $::env(CORNER)

# STAGE_DB reads an intermediate database of the stage, such as one pass
set database build/flow/$stage.odb
if {[info exists ::env(STAGE_DB)]} {
  set database $::env(STAGE_DB)
}

read_db $database
read_corner_liberty [list $corner]
read_mode_sdc $mode
set_flow_routing

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Routed stages are extracted with the platform's rules
if {$stage in {detail_route eco final}} {
  file mkdir build/flow/spef
  extract_routed build/flow/spef/${stage}-${mode}-${corner}.spef [list $corner]
  set parasitics extracted
} elseif {[string match global_route* $stage]} {
  set_route_adjustments
  estimate_parasitics -global_routing
  set parasitics "global route"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics placement
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

puts "stage $stage, mode $mode, corner $corner, $parasitics parasitics"
puts [format "summary %-24s %-10s %-4s setup %8.1f ps  hold %8.1f ps  slew misses %4d  cap misses %4d" \
  $stage $mode $corner [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

if {[string match func_* $mode] && $corner eq "slow"} {
  report_clock_insertion "$stage $mode $corner" [port_register_pins]
}

report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 1
