# ============================================================================
# handoff_liberty.tcl
# Timing model of dcs_top for one mode and corner
# ============================================================================

source flow/kit.tcl
source flow/backend.tcl
source scripts/typical_liberty.tcl

set mode     $::env(HANDOFF_MODE)
set corner   $::env(HANDOFF_CORNER)
set out_dir  $::env(HANDOFF_DIR)
set name     dcs_top_${mode}_$corner

# ----------------------------------------------------------------------------
# Corner
# ----------------------------------------------------------------------------

# One corner in the session: with several, write_timing_model mixes them
read_db $out_dir/dcs_top.odb
switch $corner {
  ss      { read_corner_liberty slow }
  tt      { read_typical_liberty }
  ff      { read_corner_liberty fast }
  default { error "unknown corner $corner" }
}
read_spef $out_dir/dcs_top.spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The model sets the port delays aside, so the SDC is read as before the
# clock tree and at_mean_arrival names no reference pin. OpenSTA fails after
# a delay with a reference pin is deleted, which removing core_clk would do.
set ::clock_tree_built 0
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Ports that the project constraints time, and those that are clocks or held
# constant, for the check of the model
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] 1
  }
}
file mkdir $out_dir/logs
set stream [open $out_dir/logs/$name.ports w]
foreach port [get_ports *] {
  set port_name [get_full_name $port]
  puts $stream [list $port_name [get_property $port direction] \
    [get_property $port slack_max] [get_property $port slack_min] \
    [dict exists $clock_ports $port_name] [sta::pin_sim_logic_value [sta::get_port_pin $port]]]
}
close $stream

# ----------------------------------------------------------------------------
# Port drivers
# ----------------------------------------------------------------------------

# The BUFx4 drivers of electrical.sdc would add their delay to every arc of
# the model, the clock ports included. Each input keeps the transition that
# its driver gives it and loses the driver. OpenSTA has no command that
# removes a driving cell, so the cell is set to none.
foreach port [all_inputs] {
  set slews {}
  foreach key {max_rise max_fall min_rise min_fall} {
    dict set slews $key [get_property $port slew_$key]
  }
  sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall min_max
  dict for {key slew} $slews {
    lassign [split $key _] side edge
    set_input_transition -$edge -$side $slew $port
  }
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# An arc of the model starts at a port, and core_clk starts inside the block.
# Without it, the selected PLL clock reaches the core registers through the
# mux with the same latency.
delete_generated_clock [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

set file $out_dir/$name.lib
write_timing_model -library_name $name -cell_name dcs_top $file

# The model gives the cell area of the instances. The block takes its die.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set area  [format %.3f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]

set stream [open $file]
set text   [read $stream]
close $stream
if {![regsub {\n    area : [0-9.]+ *;?\n} $text "\n    area : $area;\n" text]} {
  error "no cell area in $file"
}
set stream [open $file w]
puts -nonewline $stream $text
close $stream

puts "handoff liberty: $name written, area $area um2"
