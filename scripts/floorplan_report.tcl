# ============================================================================
# floorplan_report.tcl
# Macro and strip coordinates, queue strip density
# ============================================================================

# openroad -exit scripts/floorplan_report.tcl, with FLOORPLAN_DB naming a
# placed database (default build/flow/detail_place.odb). Strips are bounded
# by the macro columns and their 2 um keep-outs.

source scripts/database.tcl

set database [from_environment FLOORPLAN_DB build/flow/detail_place.odb]
read_database $database "FLOORPLAN FAIL"

set keep_out 2.0
lassign [core_edges] core_left core_bottom core_right core_top

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

puts [format "Database %s" $database]
puts [format "Core     %.2f %.2f %.2f %.2f um" $core_left $core_bottom $core_right $core_top]
puts ""
puts [format "%-34s %-6s %8s %8s %8s %8s" SRAM Orient x0 y0 x1 y1]

set column_a_right {}
set column_b_left  {}
set decode_left    {}
set history_right  {}
set macros {}
foreach inst [block_macros] {
  lappend macros [list [$inst getName] $inst]
}
foreach entry [lsort -dictionary -index 0 $macros] {
  lassign $entry name inst
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set x1 [um [$box xMax]]
  puts [format "%-34s %-6s %8.2f %8.2f %8.2f %8.2f" [string map {\\ {}} $name] [$inst getOrient] \
    $x0 [um [$box yMin]] $x1 [um [$box yMax]]]
  if {[regexp {g_ram\\?\[(\d+)\\?\]} $name -> channel]} {
    if {$channel % 2} {
      lappend column_b_left $x0
    } else {
      lappend column_a_right $x1
    }
  } elseif {[string match u_decode.* $name]} {
    lappend decode_left $x0
  } elseif {[string match u_intake.* $name]} {
    lappend history_right $x1
  }
}

# ----------------------------------------------------------------------------
# Strips
# ----------------------------------------------------------------------------

set queue_left  [expr {[tcl::mathfunc::max {*}$column_a_right] + $keep_out}]
set queue_right [expr {[tcl::mathfunc::min {*}$column_b_left] - $keep_out}]
set centre_right [expr {[tcl::mathfunc::min {*}$decode_left] - $keep_out}]

puts ""
puts [format "%-16s %8s %8s %8s" Strip x0 x1 Width]
puts [format "%-16s %8.2f %8.2f %8.2f" "West and centre" $core_left $centre_right [expr {$centre_right - $core_left}]]
puts [format "%-16s %8.2f %8.2f %8.2f" "Column A" $centre_right $queue_left [expr {$queue_left - $centre_right}]]
puts [format "%-16s %8.2f %8.2f %8.2f" "Queue" $queue_left $queue_right [expr {$queue_right - $queue_left}]]
puts [format "%-16s %8.2f %8.2f %8.2f" "Column B" $queue_right $core_right [expr {$core_right - $queue_right}]]

# ----------------------------------------------------------------------------
# Queue strip density
# ----------------------------------------------------------------------------

# Cell area whose centre lies in the strip, over the strip's row area.
# Taps count as cells; filler and decap cells do not.
set cell_area 0.0
set queue_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_fill_cell $master]} {
    continue
  }
  set box [$inst getBBox]
  set x   [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {$x >= $queue_left && $x < $queue_right} {
    set cell_area [expr {$cell_area + [master_area $master]}]
    incr queue_cells
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [expr {max([um [$box xMin]], $queue_left)}]
  set x1 [expr {min([um [$box xMax]], $queue_right)}]
  if {$x1 > $x0} {
    set row_area [expr {$row_area + ($x1 - $x0) * [um [$box dy]]}]
  }
}
if {$row_area <= 0} {
  puts "FLOORPLAN FAIL the queue strip holds no rows"
  exit 1
}
puts ""
puts [format "Queue strip: %d cells, %.1f um2 of cells over %.1f um2 of rows, density %.1f%%" \
  $queue_cells $cell_area $row_area [expr {100 * $cell_area / $row_area}]]
exit 0
