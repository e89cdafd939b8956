# ============================================================================
# outline.tcl
# Core outline for 53% utilization from a layout
# ============================================================================

# openroad -exit scripts/outline.tcl, with OUTLINE_DB naming the database
# (default build/flow/final.odb). Filler and decap cells are not counted.

source scripts/database.tcl

set database [from_environment OUTLINE_DB build/flow/final.odb]
read_database $database "OUTLINE FAIL"

set target_utilization 0.53
set aspect             1.3
set core_margin        2.0

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------

set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
set cells      0
set taps       0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [master_area $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
    incr taps
  } elseif {[is_fill_cell $master]} {
    continue
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

set core      [$block getCoreArea]
set width     [expr {[$core dx] / double($dbu)}]
set height    [expr {[$core dy] / double($dbu)}]
set used      [expr {$cell_area + $tap_area + $macro_area}]
set core_area [expr {$width * $height}]

# ----------------------------------------------------------------------------
# Derived outline
# ----------------------------------------------------------------------------

# Width rounded up to 0.1 um
set new_area   [expr {$used / $target_utilization}]
set new_width  [expr {ceil(sqrt($new_area / $aspect) * 10) / 10.0}]
set new_height [expr {$aspect * $new_width}]
set die_width  [expr {$new_width + 2 * $core_margin}]
set die_height [expr {$new_height + 2 * $core_margin}]

puts "Database                 $database"
puts [format "Cells                    %d, %.1f um2" $cells $cell_area]
puts [format "Taps                     %d, %.1f um2" $taps $tap_area]
puts [format "Macros                   %.1f um2" $macro_area]
puts [format "Core now                 %.2f x %.2f um, %.1f um2, utilization %.2f%%" \
  $width $height $core_area [expr {100 * $used / $core_area}]]
puts [format "Core for %.0f%%            %.2f x %.2f um, %.1f um2" \
  [expr {100 * $target_utilization}] $new_width $new_height [expr {$new_width * $new_height}]]
puts [format "Die for %.0f%%             %.2f x %.2f um, %.1f um2" \
  [expr {100 * $target_utilization}] $die_width $die_height [expr {$die_width * $die_height}]]
exit 0
