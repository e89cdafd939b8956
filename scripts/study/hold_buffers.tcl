# ============================================================================
# hold_buffers.tcl
# Hold buffers of a database, their chains and slack
# ============================================================================

source flow/kit.tcl
source flow/backend.tcl
source scripts/database.tcl

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set database   [from_environment HOLD_DB         build/flow/final.odb]
set task       [from_environment HOLD_TASK       timing]
set corner     [from_environment HOLD_CORNER     fast]
set mode       [from_environment HOLD_MODE       func_hi]
set out_dir    [from_environment HOLD_OUT        build/study/hold]
set label      [from_environment HOLD_LABEL      [file rootname [file tail $database]]]
set parasitics [from_environment HOLD_PARASITICS extracted]
set spef       [from_environment HOLD_SPEF       $out_dir/spef/$label.spef]

if {$task ni {cells timing}} {
  error "hold_buffers: HOLD_TASK must be cells or timing, not '$task'"
}
if {$corner ni {slow fast}} {
  error "hold_buffers: HOLD_CORNER must be slow or fast, not '$corner'"
}
if {$mode ni {func_hi func_lo scan_shift}} {
  error "hold_buffers: HOLD_MODE must be func_hi, func_lo or scan_shift, not '$mode'"
}
if {$parasitics ni {extracted placement}} {
  error "hold_buffers: HOLD_PARASITICS must be extracted or placement, not '$parasitics'"
}

# ============================================================================
# Names and files
# ============================================================================

# The database escapes the brackets of the flat names. The files take them
# without the escapes, as the timer prints them.
proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc csv_line {fields} {
  set quoted {}
  foreach field $fields {
    if {[string first , $field] >= 0 || [string first \" $field] >= 0} {
      set field "\"[string map {\" \"\"} $field]\""
    }
    lappend quoted $field
  }
  return [join $quoted ,]
}

# Atomic write
proc write_csv {path header rows} {
  file mkdir [file dirname $path]
  set stream [open $path.new w]
  puts $stream [csv_line $header]
  foreach row $rows {
    puts $stream [csv_line $row]
  }
  close $stream
  file rename -force $path.new $path
}

proc picoseconds {value} {
  if {$value eq "" || ![string is double $value] || abs($value) > 1e6} {
    return ""
  }
  return [format %.3f $value]
}

read_database $database "hold_buffers:"

# ============================================================================
# Cells
# ============================================================================

# Every cell but fill and decap
if {$task eq "cells"} {
  set rows {}
  foreach inst [$block getInsts] {
    if {[is_fill_cell [$inst getMaster]]} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend rows [list [plain_name $inst] [[$inst getMaster] getName] [format %.3f [um $x]] [format %.3f [um $y]]]
  }
  write_csv $out_dir/cells/$label.csv {instance master x y} $rows
  puts "hold_buffers: [llength $rows] cells of $database in $out_dir/cells/$label.csv"
  exit
}

# ============================================================================
# Constraints and parasitics
# ============================================================================

read_corner_liberty [list $corner]
read_mode_sdc $mode
set_flow_routing

# The platform's extraction rules hold one process corner, so one SPEF
# serves both corners. A later session on the same database reads it again.
if {$parasitics eq "extracted"} {
  if {[file exists $spef] && [file mtime $spef] >= [file mtime $database]} {
    read_spef -corner $corner $spef
  } else {
    file mkdir [file dirname $spef]
    extract_routed $spef.new [list $corner]
    file rename -force $spef.new $spef
  }
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set worst_hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "hold_buffers: %s, %s at %s, %s parasitics, worst hold %.1f ps" \
  $label $mode $corner $parasitics $worst_hold]

# ============================================================================
# Clock trees
# ============================================================================

# Sinks and the tree that reaches them
proc is_sink {master} {
  set name [$master getName]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $name]}]
}

proc net_of_output {inst pin_name} {
  return [[$inst findITerm $pin_name] getNet]
}

proc trace_tree {tree root_net trees_name} {
  upvar $trees_name trees
  set queue [list $root_net]
  set seen  [dict create [$root_net getName] 1]
  while {[llength $queue] > 0} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [plain_name $inst]
      if {[is_sink [$inst getMaster]]} {
        if {[string tolower [[$iterm getMTerm] getName]] eq "clk" && ![dict exists $trees $name]} {
          dict set trees $name $tree
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" &&
            ![dict exists $seen [[$output getNet] getName]]} {
          dict set seen [[$output getNet] getName] 1
          lappend queue [$output getNet]
        }
      }
    }
  }
}

set trees [dict create]
trace_tree core  [net_of_output [$block findInst u_clock_control.u_core_mux.u_out] Y] trees
trace_tree reg   [net_of_output [$block findInst u_clock_control.u_reg_mux.u_out] Y] trees
trace_tree pll_a [$block findNet pll_a_clk] trees
trace_tree pll_b [$block findNet pll_b_clk] trees

proc tree_of {pin_name} {
  global trees
  if {$pin_name eq ""} {
    return ""
  }
  set split_at [string last / $pin_name]
  if {$split_at < 0} {
    return port
  }
  set inst [string range $pin_name 0 [expr {$split_at - 1}]]
  if {[dict exists $trees $inst]} {
    return [dict get $trees $inst]
  }
  return none
}

# ============================================================================
# Hold buffers and chains
# ============================================================================

