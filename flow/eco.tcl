# ============================================================================
# eco.tcl
# Repair on the routed database, one mode and corner a pass
# ============================================================================

# Run once for each pass in ECO_PASS order (see backend.mk). An edit pass
# extracts the database, times its mode and corner, and leaves the database
# as it is when nothing misses. Otherwise it repairs, legalizes the new
# cells, fills again and removes the wires of the nets to route again. The
# route pass then routes them all in one detailed route. Nets that an earlier
# pass left without wires have no parasitics in a later one, which makes
# their paths faster, so hold is judged on the safe side there.

source flow/kit.tcl
source flow/backend.tcl

set passes {
  func_hi-slow    {build/flow/detail_route.odb  build/flow/eco_1.odb}
  func_hi-fast    {build/flow/eco_1.odb         build/flow/eco_2.odb}
  func_lo-fast    {build/flow/eco_2.odb         build/flow/eco_3.odb}
  scan_shift-slow {build/flow/eco_3.odb         build/flow/eco_4.odb}
  scan_shift-fast {build/flow/eco_4.odb         build/flow/eco_5.odb}
  route           {build/flow/eco_5.odb         build/flow/eco.odb}
}
set pass $::env(ECO_PASS)
lassign [dict get $passes $pass] input output

read_db $input
set block [ord::get_db_block]

# ============================================================================
# Route
# ============================================================================

if {$pass eq "route"} {
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getITermCount] + [$net getBTermCount] > 1 &&
        [$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  puts "eco route: $unrouted nets without wires"
  if {$unrouted == 0} {
    file copy -force $input $output
    exit
  }

  # Every wire is removed and the whole block routed again on its guides.
  # With the other wires in place, the router's pin access found no access
  # point for scan enable pins on nets that no edit had touched, and it
  # stopped with DRT-1231 (run 5 twice, run 6 once, with the neighbours'
  # nets and the fill around new cells already taken care of).
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  set_routing_layers -signal $signal_layers -clock $clock_layers
  detailed_route -droute_end_iter 64 -output_drc build/flow/reports/eco_drc.rpt -verbose 1
  write_db $output
  exit
}

# ============================================================================
# Edit pass
# ============================================================================

lassign [split $pass -] mode corner

if {![repair_enabled]} {
  puts "eco $pass: repair is off, database taken as it is"
  file copy -force $input $output
  exit
}

read_corner_liberty $corner
read_mode_sdc $mode
set_flow_routing
set_flow_dont_use

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# Extracted in a session of its own: extraction in this session dropped the
# router's patches, and the detailed route after the edits then met 787,834
# violations.
# A pass that changed nothing hands on the same database, whose SPEF the
# next pass reads again.
file mkdir build/flow/spef
set digest [lindex [exec sha256sum $input] 0]
set spef   build/flow/spef/eco_[string range $digest 0 15].spef
if {![file exists $spef]} {
  set ::env(EXTRACT_DB)   $input
  set ::env(EXTRACT_SPEF) $spef.new
  exec openroad -no_init -no_splash -exit flow/extract.tcl > build/flow/logs/eco_extract_$pass.log 2>@1
  file rename -force $spef.new $spef
}
read_spef -corner $corner $spef

report_corner_slack "eco $pass, before"

# ----------------------------------------------------------------------------
# Misses
# ----------------------------------------------------------------------------

# Setup and the electrical limits are repaired at SS in func_hi alone, hold
# in every pass
set repair_setup [expr {$pass eq "func_hi-slow"}]
set setup_slack  [sta::worst_slack_cmd max]
set hold_slack   [sta::worst_slack_cmd min]
set slew_misses  [sta::max_slew_violation_count]
set cap_misses   [sta::max_capacitance_violation_count]
puts [format "eco %s: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" \
  $pass [expr {$setup_slack * 1e12}] [expr {$hold_slack * 1e12}] $slew_misses $cap_misses]

set misses [expr {$hold_slack < 0}]
if {$repair_setup} {
  set misses [expr {$misses || $setup_slack < 0 || $slew_misses > 0 || $cap_misses > 0}]
}
if {!$misses} {
  puts "eco $pass: nothing to repair"
  file copy -force $input $output
  exit
}

# ============================================================================
# Edits
# ============================================================================

# Each net's pins and their cells' masters and places, to find the nets and
# cells that the edits change
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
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

set nets_before  [net_signatures]
set cells_before [cell_signatures]

global_route -start_incremental

if {$repair_setup} {
  split_tie_nets eco
  repair_test_nets 0
  repair_timing -setup -setup_margin 0 -max_passes 5 -skip_last_gasp
}
repair_timing -hold -hold_margin 5 -max_buffer_percent 5

# ----------------------------------------------------------------------------
# Room for the new cells
# ----------------------------------------------------------------------------

# Fill and decap cells are taken out only within 3 um and one row of a new
# or resized cell, and put back after legalizing. The routed database was
# routed around its fill: with every fill cell removed (run 5), the router
# found no access point for a scan enable pin beside removed decaps, on a
# net that no edit had touched (DRT-1231).
set dbu    [$block getDbUnitsPerMicron]
set reach  [expr {3 * $dbu}]
set edited {}
dict for {name signature} [cell_signatures] {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $signature} {
    lappend edited [$block findInst $name]
  }
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set cleared 0
foreach inst [$block getInsts] {
  if {![is_fill $inst]} {
    continue
  }
  set box [$inst getBBox]
  foreach cell $edited {
    set area [$cell getBBox]
    if {[$box xMax] >= [$area xMin] - $reach && [$box xMin] <= [$area xMax] + $reach &&
        [$box yMax] >= [$area yMin] - $row_height && [$box yMin] <= [$area yMax] + $row_height} {
      odb::dbInst_destroy $inst
      incr cleared
      break
    }
  }
}
puts "eco $pass: [llength $edited] cells new or resized, $cleared fill cells taken out around them"

# Cells that are already placed, fill included, stay where they are; only
# new and resized cells are legalized
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $edited $inst] < 0} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
place_fill

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------

# Every net whose pins changed loses its wires, and so does every net of a
# cell within half a micron of a new or changed cell in its row, whose pin
# access the new neighbour changes.
set changed {}
dict for {name signature} [cell_signatures] {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $signature} {
    set inst [$block findInst $name]
    if {![is_fill $inst]} {
      lappend changed $inst
    }
  }
}

set rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}

set reach      [expr {$dbu / 2}]
set neighbours {}
foreach inst $changed {
  set box [$inst getBBox]
  foreach entry [dict get $rows [$box yMin]] {
    lassign $entry xmin xmax other
    if {$xmax >= [$box xMin] - $reach && $xmin <= [$box xMax] + $reach && $other ne $inst} {
      dict set neighbours [$other getName] $other
    }
  }
}

set to_route {}
dict for {name pins} [net_signatures] {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set to_route $name 1
  }
}
set touched [dict size $to_route]
dict for {name inst} $neighbours {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set to_route [$net getName] 1
    }
  }
}
foreach name [dict keys $to_route] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts [format "eco %s: %d cells new or changed, %d neighbours, %d nets changed, %d nets to route again" \
  $pass [llength $changed] [dict size $neighbours] $touched [dict size $to_route]]

global_route -end_incremental
write_db $output
