# ============================================================================
# clock_insertion.tcl
# Core clock insertion, skew and mode difference
# ============================================================================

# openroad -exit scripts/clock_insertion.tcl, with INSERTION_DB naming a
# database after the clock tree (default build/flow/final.odb). A routed
# database is extracted, INSERTION_SPEF gives a SPEF in place of that, and a
# database without routing gets the placement estimate. Reports go to
# INSERTION_REPORTS (default build/flow/reports).

source flow/kit.tcl

source scripts/database.tcl

set script     [info script]
set database   [from_environment INSERTION_DB build/flow/final.odb]
set report_dir [from_environment INSERTION_REPORTS build/flow/reports]

set insertion_limit  350.0
set skew_limit       80.0
set difference_limit 20.0

set modes   {func_hi func_lo}
set sources {func_hi pll_a_clk func_lo pll_b_clk}

# ============================================================================
# One mode
# ============================================================================

# Each mode is measured in a session of its own, since the two SDC files
# cannot be unloaded from one timer.
if {[info exists ::env(INSERTION_MODE)]} {
  set mode   $::env(INSERTION_MODE)
  set source [dict get $sources $mode]

  read_db $database
  read_slow_liberty
  set_flow_routing

  # Propagated clocks, as after the tree
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]

  # --------------------------------------------------------------------------
  # Parasitics
  # --------------------------------------------------------------------------

  set block  [ord::get_db_block]
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }

  if {[info exists ::env(INSERTION_SPEF)]} {
    read_spef $::env(INSERTION_SPEF)
    set parasitics "SPEF $::env(INSERTION_SPEF)"
  } elseif {$routed} {
    # The timer ignores parasitics that extraction leaves in the session,
    # which once made this report 160 ps early. They pass through a SPEF.
    file mkdir $report_dir
    set spef $report_dir/insertion_$mode.spef
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    set parasitics "extracted from the routed wires"
  } else {
    # Clock wires estimated on M5, as the tree was built
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimate, clock wires on M5"
  }

  # --------------------------------------------------------------------------
  # Sinks
  # --------------------------------------------------------------------------

  # Register clock pins of core_clk: flops and SRAMs. Clock gates are no
  # sinks, and the lockup latch is on reg_clk in this mode.
  set arrivals {}
  set flops    0
  set srams    0
  set missing  {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set name      [get_full_name $pin]
    set reference [get_property [$pin instance] ref_name]
    if {[string match fakeram* $reference]} {
      incr srams
    } else {
      incr flops
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} {
      lappend missing $name
      continue
    }
    lappend arrivals [list $name $reference $arrival]
  }
  set arrivals [lsort -real -index 2 $arrivals]

  set total 0.0
  foreach sink $arrivals {
    set total [expr {$total + [lindex $sink 2]}]
  }
  set count    [llength $arrivals]
  set earliest [lindex $arrivals 0 2]
  set latest   [lindex $arrivals end 2]
  set mean     [expr {$count ? $total / $count : 0.0}]
  set skew     [expr {$latest - $earliest}]
  set root     [get_property [get_pins u_clock_control.u_core_mux.u_out/Y] arrival_max_rise]

  # --------------------------------------------------------------------------
  # Reports
  # --------------------------------------------------------------------------

  file mkdir $report_dir
  set header [list \
    "Core clock insertion, mode $mode, corner SS, late arrivals with the mode's derates" \
    "Database   $database" \
    "Parasitics $parasitics" \
    "Source     port $source, clock core_clk" \
    "" \
    [format "%-32s %10d" "Flop clock pins" $flops] \
    [format "%-32s %10d" "SRAM clock pins" $srams] \
    [format "%-32s %10d" "Pins without an arrival" [llength $missing]] \
    [format "%-32s %10.1f ps" "Pin to mux output" $root] \
    [format "%-32s %10.1f ps" "Earliest sink" $earliest] \
    [format "%-32s %10.1f ps" "Latest sink" $latest] \
    [format "%-32s %10.1f ps" "Mean" $mean] \
    [format "%-32s %10.1f ps" "Skew (latest minus earliest)" $skew] \
    ""]

  set stream [open $report_dir/insertion_$mode.rpt w]
  puts $stream [join $header \n]
  puts $stream [format "%10s  %-24s  %s" "Insertion" "Cell" "Clock pin"]
  foreach sink $arrivals {
    lassign $sink name reference arrival
    puts $stream [format "%10.1f  %-24s  %s" $arrival $reference $name]
  }
  foreach name $missing {
    puts $stream [format "%10s  %-24s  %s" "none" "" $name]
  }
  close $stream

  set stream [open $report_dir/skew_$mode.rpt w]
  puts $stream [join $header \n]
  puts $stream "Earliest sinks"
  foreach sink [lrange $arrivals 0 19] {
    puts $stream [format "  %10.1f  %s" [lindex $sink 2] [lindex $sink 0]]
  }
  puts $stream "Latest sinks"
  foreach sink [lreverse [lrange $arrivals end-19 end]] {
    puts $stream [format "  %10.1f  %s" [lindex $sink 2] [lindex $sink 0]]
  }
  puts $stream "SRAM clock pins"
  foreach sink $arrivals {
    if {[string match fakeram* [lindex $sink 1]]} {
      puts $stream [format "  %10.1f  %s" [lindex $sink 2] [lindex $sink 0]]
    }
  }
  close $stream

  puts [format "MODE %s sinks %d srams %d missing %d max %.2f mean %.2f min %.2f skew %.2f root %.2f" \
    $mode $count $srams [llength $missing] $latest $mean $earliest $skew $root]
  puts "PARASITICS $parasitics"
  puts "ENDS [lindex $arrivals 0 0] [lindex $arrivals end 0]"
  exit 0
}

