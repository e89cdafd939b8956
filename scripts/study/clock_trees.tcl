# ============================================================================
# clock_trees.tcl
# Clock tree arrivals by branch, gate level and sink
# ============================================================================

# openroad -threads 2 -exit scripts/study/clock_trees.tcl, with
#   TREES_DB      database after the clock tree (default build/flow/final.odb)
#   TREES_CORNER  slow or fast (default slow)
#   TREES_MODE    func_hi, func_lo or scan_shift (default func_hi)
#   TREES_OUT     folder of the CSV files and reports (default build/study/trees)
#   TREES_CHAINS  scan chain report, read in scan_shift
#   TREES_SPEF    SPEF to read in place of an extraction
# One corner a session: with two loaded, the generated core clock takes
# latencies of both.

source flow/kit.tcl
source flow/backend.tcl
source scripts/database.tcl

set database [from_environment TREES_DB     build/flow/final.odb]
set corner   [from_environment TREES_CORNER slow]
set mode     [from_environment TREES_MODE   func_hi]
set out_dir  [from_environment TREES_OUT    build/study/trees]
set chains   [from_environment TREES_CHAINS build/flow/reports/scan_chains.txt]
set spef     [from_environment TREES_SPEF   ""]

if {$corner ni {slow fast}} {
  error "clock_trees: TREES_CORNER must be slow or fast, not '$corner'"
}
if {$mode ni {func_hi func_lo scan_shift}} {
  error "clock_trees: TREES_MODE must be func_hi, func_lo or scan_shift, not '$mode'"
}

set tag ${mode}_$corner
file mkdir $out_dir

# ============================================================================
# Design, constraints and parasitics
# ============================================================================

read_database $database "clock_trees:"
read_corner_liberty [list $corner]
read_mode_sdc $mode
set_flow_routing

set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

if {$spef ne ""} {
  read_spef -corner $corner $spef
  set parasitics "SPEF $spef"
} elseif {$routed} {
  extract_routed $out_dir/$tag.spef [list $corner]
  set parasitics "extracted from the routed wires, $out_dir/$tag.spef"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate, clock wires on M5"
}
puts "clock_trees: $database, $mode, $corner corner, $parasitics"

# ============================================================================
# Tree structure
# ============================================================================

# Database names escape the brackets of the flat netlist; the timer's do not
set sta_instances {}
foreach inst [get_cells *] {
  dict set sta_instances [[sta::sta_to_db_inst $inst] getName] $inst
}

proc sta_pin {inst pin_name} {
  global sta_instances
  return [[dict get $sta_instances [$inst getName]] find_pin $pin_name]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [um $x] [um $y]]
}

# Routed length of a net in um. Each segment's rectangle runs half a width
# past both of its ends, so the width is taken off its long side.
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  set length 0
  set paths  [odb::dbWirePathItr]
  set path   [odb::dbWirePath]
  set shape  [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {![$box isVia]} {
        incr length [expr {abs([$box getDX] - [$box getDY])}]
      }
    }
  }
  return [um $length]
}

# Cell kinds on a clock path, by master name and the pin that the clock enters
proc clock_role {inst mterm} {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]} {
    return sram
  }
  if {[string match ICG* $name] && $mterm eq "CLK"} {
    return gate
  }
  if {[regexp {^(BUF|HB)} $name] && $mterm eq "A"} {
    return buffer
  }
  if {[string match INV* $name] && $mterm eq "A"} {
    return inverter
  }
  if {[regexp {^(DLL|DHL)} $name] && $mterm eq "CLK"} {
    return latch
  }
  if {[regexp {^(DFF|SDF|ASYNC)} $name] && $mterm eq "CLK"} {
    return flop
  }
  return other
}

# Tree cells and sinks, each with the path from the root
set nodes {}
set sinks {}

