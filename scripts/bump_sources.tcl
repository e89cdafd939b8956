# ============================================================================
# bump_sources.tcl
# Supply feed points under the bump sites
# ============================================================================

# Prints the power.sources entries of signoff/dcs_top.toml for the database
# in BUMP_DB. Each rail has one bump every 50 um in both directions, the VSS
# lattice lies half a pitch off the VDD lattice in x and y, and the whole
# pattern is centred on the core. A bump feeds its rail at every crossing of
# an M9 and an M8 strap of that rail under its 16 um pad.

source scripts/database.tcl

read_database $::env(BUMP_DB) "bump_sources:"

set bump_pitch 50.0
set pad_size   16.0
set columns    3
set rows       4

set core          [$block getCoreArea]
set core_centre_x [expr {([$core xMin] + [$core xMax]) / 2 / $dbu}]
set core_centre_y [expr {([$core yMin] + [$core yMax]) / 2 / $dbu}]

# Lattice origin, rounded to a whole micron
set span_x   [expr {($columns - 0.5) * $bump_pitch}]
set span_y   [expr {($rows - 0.5) * $bump_pitch}]
set origin_x [expr {round($core_centre_x - $span_x / 2)}]
set origin_y [expr {round($core_centre_y - $span_y / 2)}]

# ----------------------------------------------------------------------------
# Strap centre lines
# ----------------------------------------------------------------------------

proc strap_lines {net_name layer_name} {
  global block dbu
  set lines {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
      set width  [expr {[$box xMax] - [$box xMin]}]
      set height [expr {[$box yMax] - [$box yMin]}]
      if {$height > $width} {
        lappend lines [list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] \
                            [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]]
      } else {
        lappend lines [list [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}] \
                            [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}]]
      }
    }
  }
  return [lsort -unique -real -index 0 $lines]
}

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------

puts "# bump lattice origin ($origin_x, $origin_y) um, pitch $bump_pitch um, pad $pad_size um"
set half [expr {$pad_size / 2}]
foreach {net_name shift} {VDD 0.0 VSS 0.5} {
  set verticals   [strap_lines $net_name M9]
  set horizontals [strap_lines $net_name M8]
  set lines  {}
  set count  0
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set bump_x [expr {$origin_x + ($column + $shift) * $bump_pitch}]
      set bump_y [expr {$origin_y + ($row + $shift) * $bump_pitch}]
      set found {}
      foreach vertical $verticals {
        lassign $vertical x low high
        if {abs($x - $bump_x) > $half} continue
        foreach horizontal $horizontals {
          lassign $horizontal y left right
          if {abs($y - $bump_y) > $half || $x < $left || $x > $right || $y < $low || $y > $high} continue
          lappend found [format {["M9", %.3f, %.3f]} $x $y]
        }
      }
      if {[llength $found] == 0} {
        error "$net_name bump at ($bump_x, $bump_y) lies over no strap crossing"
      }
      lappend lines [format "  %s,  # bump %g %g" [join $found ", "] $bump_x $bump_y]
      incr count [llength $found]
    }
  }
  puts "# $net_name: [llength $lines] bumps, $count points"
  puts "sources.$net_name = \["
  foreach line $lines {
    puts $line
  }
  puts "\]"
}
