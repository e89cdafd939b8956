# ============================================================================
# check_floorplan.tcl
# Placed design against the floorplan and scan targets
# ============================================================================

source flow/kit.tcl
source scripts/database.tcl

read_database $::env(CHECK_DB) "check_floorplan:"

set failures 0

proc check {condition message} {
  global failures
  if {$condition} {
    puts "ok    $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

lassign [core_edges] core_left core_bottom core_right core_top
set core_width  [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set aspect [expr {$core_height / $core_width}]
check [expr {abs($aspect - 1.3) <= 0.01}] [format "core aspect %.3f, target 1.3" $aspect]

# Cells, taps and macros over the core
set utilization_target 53.0
set utilization_band   1.5

set area 0.0
foreach inst [$block getInsts] {
  set area [expr {$area + [master_area [$inst getMaster]]}]
}
set utilization [expr {100 * $area / ($core_width * $core_height)}]
check [expr {abs($utilization - $utilization_target) <= $utilization_band}] \
  [format "utilization %.1f%%, target %.1f%% within %.1f" $utilization $utilization_target $utilization_band]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Orientation and column of each SRAM: history MY flush west, decode R0,
# branch channels 0, 2, 4, 6 MY and 1, 3, 5, 7 R0 flush east, channel 0 in
# the north row and both columns row by row at the same height, with a gap
# of 30 M4 tracks between the rows.
set stack_gap 1.44
set macros [block_macros]
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  set left [um [$box xMin]]
  set right [um [$box xMax]]
  set top  [um [$box yMax]]
  if {[string match u_intake.* $name]} {
    check [expr {[$inst getOrient] eq "MY"}] "$name orientation [$inst getOrient], expected MY"
    check [expr {abs($left - $core_left) < 0.01}] "$name flush with the west core edge"
  } elseif {[string match u_decode.* $name]} {
    check [expr {[$inst getOrient] eq "R0"}] "$name orientation [$inst getOrient], expected R0"
  } elseif {[regexp {^u_branch\.g_ram\\?\[(\d+)\\?\]} $name -> channel]} {
    set expected [expr {$channel % 2 ? "R0" : "MY"}]
    check [expr {[$inst getOrient] eq $expected}] "$name orientation [$inst getOrient], expected $expected"
    set row [expr {$channel / 2}]
    set row_top [expr {$core_top - $row * ([um [$box getDY]] + $stack_gap)}]
    check [expr {abs($top - $row_top) < 0.1}] [format "%s in row %d, top at %.2f um" $name $row $top]
    if {$channel % 2} {
      check [expr {abs($right - $core_right) < 0.01}] "$name flush with the east core edge"
    }
  } else {
    check 0 "$name is an SRAM outside intake, decode and branch store"
  }
}
check [expr {[llength $macros] == 12}] "[llength $macros] SRAMs, expected 12"

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Every SRAM carries a hard blockage 2 um wide on each side, and no cell
# lies within it.
set keep_out 2.0
foreach inst $macros {
  set box     [$inst getBBox]
  set covered 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getInstance] ne $inst} continue
    set halo [$blockage getBBox]
    if {[um [expr {[$box xMin] - [$halo xMin]}]] >= $keep_out - 0.001 &&
        [um [expr {[$box yMin] - [$halo yMin]}]] >= $keep_out - 0.001 &&
        [um [expr {[$halo xMax] - [$box xMax]}]] >= $keep_out - 0.001 &&
        [um [expr {[$halo yMax] - [$box yMax]}]] >= $keep_out - 0.001} {
      set covered 1
    }
  }
  check $covered "[$inst getName] has a hard keep-out of $keep_out um"
}

set margin [expr {round($keep_out * $dbu) - 1}]
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell xMax] > [$box xMin] - $margin && [$cell xMin] < [$box xMax] + $margin &&
        [$cell yMax] > [$box yMin] - $margin && [$cell yMin] < [$box yMax] + $margin} {
      lappend intruders "[$inst getName] at [$macro getName]"
    }
  }
}
check [expr {[llength $intruders] == 0}] "no cell inside a keep-out [lrange $intruders 0 4]"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Side of each port: results west, events east, host port south, clocks,
# resets and test ports north
proc expected_side {name} {
  switch -glob -- $name {
    res_*     { return west }
    evt_*     { return east }
    host_*    { return south }
    reg_rst_n { return south }
    default   { return north }
  }
}