proc walk_tree {tree root_inst} {
  global nodes sinks
  set root_iterm [$root_inst findITerm Y]
  set pending [list [list $root_iterm [$root_inst getName] {} 0 0 0 0.0 0.0]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item driver parent path buffers inverters gates path_um wire_um
    set net [$driver getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [iterm_xy $driver] x0 y0
    set net_wire [wire_length $net]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst  [$load getInst]
      set mterm [[$load getMTerm] getName]
      set role  [clock_role $inst $mterm]
      set name  [$inst getName]
      lassign [iterm_xy $load] x1 y1
      set to_path [expr {$path_um + abs($x1 - $x0) + abs($y1 - $y0)}]
      set to_wire [expr {$wire_um + $net_wire}]

      if {$role ni {buffer inverter gate}} {
        dict set sinks "$name/$mterm" [list $tree $role $inst $mterm $path $buffers \
          $inverters $gates $to_path $to_wire $x1 $y1]
        continue
      }

      set next_path      [concat $path [list $name]]
      set next_buffers   [expr {$buffers   + ($role eq "buffer")}]
      set next_inverters [expr {$inverters + ($role eq "inverter")}]
      set next_gates     [expr {$gates     + ($role eq "gate")}]
      set output         [$inst findITerm [expr {$role eq "gate" ? "GCLK" : "Y"}]]
      set output_net     [$output getNet]
      dict set nodes $name [list $tree $parent [llength $next_path] $role \
        [[$inst getMaster] getName] $next_buffers $next_inverters $next_gates \
        $to_path $to_wire $x1 $y1 [$output_net getName] [wire_length $output_net] \
        [expr {[llength [$output_net getITerms]] - 1}]]
      lappend pending [list $output $name $next_path $next_buffers $next_inverters \
                         $next_gates $to_path $to_wire]
    }
  }
}

set core_root [$block findInst u_clock_control.u_core_mux.u_out]
set reg_root  [$block findInst u_clock_control.u_reg_mux.u_out]
walk_tree core $core_root
walk_tree reg  $reg_root
lassign [iterm_xy [$core_root findITerm Y]] core_root_x core_root_y
lassign [iterm_xy [$reg_root findITerm Y]]  reg_root_x  reg_root_y

# ============================================================================
# Arrivals
# ============================================================================

# Clock of each tree in the loaded mode
if {$mode eq "scan_shift"} {
  set tree_clocks {core scan_clk reg scan_clk}
} else {
  set tree_clocks {core core_clk reg reg_clk}
}

# Rising edge arrival of one clock at a pin from that clock's source edge,
# {late early} in ps. Paths are picked by clock, since in scan_shift a PLL
# clock could pass its held-off gate in the timer and set the pin's own
# arrival property.
proc clock_arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set edge   [[sta::find_clock $clock] time rise]
  set found  {}
  foreach side {max min} {
    set value ""
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ \\S+ \\S+ $clock \\^ " [$path tag]]} {
        set time [expr {([$path arrival] - $edge) * 1e12}]
        if {$value eq ""} {
          set value $time
        } else {
          set value [tcl::mathfunc::$side $value $time]
        }
      }
    }
    $paths finish
    lappend found $value
  }
  return $found
}

# Other clocks at a pin
proc other_clocks {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set others {}
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) } [$path tag] -> other] && $other ne $clock} {
      lappend others $other
    }
  }
  $paths finish
  return [lsort -unique $others]
}

proc format_ps {value} {
  if {$value eq ""} {
    return ""
  }
  return [format %.2f $value]
}

sta::worst_slack_cmd max

set root_arrivals {}
foreach {tree root} [list core $core_root reg $reg_root] {
  dict set root_arrivals $tree [clock_arrival [sta_pin $root Y] [dict get $tree_clocks $tree]]
}

# ----------------------------------------------------------------------------
# Tree cells
# ----------------------------------------------------------------------------

set stream [open $out_dir/nodes_$tag.csv.new w]
puts $stream [join {tree cell parent level role master buffers inverters gates path_um wire_um
                    x_um y_um output_net output_wire_um output_pins input_late_ps output_late_ps
                    output_early_ps} ,]
dict for {name record} $nodes {
  lassign $record tree parent level role master buffers inverters gates path_um wire_um x y \
                  net net_wire pins
  set clock  [dict get $tree_clocks $tree]
  set inst   [$block findInst $name]
  set input  [clock_arrival [sta_pin $inst [expr {$role eq "gate" ? "CLK" : "A"}]] $clock]
  set output [clock_arrival [sta_pin $inst [expr {$role eq "gate" ? "GCLK" : "Y"}]] $clock]
  puts $stream [join [list $tree [plain $name] [plain $parent] $level $role $master \
    $buffers $inverters $gates [format %.2f $path_um] [format %.2f $wire_um] \
    [format %.3f $x] [format %.3f $y] [plain $net] [format %.2f $net_wire] $pins \
    [format_ps [lindex $input 0]] [format_ps [lindex $output 0]] \
    [format_ps [lindex $output 1]]] ,]
}
close $stream
file rename -force $out_dir/nodes_$tag.csv.new $out_dir/nodes_$tag.csv

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# The flow's arrivals of the core clock, as a cross-check
set flow_arrivals [clock_arrivals [dict get $tree_clocks core]]
set compared      0
set largest       0.0

