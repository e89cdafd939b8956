# ============================================================================
# global_place.tcl
# Port buffers, global placement and electrical repair
# ============================================================================

source flow/kit.tcl

read_db build/flow/scan.odb
read_slow_liberty
read_sdc constraints/func_hi.sdc
set_flow_routing
set_flow_dont_use

# The clock path cells of the wrappers are kit cells chosen by hand, so
# repair leaves them as they are. Later stages get them free again.
set clock_path_cells [get_cells {u_clock_control.u_core_mux.* u_clock_control.u_reg_mux.*
                                 u_clock_control.u_gate_*}]
set_dont_touch $clock_path_cells

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

buffer_ports -inputs -outputs

# buffer_ports leaves out inputs under case analysis, which the test ports
# are in this mode
foreach port {scan_mode scan_enable} {
  insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_[primary_flavour] \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# PLACE_EFFORT=quick, which CI sets, places by wirelength alone: nothing
# that CI judges on this placement depends on slack or congestion. The
# setting is part of this stage's stamp, so a quick placement never stands
# in for a full one.
set place_effort [expr {[info exists ::env(PLACE_EFFORT)] ? $::env(PLACE_EFFORT) : "full"}]
switch -- $place_effort {
  full    { global_placement -density 0.55 -timing_driven -routability_driven }
  quick   { global_placement -density 0.55 }
  default { error "PLACE_EFFORT is $place_effort, expected full or quick" }
}

estimate_parasitics -placement
repair_design
unset_dont_touch $clock_path_cells

report_worst_slack -max
report_tns -max

write_db build/flow/global_place.odb