# ============================================================================
# Both modes
# ============================================================================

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

if {![file exists $database]} {
  puts "CHECK FAIL no database $database"
  exit 1
}

file mkdir $report_dir
set means {}
foreach mode $modes {
  set ::env(INSERTION_MODE) $mode
  set log $report_dir/insertion_$mode.log
  if {[catch {exec openroad -no_init -no_splash -exit $script > $log 2>@1} message]} {
    puts "CHECK FAIL $mode: the measuring session stopped ($message), see $log"
    exit 1
  }
  set stream [open $log]
  set text   [read $stream]
  close $stream
  if {![regexp {MODE \S+ sinks (\d+) srams (\d+) missing (\d+) max (\S+) mean (\S+) min (\S+) skew (\S+) root (\S+)} \
          $text -> count srams missing latest mean earliest skew root]} {
    puts "CHECK FAIL $mode: no result in $log"
    exit 1
  }
  regexp {PARASITICS ([^\n]*)} $text -> parasitics
  set first_sink none
  set last_sink  none
  regexp {ENDS (\S+) (\S+)} $text -> first_sink last_sink
  puts "$mode: $count sinks ($srams SRAMs), parasitics: $parasitics"

  puts "FIGURE insertion_max_ps_$mode $latest"
  puts "FIGURE insertion_mean_ps_$mode $mean"
  puts "FIGURE insertion_min_ps_$mode $earliest"
  puts "FIGURE skew_ps_$mode $skew"
  puts "FIGURE mux_output_ps_$mode $root"

  judge [expr {$missing == 0 && $srams == 12 && $count > 0}] \
    "$mode: every sink timed ($missing without an arrival, $srams of 12 SRAMs)"
  judge [expr {$latest <= $insertion_limit}] \
    [format "%s: insertion max %.1f ps, limit %.0f (latest %s)" $mode $latest $insertion_limit $last_sink]
  judge [expr {$skew <= $skew_limit}] \
    [format "%s: skew %.1f ps, limit %.0f (earliest %s, latest %s)" $mode $skew $skew_limit $first_sink $last_sink]
  dict set means $mode $mean
}

set difference [expr {abs([dict get $means func_hi] - [dict get $means func_lo])}]
puts [format "FIGURE insertion_mean_difference_ps %.2f" $difference]
judge [expr {$difference <= $difference_limit}] \
  [format "mean insertion difference %.1f ps, limit %.0f" $difference $difference_limit]

if {$failures} {
  puts "clock insertion: $failures checks failed"
  exit 1
}
puts "clock insertion: all checks passed"