set leaks {}
set stream [open $out_dir/sinks_$tag.csv.new w]
puts $stream [join {tree kind cell pin master gates buffers inverters depth level1 level2 level3
                    leaf_driver path_um wire_um x_um y_um root_distance_um late_ps early_ps} ,]
dict for {name record} $sinks {
  lassign $record tree role inst mterm path buffers inverters gates path_um wire_um x y
  set clock [dict get $tree_clocks $tree]
  set pin   [sta_pin $inst $mterm]
  lassign [clock_arrival $pin $clock] late early
  set flow_name [get_full_name $pin]
  if {$late ne "" && [dict exists $flow_arrivals $flow_name]} {
    incr compared
    set largest [expr {max($largest, abs([dict get $flow_arrivals $flow_name] - $late))}]
  }
  foreach other [other_clocks $pin $clock] {
    dict incr leaks "$tree $other"
  }
  if {$tree eq "core"} {
    set distance [expr {abs($x - $core_root_x) + abs($y - $core_root_y)}]
  } else {
    set distance [expr {abs($x - $reg_root_x) + abs($y - $reg_root_y)}]
  }
  set leaf [expr {[llength $path] > 0 ? [lindex $path end] : "root"}]
  puts $stream [join [list $tree $role [plain [$inst getName]] $mterm \
    [[$inst getMaster] getName] $gates $buffers $inverters [llength $path] \
    [plain [lindex $path 0]] [plain [lindex $path 1]] [plain [lindex $path 2]] [plain $leaf] \
    [format %.2f $path_um] [format %.2f $wire_um] [format %.3f $x] [format %.3f $y] \
    [format %.2f $distance] [format_ps $late] [format_ps $early]] ,]
}
close $stream
file rename -force $out_dir/sinks_$tag.csv.new $out_dir/sinks_$tag.csv

# ----------------------------------------------------------------------------
# Roots and die
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set stream [open $out_dir/design_$tag.txt w]
puts $stream [format "%-18s %s" database $database]
puts $stream [format "%-18s %s" mode $mode]
puts $stream [format "%-18s %s" corner $corner]
puts $stream [format "%-18s %s" parasitics $parasitics]
puts $stream [format "%-18s %.3f %.3f %.3f %.3f" die_um [um [$die xMin]] [um [$die yMin]] \
  [um [$die xMax]] [um [$die yMax]]]
foreach {tree x y} [list core $core_root_x $core_root_y reg $reg_root_x $reg_root_y] {
  lassign [dict get $root_arrivals $tree] late early
  puts $stream [format "%-18s %.3f %.3f late %s early %s clock %s" ${tree}_root $x $y \
    [format_ps $late] [format_ps $early] [dict get $tree_clocks $tree]]
}
puts $stream [format "%-18s %d of %d pins, largest difference %.3f ps" flow_arrivals $compared \
  [dict size $flow_arrivals] $largest]
dict for {key count} $leaks {
  puts $stream [format "%-18s %s on %d sinks" other_clock $key $count]
}
close $stream

puts "clock_trees: [dict size $nodes] tree cells, [dict size $sinks] sinks, other clocks: $leaks"

# ============================================================================
# Scan chain links between the trees
# ============================================================================

if {$mode ne "scan_shift"} {
  exit
}

# Tree of every sink cell
set cell_tree {}
dict for {name record} $sinks {
  dict set cell_tree [[lindex $record 2] getName] [lindex $record 0]
}

proc tree_of {name} {
  global cell_tree
  if {[dict exists $cell_tree $name]} {
    return [dict get $cell_tree $name]
  }
  return none
}

# Sequential cell behind a pin, through the buffers that hold repair put on
# the scan inputs
proc scan_driver {inst pin_name} {
  set iterm [$inst findITerm $pin_name]
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return none
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return port
    }
    set cell [$driver getInst]
    if {![regexp {^(BUF|HB|INV)} [[$cell getMaster] getName]]} {
      return [$cell getName]
    }
    set iterm [$cell findITerm A]
  }
}

# Worst hold path from a clock pin to a capturing pin, {slack arrival
# required capture_clock} in ps. The path end is read at once, because the
# next search frees it and a later read crashes the session.
proc hold_figures {from_inst to_inst to_pin} {
  set paths [find_timing_paths -path_delay min -from [sta_pin $from_inst CLK] \
               -to [sta_pin $to_inst $to_pin] -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return [list "" "" "" ""]
  }
  set path [lindex $paths 0]
  set figures {}
  foreach value [list [$path slack] [$path data_arrival_time] [$path data_required_time] \
                   [$path target_clk_delay]] {
    lappend figures [format %.2f [expr {$value * 1e12}]]
  }
  return $figures
}

