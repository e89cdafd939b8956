# ============================================================================
# select_eco.tcl
# Duty-balanced core clock select and its hold repair
# ============================================================================

source flow/kit.tcl
source flow/backend.tcl

set pass $::env(SELECT_PASS)
set out  build/select_eco
file mkdir $out/reports

# ============================================================================
# Route
# ============================================================================

# The router keeps every wire that the edit left and routes the nets that
# lost theirs. DRT-1231 (a pin without an access point) ends the session, so
# make runs this pass again with the pin in SELECT_ACCESS_PINS, and the
# pin's net loses its wires too.
set routes {route {select_edit select_route} hold_route {hold_edit hold_route}}
if {[dict exists $routes $pass]} {
  lassign [dict get $routes $pass] route_input route_output
  read_db $out/$route_input.odb
  set block [ord::get_db_block]
  set_routing_layers -signal $signal_layers -clock $clock_layers

  set added {}
  if {[info exists ::env(SELECT_ACCESS_PINS)] && [file exists $::env(SELECT_ACCESS_PINS)]} {
    set stream [open $::env(SELECT_ACCESS_PINS)]
    foreach pin_name [split [string trim [read $stream]] \n] {
      set split_at [string last / $pin_name]
      set inst_name [string range $pin_name 0 [expr {$split_at - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
      }
      if {$inst eq "NULL"} {
        error "select_eco $pass: no instance for pin $pin_name"
      }
      set net [[$inst findITerm [string range $pin_name [expr {$split_at + 1}] end]] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend added [$net getName]
    }
    close $stream
  }
  puts "select_eco $pass: nets routed again after DRT-1231: [llength $added] [join $added { }]"

  set unrouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getITermCount] + [$net getBTermCount] > 1 &&
        [$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  puts "select_eco $pass: [llength $unrouted] nets without wires: [join $unrouted { }]"
  if {[llength $unrouted] == 0} {
    file copy -force $out/$route_input.odb $out/$route_output.odb
    exit
  }
  # Release 1.2's routed database holds 772 markers of the router's own
  # checker across the die (drt::check_drc), which the sign-off deck passes.
  # Every later iteration sweeps the whole die for them in about 12 minutes
  # and rips up nets that the ECO did not touch, so the route stops after
  # the first repair iteration.
  detailed_route -droute_end_iter 2 -output_drc $out/reports/${pass}_drc.rpt -verbose 1

  set markers 0
  if {[file exists $out/reports/${pass}_drc.rpt]} {
    set report [open $out/reports/${pass}_drc.rpt]
    foreach line [split [read $report] \n] {
      if {[string match "violation type*" $line]} {
        incr markers
      }
    }
    close $report
  }
  puts "select_eco $pass: $markers router violations"
  write_db $out/$route_output.odb
  exit
}

# ============================================================================
# Final database
# ============================================================================

if {$pass eq "final"} {
  read_db $out/hold_route.odb
  set block [ord::get_db_block]
  check_placement -verbose

  # Rows are filled when the cells cover exactly their area
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set empty [expr {($row_area - $cell_area) / ($dbu * $dbu)}]
  if {abs($empty) > 0.01} {
    error "select_eco final: rows are not filled, $empty um2 left"
  }

  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getITermCount] + [$net getBTermCount] > 1 &&
        [$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  if {$unrouted > 0} {
    error "select_eco final: $unrouted nets without wires"
  }

  write_db      $out/final.odb
  write_def     $out/final.def
  write_verilog $out/final.v
  exit
}

# ============================================================================
# Edit
# ============================================================================

if {$pass ni {edit hold}} {
  error "select_eco: unknown pass '$pass'"
}

# The hold pass times scan_shift at FF on the routed select, whose new scan
# clock path moves the core tree in that mode against the port budgets. The
# database is extracted in a session of its own, as in the release 1.2 ECO,
# and the SPEF is read ahead of the constraints, since the port budgets
# take as reference the register nearest the mean clock arrival when the
# constraints are read. With the SDC read first, the budgets lay 12 ps off
# sign-off's, and the worst hold read +9.1 ps where sign-off found -2.9 ps.
if {$pass eq "edit"} {
  read_db build/flow/final.odb
  read_slow_liberty
} else {
  read_db $out/select_route.odb
  read_corner_liberty {fast}
  set ::env(EXTRACT_DB)   $out/select_route.odb
  set ::env(EXTRACT_SPEF) $out/hold_fast.spef
  exec openroad -no_init -no_splash -exit flow/extract.tcl > $out/logs/hold_extract.log 2>@1
  read_spef -corner fast $out/hold_fast.spef
  read_mode_sdc scan_shift
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_flow_routing
set_route_adjustments

# Cell masters of the select
set gate_master  ICGx4DC_ASAP7_75t_SL
set cut_master   AND2x2_ASAP7_75t_SL
set or_master    NOR2x1p5_ASAP7_75t_L
set scan_master  NAND2x2_ASAP7_75t_SL
set root_master  NAND2x1p5_ASAP7_75t_SL

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "select_eco: no master $name"
  }
  return $found
}

proc instance {name} {
  set found [[ord::get_db_block] findInst $name]
  if {$found eq "NULL"} {
    error "select_eco: no instance $name"
  }
  return $found
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "select_eco: [$inst getName]/$pin has no net"
  }
  return $net
}

# Each net's pins with their cells' footprints and places, so that the nets
# whose wires an edit invalidates can be found afterwards
proc footprint {inst} {
  regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} name
  return $name
}

proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [footprint $inst] \
                         [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc cell_signatures {} {
  set signatures {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set signatures [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $signatures
}

proc is_fill {inst} {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

proc add_cell {name master_name location} {
  set inst [odb::dbInst_create [ord::get_db_block] [master $master_name] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

# Nets of the block whose wire has a segment on one of the layers in
# wire_layers, or a via whose upper layer is in via_layers, that touches one
# of the boxes {xmin ymin xmax ymax} (database units)
proc nets_crossing {boxes wire_layers via_layers} {
  set found {}
  set decoder [odb::dbWireDecoder]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    $decoder begin [$net getWire]
    set layer ""
    set previous {}
    set hit 0
    while {!$hit} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
        set layer [[$decoder getLayer] getName]
        if {$layer in $via_layers && [llength $previous] == 2} {
          set hit [touches $boxes {*}$previous {*}$previous]
        }
        continue
      }
      if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint] 0 1]
        set layer [[$decoder getLayer] getName]
        if {[llength $previous] == 2 && $layer in $wire_layers} {
          set hit [touches $boxes {*}$previous {*}$point]
        } elseif {$layer in $wire_layers} {
          set hit [touches $boxes {*}$point {*}$point]
        }
        set previous $point
        continue
      }
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION ||
          $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
        set previous {}
      }
    }
    if {$hit} {
      lappend found [$net getName]
    }
  }
  return $found
}

# Whether the segment from (x1, y1) to (x2, y2) touches one of the boxes
proc touches {boxes x1 y1 x2 y2} {
  set xlo [expr {min($x1, $x2)}]
  set xhi [expr {max($x1, $x2)}]
  set ylo [expr {min($y1, $y2)}]
  set yhi [expr {max($y1, $y2)}]
  foreach box $boxes {
    lassign $box bxlo bylo bxhi byhi
    if {$xhi >= $bxlo && $xlo <= $bxhi && $yhi >= $bylo && $ylo <= $byhi} {
      return 1
    }
  }
  return 0
}

set nets_before  [net_signatures]
set cells_before [cell_signatures]

# ----------------------------------------------------------------------------
# Hold at FF in scan_shift
# ----------------------------------------------------------------------------

# Endpoints under the margin get delay buffers, and the placement and
# routing steps below then serve them as they serve the select.
if {$pass eq "hold"} {
  set hold_margin 5.0
  set_flow_dont_use

  set hold_slack [expr {[sta::worst_slack_cmd min] * 1e12}]
  puts [format "select_eco hold: worst hold %.1f ps in scan_shift at FF, margin %.1f ps" $hold_slack $hold_margin]
  if {$hold_slack >= $hold_margin} {
    file copy -force $out/select_route.odb $out/hold_edit.odb
    exit
  }
}

global_route -start_incremental

if {$pass eq "hold"} {
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 1
}

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------

