# ============================================================================
# detail_place.tcl
# Legal placement of every cell
# ============================================================================

source flow/kit.tcl

read_db build/flow/global_place.odb
read_slow_liberty
read_sdc constraints/func_hi.sdc
set_flow_routing

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns -max

write_db build/flow/detail_place.odb
