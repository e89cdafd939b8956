# ============================================================================
# report_timing.tcl
# Setup timing of one mode at the slow corner
# ============================================================================

source flow/kit.tcl

set mode $::env(MODE)

read_db build/flow/detail_place.odb
read_slow_liberty
read_sdc constraints/$mode.sdc
set_flow_routing
estimate_parasitics -placement

puts "mode $mode, corner SS, placement parasitics"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1
check_setup -verbose
