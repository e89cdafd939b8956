# ============================================================================
# handoff_layout.tcl
# Abstract LEF and netlists of the routed block
# ============================================================================

set out_dir $::env(HANDOFF_DIR)
set lef     $out_dir/dcs_top.lef
set netlist $out_dir/dcs_top.v
set sim     $out_dir/dcs_top_sim.v

read_db $out_dir/dcs_top.odb
set block [ord::get_db_block]

set failures 0
proc judge {passed text} {
  global failures
  if {$passed} {
    puts "CHECK PASS $text"
  } else {
    puts "CHECK FAIL $text"
    incr failures
  }
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

set masters {}
set srams   0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict incr masters [$master getName]
  if {[$master isBlock]} {
    incr srams
  }
}

# Every signal net with two pins or more must carry routing
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
judge [expr {[$block getName] eq "dcs_top"}] "database: block [$block getName]"
judge [expr {$srams == 12}] "database: $srams of 12 SRAM macros"
judge [expr {[llength $unrouted] == 0}] \
  "database: every signal net routed ([llength $unrouted] without wires [lrange $unrouted 0 4])"

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

write_abstract_lef $lef

# The abstract goes back into this database as a macro of its own, and each
# of its pins must match the block's pin in direction, layer and shape.
read_lef $lef
set macro [[ord::get_db] findMaster dcs_top]
judge [expr {$macro ne "NULL" && [$macro getType] eq "BLOCK"}] "lef: macro dcs_top of class BLOCK"

set die [$block getDieArea]
judge [expr {[$macro getWidth] == [$die dx] && [$macro getHeight] == [$die dy]}] \
  "lef: size [$macro getWidth] by [$macro getHeight] as the die"

proc shapes {boxes} {
  set found {}
  foreach box $boxes {
    lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $found]
}

set signal_pins 0
set mismatched  {}
foreach bterm [$block getBTerms] {
  set name  [$bterm getName]
  set mterm [$macro findMTerm $name]
  if {$mterm eq "NULL" || [$mterm getIoType] ne [$bterm getIoType]} {
    lappend mismatched $name
    continue
  }
  set lef_shapes {}
  foreach mpin [$mterm getMPins] {
    lappend lef_shapes {*}[shapes [$mpin getGeometry]]
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {[llength $lef_shapes] == 0} {
      lappend mismatched $name
    }
    continue
  }
  incr signal_pins
  set block_shapes {}
  foreach bpin [$bterm getBPins] {
    lappend block_shapes {*}[shapes [$bpin getBoxes]]
  }
  if {[lsort $lef_shapes] ne [lsort $block_shapes]} {
    lappend mismatched $name
  }
}
judge [expr {[llength [$macro getMTerms]] == [llength [$block getBTerms]] && [llength $mismatched] == 0}] \
  "lef: [llength [$macro getMTerms]] pins ($signal_pins signal) match the block [lrange $mismatched 0 4]"

set blocked {}
foreach obstruction [$macro getObstructions] {
  dict set blocked [[$obstruction getTechLayer] getName] 1
}
set open_layers {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {![dict exists $blocked $layer]} {
    lappend open_layers $layer
  }
}
judge [expr {[llength $open_layers] == 0}] "lef: obstructions on M1 to M9 $open_layers"

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# The simulation netlist leaves out the cells without logic. Tie cells drive
# constants and stay.
set physical {FILLER* DECAP* TAPCELL*}
write_verilog $netlist
write_verilog -remove_cells $physical $sim

proc netlist_cells {file masters} {
  set stream [open $file]
  set cells  {}
  set bits   0
  set module ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^module (\S+)\s*\(} $line -> name]} {
      set module $name
    } elseif {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?\S+;} $line -> kind high low]} {
      incr bits [expr {$high eq "" ? 1 : abs($high - $low) + 1}]
    } elseif {[regexp {^\s+(\w+) } $line -> word] && [dict exists $masters $word]} {
      dict incr cells $word
    }
  }
  close $stream
  return [list $module $bits $cells]
}

set signal_bterms 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_bterms
  }
}

foreach file [list $netlist $sim] {
  lassign [netlist_cells $file $masters] module bits cells
  set label [file tail $file]
  set ties  [tcl::mathop::+ 0 {*}[dict values [dict filter $cells key TIE*]]]
  judge [expr {$module eq "dcs_top" && $bits == $signal_bterms}] \
    "netlist $label: module $module with $bits of $signal_bterms port bits"
  set wrong {}
  dict for {master count} $masters {
    set found [expr {[dict exists $cells $master] ? [dict get $cells $master] : 0}]
    set kept  1
    foreach pattern $physical {
      if {$file eq $sim && [string match $pattern $master]} {
        set kept 0
      }
    }
    if {$found != ($kept ? $count : 0)} {
      lappend wrong "$master $found of $count"
    }
  }
  judge [expr {[llength $wrong] == 0}] \
    "netlist $label: [tcl::mathop::+ 0 {*}[dict values $cells]] cells, $ties tie cells, as in the database [lrange $wrong 0 4]"
}

if {$failures} {
  puts "handoff layout: $failures checks failed"
  exit 1
}
puts "handoff layout: all checks passed"