set stream [open $chains]
set chain_flops {}
set lockups {}
foreach line [split [read $stream] \n] {
  if {[regexp {^chain (\d+) length \d+ inversions \d+ lockup_after (\d+)} $line -> chain after]} {
    dict set chain_flops $chain {}
    dict set lockups $chain $after
  } elseif {[regexp {^\s+(\S+)\s*$} $line -> name]} {
    dict lappend chain_flops $chain $name
  }
}
close $stream

set lockup_inst [$block findInst u_scan_lockup]
set links      {}
set link_hops  {}
set checked    0
set mismatches {}
dict for {chain flops} $chain_flops {
  set after [dict get $lockups $chain]
  for {set position 1} {$position < [llength $flops]} {incr position} {
    set from_name [lindex $flops [expr {$position - 1}]]
    set to_name   [lindex $flops $position]
    set from_tree [tree_of $from_name]
    set to_tree   [tree_of $to_name]
    set latched   [expr {$after > 0 && $position == $after}]
    incr checked

    set to_inst [$block findInst $to_name]
    set driver  [scan_driver $to_inst SI]
    if {$latched && $lockup_inst ne "NULL"} {
      set expected [list [$lockup_inst getName] [scan_driver $lockup_inst D]]
      set actual   [list $driver $from_name]
    } else {
      set expected $from_name
      set actual   $driver
    }
    if {$expected ne $actual} {
      lappend mismatches [format "chain %d position %d: %s/SI from %s, report gives %s" \
        $chain $position [plain $to_name] [plain $driver] [plain $from_name]]
    }

    if {$from_tree eq $to_tree && !$latched} {
      continue
    }
    lappend links [list $chain $position $from_name $from_tree $to_name $to_tree $latched]
  }
}

set stream [open $out_dir/links_$tag.csv.new w]
puts $stream [join {chain from_position to_position from from_tree through through_tree to to_tree
                    first_hold_ps first_arrival_ps first_required_ps first_capture_clock_ps
                    second_hold_ps second_arrival_ps second_required_ps second_capture_clock_ps} ,]
foreach link $links {
  lassign $link chain position from_name from_tree to_name to_tree latched
  set from_inst [$block findInst $from_name]
  set to_inst   [$block findInst $to_name]

  # Two timed paths through the lockup latch
  set through      ""
  set through_tree ""
  if {$latched && $lockup_inst ne "NULL"} {
    set through      [$lockup_inst getName]
    set through_tree [tree_of $through]
    set first  [hold_figures $from_inst $lockup_inst D]
    set second [hold_figures $lockup_inst $to_inst SI]
    set hops   [list $from_inst $lockup_inst D $lockup_inst $to_inst SI]
  } else {
    set first  [hold_figures $from_inst $to_inst SI]
    set second [list "" "" "" ""]
    set hops   [list $from_inst $to_inst SI]
  }
  lassign $first  first_slack  first_arrival  first_required  first_capture
  lassign $second second_slack second_arrival second_required second_capture
  puts $stream [join [list $chain $position [expr {$position + 1}] [plain $from_name] $from_tree \
    $through $through_tree [plain $to_name] $to_tree $first_slack $first_arrival $first_required \
    $first_capture $second_slack $second_arrival $second_required $second_capture] ,]
  lappend link_hops [list $chain $position $from_name $to_name $hops]
}
close $stream
file rename -force $out_dir/links_$tag.csv.new $out_dir/links_$tag.csv

# Link paths
set report $out_dir/links_$tag.rpt
set header [open $report w]
puts $header "Scan links between the trees, $mode, $corner corner, $database"
puts $header "Parasitics: $parasitics"
puts $header "Links read: $checked, positions count from 1 at scan_in"
puts $header "Links whose netlist driver differs from the report: [llength $mismatches]"
foreach line $mismatches {
  puts $header "  $line"
}
close $header
foreach item $link_hops {
  lassign $item chain position from_name to_name hops
  set header [open $report a]
  puts $header "\nChain $chain, positions $position and [expr {$position + 1}]:\
 [plain $from_name] to [plain $to_name]"
  close $header
  if {[llength $hops] == 6} {
    set hops [list [lrange $hops 0 2] [lrange $hops 3 5]]
  } else {
    set hops [list $hops]
  }
  foreach hop $hops {
    lassign $hop launch capture capture_pin
    sta::redirect_file_append_begin $report
    report_checks -path_delay min -format full_clock_expanded -digits 2 \
      -from [sta_pin $launch CLK] -to [sta_pin $capture $capture_pin]
    sta::redirect_file_end
  }
}

puts "clock_trees: $checked chain links read, [llength $links] between the trees,\
 [llength $mismatches] unlike the netlist"