set die        [$block getDieArea]
set misplaced  {}
set east_pins  {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pin  [lindex [$bterm getBPins] 0]
  if {$pin eq "" || [$pin getPlacementStatus] in {NONE UNPLACED}} {
    lappend misplaced "$name unplaced"
    continue
  }
  set shape [lindex [$pin getBoxes] 0]
  set layer [[$shape getTechLayer] getName]
  if {[$shape xMin] == [$die xMin]} {
    set side west
  } elseif {[$shape xMax] == [$die xMax]} {
    set side east
  } elseif {[$shape yMin] == [$die yMin]} {
    set side south
  } else {
    set side north
  }
  if {$side ne [expected_side $name]} {
    lappend misplaced "$name on the $side side"
  }
  if {$layer ni {M4 M5 M6 M7}} {
    lappend misplaced "$name on $layer"
  }
  if {$side eq "east"} {
    if {$layer ne "M6"} {
      lappend misplaced "$name on $layer, expected M6"
    }
    dict set east_pins $name [$shape yMin]
  }
}
check [expr {[llength $misplaced] == 0}] "every port on its side and layer [lrange $misplaced 0 4]"

# East order from the north end: channel by channel, valid then data 0..63
set previous  inf
set out_of_order {}
for {set channel 0} {$channel < 8} {incr channel} {
  set names [list "evt_valid\[$channel\]"]
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend names "evt_data\[[expr {64 * $channel + $bit}]\]"
  }
  foreach name $names {
    if {![dict exists $east_pins $name] || [dict get $east_pins $name] >= $previous} {
      lappend out_of_order $name
      continue
    }
    set previous [dict get $east_pins $name]
  }
}
check [expr {[llength $out_of_order] == 0}] "east pins in channel order [lrange $out_of_order 0 4]"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set tech          [[ord::get_db] getTech]
set lowest        [$tech findRoutingLayer [$block getMinRoutingLayer]]
set highest       [$tech findRoutingLayer [$block getMaxRoutingLayer]]
set design_layers unset
if {$lowest ne "NULL" && $highest ne "NULL"} {
  set design_layers [$lowest getName]-[$highest getName]
}
check [expr {$signal_layers eq "M2-M7"}] "flow signal layers $signal_layers, expected M2-M7"
check [expr {$design_layers eq "M2-M7"}] "design routing layers $design_layers, expected M2-M7"

set high_wires {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} continue
    if {[[$shape getTechLayer] getName] in {M8 M9}} {
      lappend high_wires [$net getName]
      break
    }
  }
}
check [expr {[llength $high_wires] == 0}] "no signal wire on M8 or M9 [lrange $high_wires 0 4]"

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# Every flop is an SDFH with its scan enable reached from scan_enable through
# buffers only, except the four select synchronizer flops on the PLL pins.
set pll_nets    [list [[$block findBTerm pll_a_clk] getNet] [[$block findBTerm pll_b_clk] getNet]]
set scan_enable [[$block findBTerm scan_enable] getNet]

# The answer of each net on a walk is kept, so each net of the scan enable
# tree is walked once and not once for every flop below it, which took two
# minutes.
set enable_reach [dict create]

proc driven_from {net source} {
  global enable_reach
  set walked {}
  set reached 1
  while {$net ne $source} {
    if {[dict exists $enable_reach $net]} {
      set reached [dict get $enable_reach $net]
      break
    }
    lappend walked $net
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      set reached 0
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  foreach net $walked {
    dict set enable_reach $net $reached
  }
  return $reached
}

set scan_flops  0
set plain_flops {}
set open_enable {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} {
    incr scan_flops
    if {![driven_from [[$inst findITerm SE] getNet] $scan_enable]} {
      lappend open_enable [$inst getName]
    }
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
    if {[[$inst findITerm CLK] getNet] in $pll_nets} {
      lappend plain_flops [$inst getName]
    } else {
      lappend plain_flops "[$inst getName] (not on a PLL pin)"
    }
  }
}
puts "scan flops: $scan_flops"
check [expr {$scan_flops > 0}] "$scan_flops scan flops"
check [expr {[llength $plain_flops] == 12 && ![string match *PLL* $plain_flops]}] \
  "twelve plain flops, all on the PLL pins: $plain_flops"
check [expr {[llength $open_enable] == 0}] "every scan enable from scan_enable [lrange $open_enable 0 4]"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
