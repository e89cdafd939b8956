# ============================================================================
# floorplan.tcl
# Outline, macros, pins, blockages and taps of dcs_top
# ============================================================================

source flow/kit.tcl
source flow/straps.tcl

read_db build/flow/synth.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The core is 1.3 tall to 1 wide. Its width is derived from the routed cells,
# taps and macros of run 4 so that they fill 53% of it (scripts/outline.tcl).
set core_width  146.4
set core_height [expr {1.3 * $core_width}]
set core_margin 2.0

set die_width   [expr {$core_width  + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

source $platform_dir/openRoad/make_tracks.tcl

set core        [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Instances of one SRAM master under one unit, in name order
proc macros_of {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      dict set found [$inst getName] $inst
    }
  }
  set ordered {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend ordered [dict get $found $name]
  }
  return $ordered
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Stacks macros downward from top. The SRAM height (42 um) and the gap are
# whole numbers of M4 tracks, so snapping the first one keeps every pin of the
# stack on an M4 track. The gap clears the bit-0 read pin at each macro's foot
# from the obstruction of the macro below, which abutted stacks violated on M4.
set m4_pitch  0.048
set stack_gap [expr {30 * $m4_pitch}]
proc place_stack {instances x top orient} {
  global m4_pitch stack_gap
  set y [expr {floor(($top - [lindex [size_of [lindex $instances 0]] 1]) / $m4_pitch) * $m4_pitch}]
  foreach inst $instances {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    set y [expr {$y - [lindex [size_of $inst] 1] - $stack_gap}]
  }
}

set history  [macros_of fakeram7_256x32 u_intake.*]
set decode   [macros_of fakeram7_256x32 u_decode.*]
set branches [macros_of fakeram_256x64  u_branch.*]
if {[llength $history] != 2 || [llength $decode] != 2 || [llength $branches] != 8} {
  error "expected 2 history, 2 decode and 8 branch SRAMs"
}

# Branch SRAMs by channel: even channels in column A, odd ones in column B,
# channel 0 in the north row
set column_a {}
set column_b {}
foreach inst $branches {
  regexp {u_branch\.g_ram\\?\[(\d+)\\?\]} [$inst getName] -> channel
  if {$channel % 2 == 0} {lappend column_a $inst} else {lappend column_b $inst}
}

set keep_out     2.0
set queue_width  41.0
lassign [size_of [lindex $branches 0]] branch_width branch_height
lassign [size_of [lindex $decode 0]]   table_width  table_height

# Column B lies flush with the east core edge, pins west
set column_b_x  [expr {$core_right - $branch_width}]
place_stack $column_b $column_b_x $core_top R0

# Column A faces column B across the queue strip, pins east
set column_a_x  [expr {$column_b_x - $keep_out - $queue_width - $keep_out - $branch_width}]
place_stack $column_a $column_a_x $core_top MY

# Decode tables sit back to back with column A at mid-height, pins west
set decode_x    [expr {$column_a_x - $table_width}]
set decode_top  [expr {($core_bottom + $core_top) / 2 + $table_height}]
place_stack $decode $decode_x $decode_top R0

# History SRAMs are stacked in the north-west corner, pins east
place_stack $history $core_left $core_top MY

# ----------------------------------------------------------------------------
# Keep-outs and blockages
# ----------------------------------------------------------------------------

# Hard keep-out around every macro
foreach inst [concat $history $decode $branches] {
  set box [$inst getBBox]
  create_blockage -inst [$inst getName] -region [list \
    [expr {[$box xMin] / double($dbu) - $keep_out}] [expr {[$box yMin] / double($dbu) - $keep_out}] \
    [expr {[$box xMax] / double($dbu) + $keep_out}] [expr {[$box yMax] / double($dbu) + $keep_out}]]
}

# The pockets of column A above and below the decode tables open only to the
# west. Soft blockages keep global placement from filling them with logic
# whose wires would all leave through that one mouth.
set pocket_left   [expr {$decode_x - $keep_out}]
set pocket_right  [expr {$column_a_x - $keep_out}]
set decode_box    [[lindex $decode 0] getBBox]
set decode_upper  [expr {[$decode_box yMax] / double($dbu) + $keep_out}]
set decode_box    [[lindex $decode end] getBBox]
set decode_lower  [expr {[$decode_box yMin] / double($dbu) - $keep_out}]
set column_a_box  [[lindex $column_a end] getBBox]
set column_a_foot [expr {[$column_a_box yMin] / double($dbu)}]

create_blockage -soft -region [list $pocket_left $decode_upper $pocket_right $core_top]
create_blockage -soft -region [list $pocket_left $column_a_foot $pocket_right $decode_lower]

# ----------------------------------------------------------------------------
# Clock cluster
# ----------------------------------------------------------------------------

# The PLL clock gates, the core clock select, the register clock mux and the
# synchronizers sit at the north edge under the clock pins, so only short
# wires lie ahead of the root of the core tree. The cluster lies at the east
# end of the center strip, against the keep-out of column A: the furthest
# sinks, at the south ends of the queue strip and the west strip, are then
# about 264 um of Manhattan wire away, against 280 um from the middle of the
# center strip (run 5).
set west_width    18.0
set center_left   [expr {$core_left + $west_width}]
set center_right  [expr {$decode_x - $keep_out}]
set cluster_size  8.0
set cluster_x     [expr {$center_right - $cluster_size / 2}]

set cluster [odb::dbRegion_create $block clock_cluster]
odb::dbBox_create $cluster \
  [expr {round(($cluster_x - $cluster_size / 2) * $dbu)}] [expr {round(($core_top - $cluster_size) * $dbu)}] \
  [expr {round(($cluster_x + $cluster_size / 2) * $dbu)}] [expr {round($core_top * $dbu)}]
foreach inst [$block getInsts] {
  if {[string match u_clock_control.* [$inst getName]]} {
    $cluster addInst $inst
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# East: one channel after the other from the north end, each channel's valid
# bit then its data bits 0 to 63, on M6 tracks across column B that no M6
# strap covers.
set m6_pitch    0.064
set m6_offset   0.016
set pin_length  0.2
set pin_width   0.032
set strap_clear [expr {$m6_strap_width / 2 + $pin_width / 2 + 0.064}]

set east_names {}
for {set channel 0} {$channel < 8} {incr channel} {
  lappend east_names "evt_valid\[$channel\]"
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend east_names "evt_data\[[expr {64 * $channel + $bit}]\]"
  }
}

set column_b_box   [[lindex $column_b end] getBBox]
set east_bottom    [expr {[$column_b_box yMin] / double($dbu)}]
set free_tracks    {}
set top_track      [expr {int(floor(($core_top - $m6_offset) / $m6_pitch)) - 1}]
set bottom_track   [expr {int(ceil(($east_bottom - $m6_offset) / $m6_pitch))}]
for {set index $top_track} {$index >= $bottom_track} {incr index -1} {
  set track [expr {$m6_offset + $index * $m6_pitch}]
  set strap_phase [expr {$track - $core_bottom - $m6_strap_offset}]
  set strap_phase [expr {$strap_phase - floor($strap_phase / ($strap_pitch / 2)) * $strap_pitch / 2}]
  if {min($strap_phase, $strap_pitch / 2 - $strap_phase) > $strap_clear} {
    lappend free_tracks $track
  }
}
set step [expr {double([llength $free_tracks]) / [llength $east_names]}]
if {$step < 1} {error "too few free M6 tracks for the east pins"}

set index 0
foreach name $east_names {
  set track [lindex $free_tracks [expr {int($index * $step)}]]
  place_pin -pin_name $name -layer M6 -location [list $die_width $track] \
    -pin_size [list $pin_length $pin_width] -force_to_die_boundary
  incr index
}

# West: results at mid-height, below the history stack
set history_box [[lindex $history end] getBBox]
set west_top    [expr {min(($core_bottom + $core_top) / 2 + 12, [$history_box yMin] / double($dbu) - $keep_out - 1)}]
set_io_pin_constraint -region left:[expr {$west_top - 24}]-$west_top \
  -pin_names {res_valid res_data[*] res_ready}

# South: host port under the centre strip
set_io_pin_constraint -region bottom:$center_left-$center_right \
  -pin_names {host_req host_we host_addr[*] host_wdata[*] host_ack host_rdata[*] reg_rst_n}

# North: clocks, rate select, core reset and scan ports over the clock
# cluster, on the center strip's side of column A
set_io_pin_constraint -region top:[expr {$cluster_x - 20}]-[expr {$cluster_x + 4}] \
  -pin_names {pll_a_clk pll_b_clk reg_clk scan_clk rate_sel core_rst_n scan_mode scan_enable scan_in[*] scan_out[*]}

place_pins -hor_layers M4 -ver_layers M5

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# tapcell also cuts the rows 2 um around each macro, the cells' keep-out
set tap TAPCELL_ASAP7_75t_[primary_flavour]
tapcell -distance 25 -tapcell_master $tap -endcap_master $tap \
  -halo_width_x $keep_out -halo_width_y $keep_out

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area  [expr {$cell_area + $area}]
  }
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
puts [format "floorplan: core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] $cell_area $macro_area \
  [expr {100 * ($cell_area + $macro_area) / $core_area}]]

write_db build/flow/floorplan.odb
