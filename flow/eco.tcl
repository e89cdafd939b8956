# ============================================================================
# eco.tcl
# Timing and slew repair on the routed database
# ============================================================================

source flow/kit.tcl
source flow/backend.tcl

read_db build/flow/detail_route.odb

# A quick pass takes the routed database as it is
if {![repair_enabled]} {
  puts "eco: repair is off, routed database taken as it is"
  file copy -force build/flow/detail_route.odb build/flow/eco.odb
  exit
}

# The slow corner alone (see cts.tcl): setup, slew and SS hold
read_corner_liberty slow
set ::clock_tree_built 1
read_sdc constraints/func_hi.sdc
set_propagated_clock [all_clocks]
set_flow_routing
set_flow_dont_use

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

file mkdir build/flow/spef
extract_routed build/flow/spef/eco_before.spef slow

report_corner_slack "eco, before"

# ----------------------------------------------------------------------------
# Violations
# ----------------------------------------------------------------------------

set setup_slack [sta::worst_slack_cmd max]
set hold_slack  [sta::worst_slack_cmd min]
set slew_misses [sta::max_slew_violation_count]
set cap_misses  [sta::max_capacitance_violation_count]
puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" \
  [expr {$setup_slack * 1e12}] [expr {$hold_slack * 1e12}] $slew_misses $cap_misses]

if {$setup_slack >= 0 && $hold_slack >= 0 && $slew_misses == 0 && $cap_misses == 0} {
  puts "eco: nothing to repair"
  file copy -force build/flow/detail_route.odb build/flow/eco.odb
  exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Each net's pins and their cells' places, to find the nets that an edit
# touched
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

remove_fillers
set before [net_signatures]

# Cells that are already placed stay where they are; only new and resized
# cells are legalized.
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed $inst
  }
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -max_passes 5 -skip_last_gasp
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
foreach inst $placed {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Wires of every touched net are removed and routed again
set after   [net_signatures]
set touched 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
puts "eco: $touched nets to route again"
global_route -end_incremental

detailed_route \
  -droute_end_iter 64 \
  -output_drc build/flow/reports/eco_drc.rpt \
  -verbose 1

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Each flavour's rows carry their own implant, so every flavour's fill is
# offered
set fill_cells {}
foreach lib [[ord::get_db] getLibs] {
  if {[regexp {^asap7sc7p5t_28_(L|R|SL)_} [$lib getName] -> flavour]} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db build/flow/eco.odb

extract_routed build/flow/spef/eco_after.spef slow
report_corner_slack "eco, after"
