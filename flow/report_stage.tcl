# ============================================================================
# report_stage.tcl
# Timing of one stage, mode and corner
# ============================================================================

source flow/kit.tcl
source flow/backend.tcl

set stage  $::env(STAGE)
set mode   $::env(MODE)
set corner $::env(CORNER)

read_db build/flow/$stage.odb
read_corner_liberty [list $corner]
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
set_flow_routing

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Routed stages are extracted with the platform's rules
if {$stage in {detail_route eco final}} {
  file mkdir build/flow/spef
  extract_routed build/flow/spef/${stage}-${mode}-${corner}.spef [list $corner]
  set parasitics extracted
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics placement
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

puts "stage $stage, mode $mode, corner $corner, $parasitics parasitics"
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
