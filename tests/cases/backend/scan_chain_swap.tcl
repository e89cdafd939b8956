# ============================================================================
# scan_chain_swap.tcl
# Bad case: two scan inputs swapped on chain 3
# ============================================================================
# Expect: CHECK FAIL chain 3

# Swaps the SI nets of the 100th and 101st flops of chain 3 in a copy of the
# netlist. The first flop then shifts its own output and the second skips it,
# so the chain is one flop shorter with the other inversion.
set chain    3
set position 99

set stream [open $::env(CASE_CHAINS)]
set flops  {}
set inside 0
while {[gets $stream line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> number]} {
    set inside [expr {$number == $chain}]
  } elseif {$inside && [string trim $line] ne ""} {
    lappend flops [string map {\\ ""} [string trim $line]]
  }
}
close $stream

set stream  [open $::env(CASE_NETLIST_IN)]
set netlist [read $stream]
close $stream

# Character range of the SI net inside one instance statement
proc scan_input_of {netlist name} {
  set start [string first "\\$name " $netlist]
  if {$start < 0} {
    set start [string first " $name " $netlist]
  }
  if {$start < 0} {
    error "no instance $name in the netlist"
  }
  set end [string first ";" $netlist $start]
  if {![regexp -indices -start $start {\.SI\(([^)]*)\)} $netlist -> net] || [lindex $net 0] > $end} {
    error "$name has no SI connection"
  }
  return $net
}

set first  [scan_input_of $netlist [lindex $flops $position]]
set second [scan_input_of $netlist [lindex $flops [expr {$position + 1}]]]
set first_net  [string range $netlist {*}$first]
set second_net [string range $netlist {*}$second]

# Replace the later range first, so the earlier indices stay valid
if {[lindex $first 0] > [lindex $second 0]} {
  set netlist [string replace $netlist {*}$first $second_net]
  set netlist [string replace $netlist {*}$second $first_net]
} else {
  set netlist [string replace $netlist {*}$second $first_net]
  set netlist [string replace $netlist {*}$first $second_net]
}

set stream [open $::env(CASE_NETLIST) w]
puts -nonewline $stream $netlist
close $stream
puts "scan_chain_swap: SI of [lindex $flops $position] and [lindex $flops [expr {$position + 1}]] swapped"