# Signal pins of a cell
proc signal_pins {inst} {
  set inputs  {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  return [list $inputs $outputs]
}

# Hold buffers, which the resizer names hold<n>
set buffers [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^hold\d+$} [$inst getName]]} {
    continue
  }
  lassign [signal_pins $inst] inputs outputs
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    puts "hold_buffers: [$inst getName] ([[$inst getMaster] getName]) is no buffer, left out"
    continue
  }
  dict set buffers [$inst getName] [list $inst [lindex $inputs 0] [lindex $outputs 0]]
}

# Next buffer of a chain
proc next_in_chain {name} {
  global buffers
  set net [[lindex [dict get $buffers $name] 2] getNet]
  if {$net eq "NULL" || [$net getBTermCount] > 0} {
    return ""
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return ""
  }
  set load [[lindex $loads 0] getInst]
  if {[dict exists $buffers [$load getName]]} {
    return [$load getName]
  }
  return ""
}

# A chain is a run of hold buffers in which each drives the next alone, so
# that taking the chain out joins its input net to its output net.
set followers [dict create]
dict for {name entry} $buffers {
  set next [next_in_chain $name]
  if {$next ne ""} {
    dict set followers $name $next
  }
}
set led [dict create]
dict for {name next} $followers {
  dict set led $next 1
}

# Chains from their heads
set chains {}
dict for {name entry} $buffers {
  if {[dict exists $led $name]} {
    continue
  }
  set chain [list $name]
  while {[dict exists $followers [lindex $chain end]]} {
    lappend chain [dict get $followers [lindex $chain end]]
  }
  lappend chains $chain
}
set chained 0
foreach chain $chains {
  incr chained [llength $chain]
}
if {$chained != [dict size $buffers]} {
  puts "hold_buffers: warning: [expr {[dict size $buffers] - $chained}] hold buffers in loops, left out"
}
puts "hold_buffers: [dict size $buffers] hold buffers in [llength $chains] chains"

# ============================================================================
# Slack through each chain
# ============================================================================

# Timer pins and values
proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc pin_value {pin property} {
  set value [get_property $pin $property]
  if {$value eq "" || ![string is double $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# The chain's delay is the difference of the early arrivals at its input
# and output pins, so it carries the same early derate as the slack.
set rows {}
set index 0
foreach chain $chains {
  # Slack less delay, by edge
  set head_input  [sta_pin [lindex [dict get $buffers [lindex $chain 0]] 1]]
  set tail_output [sta_pin [lindex [dict get $buffers [lindex $chain end]] 2]]

  set spare ""
  set slacks {}
  set delays {}
  foreach edge {rise fall} {
    set slack  [pin_value $tail_output slack_min_$edge]
    set after  [pin_value $tail_output arrival_min_$edge]
    set before [pin_value $head_input arrival_min_$edge]
    set delay  ""
    if {$after ne "" && $before ne ""} {
      set delay [expr {$after - $before}]
    }
    lappend slacks [picoseconds $slack]
    lappend delays [picoseconds $delay]
    if {$slack ne "" && $delay ne ""} {
      set left [expr {$slack - $delay}]
      if {$spare eq "" || $left < $spare} {
        set spare $left
      }
    }
  }

  # Worst path through the chain
  set path_slack  ""
  set path_delay  ""
  set startpoint  ""
  set endpoint    ""
  set start_clock ""
  set end_clock   ""
  set worst       ""
  foreach path [find_timing_paths -through $tail_output -path_delay min \
                  -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst ne ""} {
    set path_slack [get_property $worst slack]
    set startpoint [get_full_name [get_property $worst startpoint]]
    set endpoint   [get_full_name [get_property $worst endpoint]]
    foreach {variable property} {start_clock startpoint_clock end_clock endpoint_clock} {
      set clock [get_property $worst $property]
      if {$clock ne "" && $clock ne "NULL"} {
        set $variable [get_property $clock full_name]
      }
    }
    set head_name [get_full_name $head_input]
    set tail_name [get_full_name $tail_output]
    set arrivals {}
    foreach point [get_property $worst points] {
      set name [get_full_name [get_property $point pin]]
      if {$name eq $head_name || $name eq $tail_name} {
        dict set arrivals $name [get_property $point arrival]
      }
    }
    if {[dict size $arrivals] == 2} {
      set path_delay [expr {[dict get $arrivals $tail_name] - [dict get $arrivals $head_name]}]
    }
  }

  # One row a buffer
  set position 0
  foreach name $chain {
    set inst [lindex [dict get $buffers $name] 0]
    lappend rows [list $label $mode $corner $name [[$inst getMaster] getName] $index $position \
      [llength $chain] {*}$slacks {*}$delays [picoseconds $spare] [picoseconds $path_slack] \
      [picoseconds $path_delay] $startpoint $endpoint $start_clock $end_clock \
      [tree_of $startpoint] [tree_of $endpoint]]
    incr position
  }
  incr index
}

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

set tag ${label}_${mode}_$corner
write_csv $out_dir/timing/$tag.csv \
  {database mode corner buffer master chain position length slack_rise slack_fall
   delay_rise delay_fall spare path_slack path_delay startpoint endpoint start_clock
   end_clock start_tree end_tree} $rows

set tree_rows {}
dict for {name tree} $trees {
  lappend tree_rows [list $name $tree]
}
write_csv $out_dir/timing/${tag}_trees.csv {instance tree} $tree_rows

puts [format "hold_buffers: %s, %d chains, worst hold %.1f ps, %s" \
  $tag [llength $chains] $worst_hold $out_dir/timing/$tag.csv]
