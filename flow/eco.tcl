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
# Extracted in a session of its own: extraction here dropped the router's
# patches, and the detailed route after the edits then met 787,834
# violations.
set ::env(EXTRACT_DB)   build/flow/detail_route.odb
set ::env(EXTRACT_SPEF) build/flow/spef/eco_before.spef
exec openroad -no_init -no_splash -exit flow/extract.tcl > build/flow/logs/eco_extract.log 2>@1
read_spef -corner slow build/flow/spef/eco_before.spef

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

# Synthesis feeds the 24 constant event bits from one tie cell through 26
# buffers along the east edge, whose wire gave slews up to 589 ps that
# repair leaves alone on a constant net. Each load gets a tie cell of its own
# beside it.
set dbu [$block getDbUnitsPerMicron]
set tie_index 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match TIE* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    foreach load [lrange $loads 1 end] {
      set tie [odb::dbInst_create $block $master eco_tie_$tie_index]
      set net [odb::dbNet_create $block eco_tie_net_$tie_index]
      [$tie findITerm [[$iterm getMTerm] getName]] connect $net
      $load disconnect
      $load connect $net
      lassign [[$load getInst] getLocation] x y
      $tie setLocation [expr {$x + $dbu}] $y
      $tie setPlacementStatus PLACED
      incr tie_index
    }
  }
}
global_connect
puts "eco: $tie_index tie cells added"

# Case analysis holds the test ports in this mode, and repair leaves their
# constant nets alone, although sign-off holds their slews to the limit in
# every mode. run 5 left 26 such pins at global route, on the reset bypass
# and on the enables of the SRAM clock gate copies. The ports are freed for
# the electrical repair alone.
set test_ports [get_ports {scan_mode scan_enable}]
unset_case_analysis $test_ports
repair_design
set_case_analysis 0 $test_ports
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

# A pin that the edits leave without an access point stops the router
# (DRT-1231), often on a net that no edit touched. The nets of that pin's
# cell lose their wires and the route runs again, at most four times.
proc route_with_retries {log drc} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    if {![catch {detailed_route -droute_end_iter 64 -output_drc $drc -verbose 1} message]} {
      return
    }
    set stream [open $log]
    set text   [read $stream]
    close $stream
    set found [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {[llength $found] == 0} {
      error "detailed_route stopped: $message"
    }
    set pin  [lindex $found end]
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      error "detailed_route stopped at $pin, whose cell is not found"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "route: attempt $attempt stopped at $pin, its cell's wires removed"
  }
  error "detailed_route stopped four times"
}

route_with_retries build/flow/logs/eco.log build/flow/reports/eco_drc.rpt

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
