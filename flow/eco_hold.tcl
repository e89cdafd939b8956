# ============================================================================
# eco_hold.tcl
# Hold repair in scan_shift on the routed database
# ============================================================================

# The routed run 5 met setup in every mode and corner but missed hold in
# scan_shift by up to 46 ps at 67 input registers (res_data into the intake
# flops), and by 4 ps at FF in the functional modes on the same paths. The
# repair is made at SS in scan_shift with a margin that covers FF, because
# the timer holds one mode and one corner at a time.

source flow/kit.tcl
source flow/backend.tcl

read_db build/flow/eco.odb
read_corner_liberty slow
set ::clock_tree_built 1
read_sdc constraints/scan_shift.sdc
set_propagated_clock [all_clocks]
set_flow_routing
set_flow_dont_use

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# In a session of its own, since extraction drops the router's patches
file mkdir build/flow/spef
set ::env(EXTRACT_DB)   build/flow/eco.odb
set ::env(EXTRACT_SPEF) build/flow/spef/eco_hold_before.spef
exec openroad -no_init -no_splash -exit flow/extract.tcl > build/flow/logs/eco_hold_extract.log 2>@1
read_spef -corner slow build/flow/spef/eco_hold_before.spef

report_corner_slack "eco_hold, before"

if {[sta::worst_slack_cmd min] >= 0 || ![repair_enabled]} {
  puts "eco_hold: nothing to repair"
  file copy -force build/flow/eco.odb build/flow/eco_hold.odb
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

set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed $inst
  }
}

global_route -start_incremental
repair_timing -hold -hold_margin 15 -max_buffer_percent 5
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

set after   [net_signatures]
set touched 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
puts "eco_hold: $touched nets to route again"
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

route_with_retries build/flow/logs/eco_hold.log build/flow/reports/eco_hold_drc.rpt

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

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

write_db build/flow/eco_hold.odb

extract_routed build/flow/spef/eco_hold_after.spef slow
report_corner_slack "eco_hold, after"
