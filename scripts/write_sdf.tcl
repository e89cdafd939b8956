# ============================================================================
# write_sdf.tcl
# SDF of a routed database at one corner, for gate-level simulation
# ============================================================================

# openroad -threads 2 -exit scripts/write_sdf.tcl, with
#   SDF_DB      routed database (default build/flow/final.odb)
#   SDF_CORNER  slow, fast or typ (default slow)
#   SDF_MODE    mode whose constraints set the clocks (default func_hi)
#   SDF_OUT     SDF to write (default build/checks/rate_switch_gate/<corner>.sdf)
#   SDF_SPEF    SPEF that the extraction writes (default beside SDF_OUT)
#   SDF_STATES  side input states of the clock cells (default beside SDF_OUT)
# One corner per session: the extraction and the Liberty of that corner alone
# are loaded. The delays carry no OCV derate: write_sdf takes the calculated
# arc delays, and the derates of electrical.sdc act only in path search. The
# min and max fields of a triple differ by the Liberty's pin capacitance
# ranges (and the slews that follow from them).

source flow/kit.tcl
source flow/backend.tcl
source scripts/typical_liberty.tcl

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set database [env_or SDF_DB build/flow/final.odb]
set corner   [env_or SDF_CORNER slow]
set mode     [env_or SDF_MODE func_hi]
set sdf      [env_or SDF_OUT build/checks/rate_switch_gate/$corner.sdf]
set spef     [env_or SDF_SPEF [file rootname $sdf].spef]
set states   [env_or SDF_STATES [file rootname $sdf].states]

if {$corner ni {slow fast typ}} {
  error "write_sdf: SDF_CORNER must be slow, fast or typ, not '$corner'"
}

# ----------------------------------------------------------------------------
# Design, constraints and parasitics
# ----------------------------------------------------------------------------

file mkdir [file dirname $sdf] [file dirname $spef]

read_db $database
if {$corner eq "typ"} {
  read_typical_liberty
} else {
  read_corner_liberty [list $corner]
}

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
set_flow_routing

extract_routed $spef [list $corner]

# ----------------------------------------------------------------------------
# SDF
# ----------------------------------------------------------------------------

# Delays in the Liberty time unit (ps) with 1 fs resolution, so that rise and
# fall differences well under a picosecond stay visible. The divider is '/',
# and the dots of the flat netlist's instance names are escaped.
write_sdf -corner $corner -divider / -digits 3 -no_timestamp $sdf

# ----------------------------------------------------------------------------
# Side inputs of the clock cells
# ----------------------------------------------------------------------------

# A cell with state-dependent arcs (an AND-OR select, an ICG) has one IOPATH
# per 'when' condition in the SDF. A simulator that cannot select among them
# needs the state in which the clock passes: for every cell with a clock at
# an output, each input pin is written as 0 or 1 when it is constant in the
# functional modes, C when it carries a clock and X otherwise. The case
# analysis that holds the unselected PLL gate off is lifted first, since the
# switch turns that gate on, and scan_clk rests low as the simulation holds
# it. The SDF above is written before these changes.
if {[info exists ::unselected_enable]} {
  unset_case_analysis [get_pins $::unselected_enable]
} else {
  puts "write_sdf: warning: $mode names no unselected_enable, its case analysis stays"
}
set_case_analysis 0 [get_ports scan_clk]

set stream [open $states.new w]
puts $stream "# instance pin=state ... (0, 1 constant, C clock, X other), $mode, $database"
set cells 0
foreach inst [get_cells *] {
  set clocked 0
  set inputs {}
  foreach pin [get_pins -quiet -of_objects $inst] {
    set direction [get_property $pin direction]
    if {$direction eq "output" && [sta::is_clock $pin]} {
      set clocked 1
    } elseif {$direction eq "input"} {
      set value [sta::pin_sim_logic_value $pin]
      if {$value ni {0 1}} {
        set value [expr {[sta::is_clock $pin] ? "C" : "X"}]
      }
      lappend inputs "[get_property $pin lib_pin_name]=$value"
    }
  }
  if {$clocked} {
    puts $stream "[get_full_name $inst] [join $inputs { }]"
    incr cells
  }
}
close $stream
file rename -force $states.new $states

puts "write_sdf: $database, $mode, $corner corner: $sdf, states of $cells clock cells: $states"