if {$pass eq "edit"} {
  set old_root  [instance u_clock_control.u_core_mux.u_out]
  set inverter  [instance u_clock_control.u_core_mux.u_select_inv]
  set root_site [$old_root getLocation]

  set gated_a     [pin_net $old_root A1]
  set gated_b     [pin_net $old_root B1]
  set scan_clock  [pin_net $old_root C1]
  set scan_mode   [pin_net $old_root C2]
  set root_net    [pin_net $old_root Y]
  set scan_mode_n [pin_net $inverter Y]
  puts "select_eco edit: root net [$root_net getName], gated [$gated_a getName] [$gated_b getName],\
        scan [$scan_clock getName] [$scan_mode getName]"

  # PLL clock gates: resized, with scan_mode cutting the enable after the
  # synchronizer, so that the leg stops on its next low phase once scan_mode
  # rises
  foreach side {a b} {
    set gate [instance u_clock_control.u_gate_$side.u_icg]
    $gate swapMaster [master $gate_master]
    set enable_pin [$gate findITerm ENA]
    set enable     [$enable_pin getNet]
    set cut_net    [odb::dbNet_create $block u_clock_control.u_gate_$side.enable_cut]
    set cut        [add_cell u_clock_control.u_gate_$side.u_cut $cut_master [$gate getLocation]]
    $enable_pin disconnect
    [$cut findITerm A] connect $enable
    [$cut findITerm B] connect $scan_mode_n
    [$cut findITerm Y] connect $cut_net
    $enable_pin connect $cut_net
  }

  # NOR of the gated clocks, NAND with the gated scan clock at the root
  odb::dbInst_destroy $old_root
  set pll_n  [odb::dbNet_create $block u_clock_control.u_core_mux.pll_n]
  set scan_n [odb::dbNet_create $block u_clock_control.u_core_mux.scan_n]

  set or_gate [add_cell u_clock_control.u_core_mux.u_or $or_master $root_site]
  [$or_gate findITerm A] connect $gated_a
  [$or_gate findITerm B] connect $gated_b
  [$or_gate findITerm Y] connect $pll_n

  set scan_gate [add_cell u_clock_control.u_core_mux.u_scan_gate $scan_master $root_site]
  [$scan_gate findITerm A] connect $scan_clock
  [$scan_gate findITerm B] connect $scan_mode
  [$scan_gate findITerm Y] connect $scan_n

  set root [add_cell u_clock_control.u_core_mux.u_out $root_master $root_site]
  [$root findITerm A] connect $scan_n
  [$root findITerm B] connect $pll_n
  [$root findITerm Y] connect $root_net
  global_connect
}

# ----------------------------------------------------------------------------
# Placement of the new and resized cells
# ----------------------------------------------------------------------------

# Fill is taken out only near an edited cell, and every other cell is locked
# while the edited ones are legalized. The reach doubles while legalizing
# fails.
set edited {}
dict for {name signature} [cell_signatures] {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $signature} {
    lappend edited [$block findInst $name]
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc clear_fill {edited reach rows} {
  global row_height
  set cleared {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_fill $inst]} {
      continue
    }
    set box [$inst getBBox]
    foreach cell $edited {
      set area [$cell getBBox]
      if {[$box xMax] >= [$area xMin] - $reach && [$box xMin] <= [$area xMax] + $reach &&
          [$box yMax] >= [$area yMin] - $rows * $row_height &&
          [$box yMin] <= [$area yMax] + $rows * $row_height} {
        lappend cleared [$inst getName]
        odb::dbInst_destroy $inst
        break
      }
    }
  }
  return $cleared
}

set legal 0
set cleared {}
foreach {reach_um rows} {3 1  6 2  12 4} {
  lappend cleared {*}[clear_fill $edited [expr {$reach_um * $dbu}] $rows]
  puts "select_eco $pass: [llength $edited] cells new or resized, [llength $cleared] fill cells out within $reach_um um and $rows rows"
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $edited $inst] < 0} {
      $inst setPlacementStatus LOCKED
    }
  }
  set failed [catch {detailed_placement} message]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  if {!$failed} {
    set legal 1
    break
  }
  puts "select_eco $pass: legalizing failed within $reach_um um ($message)"
}
if {!$legal} {
  error "select_eco $pass: the new cells could not be legalized"
}
foreach inst $edited {
  lassign [$inst getLocation] x y
  puts [format "select_eco $pass: %-40s %-24s at (%.3f, %.3f) um" [$inst getName] \
        [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
place_fill

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------

set to_route {}
dict for {name pins} [net_signatures] {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    lappend to_route $name
  }
}
# Wires of untouched nets that cross an edited cell on M1 or M2, or a via
# that lands there, short or crowd the cell's pins and obstructions: the
# resized clock gate has both on M2. Those nets are routed again as well.
set spacing [expr {round(0.036 * $dbu)}]
set boxes {}
foreach inst $edited {
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
                      [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
}
set crossing [nets_crossing $boxes {M1 M2} {M2 M3}]
foreach name $crossing {
  if {[lsearch -exact $to_route $name] < 0} {
    lappend to_route $name
  }
}
puts "select_eco $pass: [llength $crossing] nets with wires across the edited cells: [join $crossing { }]"

foreach name $to_route {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "select_eco $pass: [llength $to_route] nets to route again: [join $to_route { }]"
global_route -end_incremental

write_db $out/[dict get {edit select_edit hold hold_edit} $pass].odb
