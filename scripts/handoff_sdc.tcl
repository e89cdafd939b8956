# ============================================================================
# handoff_sdc.tcl
# Standalone constraints of one mode for integration
# ============================================================================

source flow/kit.tcl
source flow/backend.tcl

set mode    $::env(HANDOFF_MODE)
set out_dir $::env(HANDOFF_DIR)
set log_dir $out_dir/logs
set spef    $out_dir/dcs_top.spef

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_db $out_dir/dcs_top.odb
read_corner_liberty slow

# The parasitics go in ahead of the constraints, so that the mean arrivals
# taken while the SDC is read come from the extracted wires.
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found 0 unannotated drivers} $annotation]
    || ![regexp {Found 0 partially unannotated drivers} $annotation]} {
  error "SPEF $spef leaves drivers unannotated:\n$annotation"
}

# ----------------------------------------------------------------------------
# Port slacks with the project constraints
# ----------------------------------------------------------------------------

file mkdir $log_dir
set stream [open $log_dir/sdc_$mode.slacks w]
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
puts $stream [list clocks [lsort $clocks]]
foreach port [get_ports *] {
  puts $stream [list port [get_full_name $port] \
    [get_property $port slack_max] [get_property $port slack_min]]
}
close $stream

# ----------------------------------------------------------------------------
# Constraints with numbers
# ----------------------------------------------------------------------------

# at_mean_arrival sets each port delay from the register whose clock arrival
# is nearest the mean. The written delay counts from the clock edge at the
# port instead, so the mean arrival of the clock at SS is added to an input
# delay and taken from an output delay. For the generated core_clk the mean
# holds the path from the PLL port to the core clock mux, which the timer
# would add again as source latency, so each delay is marked as including it.
set raw $log_dir/sdc_$mode.raw.sdc
write_sdc -no_timestamp -digits 4 $raw

set stream [open $raw]
set lines  [split [string trimright [read $stream]] \n]
close $stream

set means    {}
set body     {}
set replaced 0
foreach line $lines {
  if {[regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{[^\}]*\}\] (.*)$} \
         $line -> command kind value before after]} {
    if {![regexp -- {-clock \[get_clocks \{([^\}]+)\}\]} $before -> clock]} {
      error "no clock in: $line"
    }
    if {![dict exists $means $clock]} {
      dict set means $clock [mean_clock_arrival $clock]
    }
    set mean [dict get $means $clock]
    if {$kind eq "input"} {
      set value [expr {$value + $mean}]
    } else {
      set value [expr {$value - $mean}]
    }
    set line [format "%s %.4f %s -source_latency_included %s" $command $value $before $after]
    incr replaced
  }
  lappend body $line
}

if {[string match *reference_pin* [join $body \n]]} {
  error "a reference pin is left in the constraints of $mode"
}
if {$replaced == 0} {
  error "no port delay of $mode names a reference pin"
}

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

set stream [open $out_dir/dcs_top_$mode.sdc w]
puts $stream "# dcs_top constraints, mode $mode, for integration"
puts $stream "#"
puts $stream "# Written by scripts/handoff_sdc.tcl from constraints/$mode.sdc on the"
puts $stream "# routed database. The port delays count from the clock edge at the port"
puts $stream "# of the clock or of its master, and include the source latency. Each is"
puts $stream "# the budget of the constraints plus (inputs) or minus (outputs) the mean"
puts $stream "# arrival of the clock at its registers, measured from that port at SS"
puts $stream "# with the extracted parasitics, in ps:"
dict for {clock mean} $means {
  puts $stream [format "#   %-10s %9.4f" $clock $mean]
}
puts $stream ""
puts $stream "set_units -time ps -capacitance fF"
puts $stream [join $body \n]
close $stream

puts "handoff sdc: $mode, $replaced port delays from the mean arrival"
dict for {clock mean} $means {
  puts [format "handoff sdc: %s mean arrival %.1f ps" $clock $mean]
}
