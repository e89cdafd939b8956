# ============================================================================
# cell_mix.tcl
# SLVT share of the cells and core utilization
# ============================================================================

# openroad -exit scripts/cell_mix.tcl, with CELL_MIX_DB naming the database
# (default build/flow/final.odb).

source scripts/database.tcl

set database [from_environment CELL_MIX_DB build/flow/final.odb]
read_database $database "CHECK FAIL"

set slvt_limit         35.0
set utilization_target 53.0

# The core was sized for 53% at placement. The clock tree and the timing
# repair after it add cells, so the finished block may lie 2.5 points off.
set utilization_band   2.5

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

# Standard cells are every instance in the rows except fill and decap (CORE
# SPACER) and taps (CORE WELLTAP). Their flavour is the tag at the end of the
# master name. Utilization counts standard cells, taps and macros.
set flavours {L 0 R 0 SL 0 other 0}
set cells      0
set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
set skipped    0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  set area   [master_area $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {$type eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {$type eq "CORE_SPACER"} {
    incr skipped
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
    } else {
      dict incr flavours other
    }
  }
}

set core      [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]

set slvt_share  [expr {$cells ? 100.0 * [dict get $flavours SL] / $cells : 0.0}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "database $database"
puts [format "standard cells %d (LVT %d, RVT %d, SLVT %d, other %d), fill and decap left out %d" \
  $cells [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL] [dict get $flavours other] $skipped]
puts [format "areas: cells %.1f um2, taps %.1f um2, macros %.1f um2, core %.1f um2" \
  $cell_area $tap_area $macro_area $core_area]
puts [format "FIGURE slvt_share_pct %.2f" $slvt_share]
puts [format "FIGURE utilization_pct %.2f" $utilization]

set failures 0
if {$cells > 0 && $slvt_share <= $slvt_limit} {
  puts [format "CHECK PASS SLVT share %.2f%%, limit %.0f%%" $slvt_share $slvt_limit]
} else {
  puts [format "CHECK FAIL SLVT share %.2f%% of %d cells, limit %.0f%%" $slvt_share $cells $slvt_limit]
  incr failures
}
if {abs($utilization - $utilization_target) <= $utilization_band} {
  puts [format "CHECK PASS utilization %.2f%%, target %.0f%% within %.1f points" \
    $utilization $utilization_target $utilization_band]
} else {
  puts [format "CHECK FAIL utilization %.2f%%, target %.0f%% within %.1f points" \
    $utilization $utilization_target $utilization_band]
  incr failures
}

if {$failures} {
  exit 1
}
