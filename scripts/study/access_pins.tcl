# ============================================================================
# access_pins.tcl
# Pins without router access and their surroundings
# ============================================================================

source scripts/database.tcl

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set database   [from_environment ACCESS_DB         build/select_eco/select_edit.odb]
set pin_list   [from_environment ACCESS_PINS       build/select_eco/reports/access_pins.txt]
set reference  [from_environment ACCESS_REFERENCE  ""]
set run_access [from_environment ACCESS_PIN_ACCESS 0]
set reach_um   [from_environment ACCESS_REACH      0.5]
set beside_um  [from_environment ACCESS_BESIDE     1.0]
set scan_block [from_environment ACCESS_SCAN       0]
set markers    [from_environment ACCESS_MARKERS    ""]

read_database $database "access_pins:"

# Cells the select ECO edits
set edited_names {
  u_clock_control.u_core_mux.u_or
  u_clock_control.u_core_mux.u_out
  u_clock_control.u_core_mux.u_scan_gate
  u_clock_control.u_gate_a.u_icg
  u_clock_control.u_gate_b.u_icg
  u_clock_control.u_gate_a.u_cut
  u_clock_control.u_gate_b.u_cut
}

set near_layers {M1 M2 V1}

# The router's workers cover 7 by 7 gcells. Its first three iterations shift
# that tiling by 0, 2 and 5 gcells (strategy() in drt's FlexDR.cpp).
set tile_size    7
set tile_offsets {0 -2 -5}

set reach [expr {round($reach_um * $dbu)}]

# ----------------------------------------------------------------------------
# Text and boxes
# ----------------------------------------------------------------------------

proc um_text {value} {
  global dbu
  return [format %.4f [expr {$value / $dbu}]]
}

proc point_text {x y} {
  return "([um_text $x], [um_text $y])"
}

proc box_text {box} {
  lassign $box xlo ylo xhi yhi
  return "[point_text $xlo $ylo] [point_text $xhi $yhi]"
}

proc size_text {box} {
  lassign $box xlo ylo xhi yhi
  return "[um_text [expr {$xhi - $xlo}]] x [um_text [expr {$yhi - $ylo}]]"
}

proc odb_box {object} {
  return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
}

# Box gap, 0 when touching
proc box_gap {a b} {
  lassign $a axlo aylo axhi ayhi
  lassign $b bxlo bylo bxhi byhi
  set dx [expr {max(0, max($bxlo - $axhi, $axlo - $bxhi))}]
  set dy [expr {max(0, max($bylo - $ayhi, $aylo - $byhi))}]
  return [expr {round(hypot($dx, $dy))}]
}

proc box_contains {box x y} {
  lassign $box xlo ylo xhi yhi
  return [expr {$x >= $xlo && $x <= $xhi && $y >= $ylo && $y <= $yhi}]
}

proc bloat {box distance} {
  lassign $box xlo ylo xhi yhi
  return [list [expr {$xlo - $distance}] [expr {$ylo - $distance}] \
               [expr {$xhi + $distance}] [expr {$yhi + $distance}]]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc find_iterm {block pin_name} {
  set split_at  [string last / $pin_name]
  set inst_name [string range $pin_name 0 [expr {$split_at - 1}]]
  set term_name [string range $pin_name [expr {$split_at + 1}] end]
  set inst [$block findInst $inst_name]
  foreach candidate [list [string map {\\ {}} $inst_name] [string map {[ \\[ ] \\]} $inst_name]] {
    if {$inst eq "NULL"} {
      set inst [$block findInst $candidate]
    }
  }
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm $term_name]
}

# Master to block coordinates
proc master_to_block {inst box} {
  lassign $box x1 y1 x2 y2
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  lassign [$inst getLocation] x y
  switch [$inst getOrient] {
    R0      {return [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]}
    MX      {return [list [expr {$x + $x1}] [expr {$y + $height - $y2}] \
                          [expr {$x + $x2}] [expr {$y + $height - $y1}]]}
    MY      {return [list [expr {$x + $width - $x2}] [expr {$y + $y1}] \
                          [expr {$x + $width - $x1}] [expr {$y + $y2}]]}
    R180    {return [list [expr {$x + $width - $x2}] [expr {$y + $height - $y2}] \
                          [expr {$x + $width - $x1}] [expr {$y + $height - $y1}]]}
    default {error "access_pins: orientation [$inst getOrient] of [$inst getName]"}
  }
}

# Shapes as layer and box
proc pin_shapes {iterm} {
  set inst   [$iterm getInst]
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      lappend shapes [list [[$geometry getTechLayer] getName] [master_to_block $inst [odb_box $geometry]]]
    }
  }
  return $shapes
}

proc bterm_shapes {bterm} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [odb_box $box]]
    }
  }
  return $shapes
}

proc shapes_bbox {shapes} {
  set xlo 1e18
  set ylo 1e18
  set xhi -1e18
  set yhi -1e18
  foreach shape $shapes {
    lassign [lindex $shape 1] x1 y1 x2 y2
    set xlo [expr {min($xlo, $x1)}]
    set ylo [expr {min($ylo, $y1)}]
    set xhi [expr {max($xhi, $x2)}]
    set yhi [expr {max($yhi, $y2)}]
  }
  return [list [expr {int($xlo)}] [expr {int($ylo)}] [expr {int($xhi)}] [expr {int($yhi)}]]
}

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------

# Segment outline with extensions
proc segment_box {x1 y1 x2 y2 width begin_ext end_ext} {
  set half [expr {$width / 2}]
  if {$y1 == $y2} {
    if {$x1 <= $x2} {
      return [list [expr {$x1 - $begin_ext}] [expr {$y1 - $half}] [expr {$x2 + $end_ext}] [expr {$y1 + $half}]]
    }
    return [list [expr {$x2 - $end_ext}] [expr {$y1 - $half}] [expr {$x1 + $begin_ext}] [expr {$y1 + $half}]]
  }
  if {$y1 <= $y2} {
    return [list [expr {$x1 - $half}] [expr {$y1 - $begin_ext}] [expr {$x1 + $half}] [expr {$y2 + $end_ext}]]
  }
  return [list [expr {$x1 - $half}] [expr {$y2 - $end_ext}] [expr {$x1 + $half}] [expr {$y1 + $begin_ext}]]
}

# Via boxes by layer
proc via_entries {via x y} {
  set entries {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} {
      continue
    }
    lappend entries [list via [$layer getName] \
                       [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                             [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]] \
                       [list [$via getName] $x $y]]
  }
  return $entries
}

# The decoder's getRule crashes on a wire without a rule, so the width
# comes from the net's non-default rule instead.
proc wire_width {net layer} {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL"} {
      return [$layer_rule getWidth]
    }
  }
  return [$layer getWidth]
}

# Routed wire shapes as kind, layer, box, detail
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set shapes   {}
  set layer    NULL
  set width    0
  set previous {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION ||
        $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set layer [$decoder getLayer]
      set width [wire_width $net $layer]
      set previous {}
      if {$op == $odb::dbWireDecoder_JUNCTION &&
          ![catch {$wire getCoord [$decoder getJunctionValue]} coord] && [llength $coord] >= 2} {
        set previous [list {*}[lrange $coord 0 1] [expr {$width / 2}] -1]
      }
      continue
    }
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      if {$op == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint_ext] x y code
        set ext $code
      } else {
        lassign [$decoder getPoint] x y
        set code -1
        set ext  [expr {$width / 2}]
      }
      if {[llength $previous] == 4} {
        lassign $previous px py pext pcode
        if {$px != $x || $py != $y} {
          lappend shapes [list seg [$layer getName] [segment_box $px $py $x $y $width $pext $ext] \
                            [list $px $py $x $y $pcode $code]]
        }
      }
      set previous [list $x $y $ext $code]
      continue
    }
    if {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      lassign $previous x y
      lappend shapes {*}[via_entries $via $x $y]
      set layer [$decoder getLayer]
      set width [wire_width $net $layer]
      set previous [list $x $y [expr {$width / 2}] -1]
      continue
    }
    # Tcl cannot read the decoder's rectangle offsets, so a patch stands as
    # its origin point. The router's pin search passes patches by as well.
    if {$op == $odb::dbWireDecoder_RECT && [llength $previous] == 4} {
      lassign $previous x y
      lappend shapes [list patch [$layer getName] [list $x $y $x $y] [list $x $y]]
    }
  }
  return $shapes
}

# Supply wire shapes
proc special_shapes {net window} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set box [odb_box $sbox]
      if {[box_gap $box $window] > 0} {
        continue
      }
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        lassign $box xlo ylo xhi yhi
        set centre [list [expr {($xlo + $xhi) / 2}] [expr {($ylo + $yhi) / 2}]]
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
          lappend shapes [list supply-via [$layer getName] $box [list [$via getName] {*}$centre]]
        }
        continue
      }
      lappend shapes [list supply [[$sbox getTechLayer] getName] $box {}]
    }
  }
  return $shapes
}

# ----------------------------------------------------------------------------
# Router tiles
# ----------------------------------------------------------------------------

set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  set grid_x {}
  set grid_y {}
} else {
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
}

proc gcell_index {lines value} {
  set index 0
  for {set i 1} {$i < [llength $lines]} {incr i} {
    if {[lindex $lines $i] <= $value} {
      set index $i
    }
  }
  return $index
}

# Tiles holding a value, edges shared
proc tiles_along {lines offset value} {
  global tile_size
  set index [gcell_index $lines $value]
  set first [expr {$index - (($index - $offset) % $tile_size)}]
  set tiles [list $first]
  if {[lindex $lines $index] == $value && $index > 0 && ($index - $offset) % $tile_size == 0} {
    lappend tiles [expr {$first - $tile_size}]
  }
  return [lsort -integer $tiles]
}

proc point_tiles {offset x y} {
  global grid_x grid_y
  set tiles {}
  foreach tx [tiles_along $grid_x $offset $x] {
    foreach ty [tiles_along $grid_y $offset $y] {
      lappend tiles "$tx/$ty"
    }
  }
  return $tiles
}

proc tile_edges_text {offset box} {
  global grid_x grid_y tile_size
  lassign $box xlo ylo xhi yhi
  set edges {}
  for {set i 1} {$i < [llength $grid_x]} {incr i} {
    set x [lindex $grid_x $i]
    if {($i - $offset) % $tile_size == 0 && $x > $xlo && $x < $xhi} {
      lappend edges "x [um_text $x]"
    }
  }
  for {set i 1} {$i < [llength $grid_y]} {incr i} {
    set y [lindex $grid_y $i]
    if {($i - $offset) % $tile_size == 0 && $y > $ylo && $y < $yhi} {
      lappend edges "y [um_text $y]"
    }
  }
  if {$edges eq {}} {
    return "no tile edge across the pin"
  }
  return "tile edge across the pin at [join $edges {, }]"
}

# ----------------------------------------------------------------------------
# Reference database
# ----------------------------------------------------------------------------

set reference_block NULL
if {$reference ne ""} {
  if {![file exists $reference]} {
    puts "access_pins: no reference database $reference"
    exit 1
  }
  set reference_db [odb::dbDatabase_create]
  odb::read_db $reference_db $reference
  set reference_block [[$reference_db getChip] getBlock]
}

# place_fill names its cells anew, so fill is matched by master and place
# among the reference instances around the pin.
proc instance_state {inst} {
  global reference_block reference_area
  if {$reference_block eq "NULL"} {
    return ""
  }
  set name  [$inst getName]
  set older [$reference_block findInst $name]
  if {$older eq "NULL"} {
    if {[is_fill_cell [$inst getMaster]]} {
      foreach candidate $reference_area {
        if {[[$candidate getMaster] getName] eq [[$inst getMaster] getName] &&
            [$candidate getLocation] eq [$inst getLocation]} {
          return "fill placed again as [$candidate getName] was"
        }
      }
      return "fill new here"
    }
    return new
  }
  set changes {}
  if {[[$older getMaster] getName] ne [[$inst getMaster] getName]} {
    lappend changes "resized from [[$older getMaster] getName]"
  }
  if {[$older getLocation] ne [$inst getLocation] || [$older getOrient] ne [$inst getOrient]} {
    lassign [$older getLocation] x y
    lappend changes "moved from [point_text $x $y] [$older getOrient]"
  }
  if {$changes eq {}} {
    return unchanged
  }
  return [join $changes ", "]
}

# Instances overlapping a window
proc instances_in {block window} {
  lassign $window wxlo wylo wxhi wyhi
  set found {}
  foreach inst [$block getInsts] {
    lassign [odb_box [$inst getBBox]] xlo ylo xhi yhi
    if {$xhi > $wxlo && $xlo < $wxhi && $yhi > $wylo && $ylo < $wyhi} {
      lappend found $inst
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Router pin access
# ----------------------------------------------------------------------------

# Same layers as the route pass
if {$run_access} {
  source flow/kit.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
  pin_access
}

# Preferred track lines by layer
proc preferred_tracks {} {
  global block
  set tracks {}
  foreach grid [$block getTrackGrids] {
    set layer [$grid getTechLayer]
    set patterns {}
    if {[$layer getDirection] eq "VERTICAL"} {
      for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
        lappend patterns [$grid getGridPatternX $i]
      }
      dict set tracks [$layer getName] [list x $patterns]
    } else {
      for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
        lappend patterns [$grid getGridPatternY $i]
      }
      dict set tracks [$layer getName] [list y $patterns]
    }
  }
  return $tracks
}

proc on_track {tracks layers axis value} {
  foreach layer $layers {
    if {![dict exists $tracks $layer]} {
      continue
    }
    lassign [dict get $tracks $layer] along patterns
    if {$along ne $axis} {
      continue
    }
    foreach pattern $patterns {
      lassign $pattern origin count step
      if {$value >= $origin && ($value - $origin) % $step == 0 && ($value - $origin) / $step < $count} {
        return 1
      }
    }
  }
  return 0
}

# The database holds the access points of all unique classes of a master
# pin together, and Tcl cannot read a point's class. A point counts as this
# instance's when it is its preferred one or lies on its tracks, which
# on-grid points of a class with another track offset do not.
proc access_points {iterm shapes} {
  global tracks access_index
  set inst      [$iterm getInst]
  lassign [$inst getLocation] lx ly
  set preferred [$iterm getPrefAccessPoints]
  set points    {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    if {![dict exists $access_index $mpin]} {
      continue
    }
    foreach entry [dict get $access_index $mpin] {
      lassign $entry point x y name upper
      set x [expr {$lx + $x}]
      set y [expr {$ly + $y}]
      set on_pin 0
      foreach shape $shapes {
        if {[lindex $shape 0] eq $name && [box_contains [lindex $shape 1] $x $y]} {
          set on_pin 1
          break
        }
      }
      if {!$on_pin} {
        continue
      }
      set layers [list $name $upper]
      set class  [expr {[on_track $tracks $layers x $x] && [on_track $tracks $layers y $y]}]
      lappend points [list $x $y $name [expr {[lsearch -exact $preferred $point] >= 0}] $class]
    }
  }
  return [lsort -unique $points]
}

set tracks       [preferred_tracks]
set access_index {}
foreach point [$block getAccessPoints] {
  set layer [$point getLayer]
  set upper [[$layer getUpperLayer] getUpperLayer]
  dict lappend access_index [$point getMPin] \
    [list $point {*}[$point getPoint] [$layer getName] [expr {$upper eq "NULL" ? "" : [$upper getName]}]]
}

# ----------------------------------------------------------------------------
# Pins to study
# ----------------------------------------------------------------------------

if {[file exists $pin_list]} {
  set stream [open $pin_list]
  set names  [split [string trim [read $stream]] \n]
  close $stream
} else {
  set names $pin_list
}

set studies {}
foreach name $names {
  set name [string trim $name]
  if {$name eq ""} {
    continue
  }
  set iterm [find_iterm $block $name]
  if {$iterm eq "NULL"} {
    puts "access_pins: no pin $name in $database"
    continue
  }
  set shapes [pin_shapes $iterm]
  lappend studies [list $name $iterm $shapes [bloat [shapes_bbox $shapes] $reach]]
}
if {$studies eq {} && !$scan_block} {
  puts "access_pins: no pin to study"
  exit 1
}

# ----------------------------------------------------------------------------
# Wires near the pins
# ----------------------------------------------------------------------------

# One pass over all nets
set nearby [lrepeat [llength $studies] {}]
foreach net [expr {$studies eq {} ? {} : [$block getNets]}] {
  if {[$net getSigType] in {POWER GROUND}} {
    set shapes {}
    foreach study $studies {
      lappend shapes {*}[special_shapes $net [lindex $study 3]]
    }
  } else {
    set shapes [wire_shapes $net]
  }
  if {$shapes eq {}} {
    continue
  }
  for {set i 0} {$i < [llength $studies]} {incr i} {
    set window [lindex $studies $i 3]
    foreach shape $shapes {
      if {[box_gap [lindex $shape 2] $window] == 0} {
        lset nearby $i [concat [lindex $nearby $i] [list [linsert $shape 0 [$net getName]]]]
      }
    }
  }
}

# A worker takes a pin into a kept net where a truncated segment end
# (extension 0) or a via origin lies in a pin shape on that metal layer.
# Ends with the default extension are listed but marked as not counted.
proc contacts {net_shapes pin_shapes} {
  set found {}
  foreach shape $net_shapes {
    lassign $shape kind layer box detail
    if {![string match M* $layer]} {
      continue
    }
    foreach pin_shape $pin_shapes {
      lassign $pin_shape pin_layer pin_box
      if {$pin_layer ne $layer} {
        continue
      }
      if {$kind eq "seg"} {
        lassign $detail x1 y1 x2 y2 begin_code end_code
        foreach {x y code} [list $x1 $y1 $begin_code $x2 $y2 $end_code] {
          if {[box_contains $pin_box $x $y]} {
            if {$code == 0} {
              lappend found [list $x $y $layer "segment end, truncated"]
            } elseif {$code < 0} {
              lappend found [list $x $y $layer "segment end, extended (not counted)"]
            } else {
              lappend found [list $x $y $layer "segment end, extension [um_text $code]"]
            }
          }
        }
      } elseif {$kind eq "via"} {
        lassign $detail via_name x y
        if {[box_contains $pin_box $x $y]} {
          lappend found [list $x $y $layer "via $via_name"]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Wire metal touching a pin
proc reaches {net_shapes pin_shapes} {
  foreach shape $net_shapes {
    lassign $shape kind layer box
    if {![string match M* $layer]} {
      continue
    }
    foreach pin_shape $pin_shapes {
      if {[lindex $pin_shape 0] eq $layer && [box_gap $box [lindex $pin_shape 1]] == 0} {
        return 1
      }
    }
  }
  return 0
}

# Shapes beside the pin
proc list_shapes {entries pin_shapes layers reach} {
  set order {}
  set found {}
  foreach entry $entries {
    lassign $entry net kind layer box detail
    if {$layer ni $layers} {
      continue
    }
    if {[string match *via $kind]} {
      set key [list $net $kind {*}$detail]
    } else {
      set key [list $net $kind $layer {*}$box]
    }
    if {![dict exists $found $key]} {
      lappend order $key
      dict set found $key [list {} 1e18 {} $box]
    }
    lassign [dict get $found $key] via_layers gap over first_box
    lappend via_layers $layer
    foreach pin_shape $pin_shapes {
      lassign $pin_shape pin_layer pin_box
      set distance [box_gap $box $pin_box]
      if {$pin_layer eq $layer} {
        set gap [expr {min($gap, $distance)}]
      } elseif {$distance == 0 && [overlap_area $box $pin_box] > 0} {
        lappend over "$layer over $pin_layer"
      }
    }
    dict set found $key [list $via_layers $gap $over $first_box]
  }
  set lines {}
  foreach key $order {
    lassign [dict get $found $key] via_layers gap over first_box
    set over [lsort -unique $over]
    if {$gap > $reach && $over eq {}} {
      continue
    }
    set gap_text -
    if {$gap < 1e17} {
      set gap_text [um_text $gap]
    }
    set net  [lindex $key 0]
    set kind [lindex $key 1]
    if {[string match *via $kind]} {
      lassign [lrange $key 2 end] via_name x y
      set where "$via_name at [point_text $x $y]"
    } elseif {$kind eq "patch"} {
      lassign $first_box x y
      set where "[lindex $key 2] origin [point_text $x $y]"
    } else {
      set where "[lindex $key 2] [box_text $first_box]"
    }
    lappend lines [format "  %-28s %-10s %-50s gap %-7s %s" $net $kind $where $gap_text [join $over ", "]]
  }
  return $lines
}

proc overlap_area {a b} {
  lassign $a axlo aylo axhi ayhi
  lassign $b bxlo bylo bxhi byhi
  set dx [expr {min($axhi, $bxhi) - max($axlo, $bxlo)}]
  set dy [expr {min($ayhi, $byhi) - max($aylo, $bylo)}]
  return [expr {$dx > 0 && $dy > 0 ? $dx * $dy : 0}]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set edited {}
foreach name $edited_names {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lappend edited $inst
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

for {set i 0} {$i < [llength $studies]} {incr i} {
  lassign [lindex $studies $i] name iterm shapes window
  set inst   [$iterm getInst]
  set master [$inst getMaster]
  set net    [$iterm getNet]
  set net_name [expr {$net eq "NULL" ? "(none)" : [$net getName]}]
  lassign [$inst getLocation] x y
  set inst_box [odb_box [$inst getBBox]]

  puts ""
  puts "== $name"
  puts [format "%-12s %s" net $net_name]
  puts [format "%-12s %s %s at %s, %s" instance [$master getName] [$inst getOrient] \
          [point_text $x $y] [string tolower [$inst getPlacementStatus]]]
  puts [format "%-12s %s" outline [box_text $inst_box]]
  if {$reference_block ne "NULL"} {
    set reference_area [instances_in $reference_block $inst_box]
    puts [format "%-12s %s" reference [instance_state $inst]]
  }

  # Edited cells
  set nearest ""
  set nearest_gap 1e18
  foreach cell $edited {
    set gap [box_gap $inst_box [odb_box [$cell getBBox]]]
    if {$gap < $nearest_gap} {
      set nearest_gap $gap
      set nearest [$cell getName]
    }
  }
  if {$nearest eq ""} {
    puts [format "%-12s %s" "edited cell" "none of the ECO's cells in this database"]
  } else {
    puts [format "%-12s %s um to %s" "edited cell" [um_text $nearest_gap] $nearest]
  }

  # Pin shapes
  puts "pin shapes"
  foreach shape $shapes {
    lassign $shape layer box
    puts [format "  %-4s %-42s %s" $layer [box_text $box] [size_text $box]]
  }

  # Router tiles
  set pin_box [shapes_bbox $shapes]
  if {$grid_x ne {}} {
    puts "router tiles"
    foreach offset $tile_offsets iteration {0 1 2} {
      puts [format "  iteration %d, offset %2d: %s" $iteration $offset [tile_edges_text $offset $pin_box]]
    }
  }

  # Access points
  set points [access_points $iterm $shapes]
  if {$points eq {}} {
    puts "access points: none in this database (ACCESS_PIN_ACCESS=1 computes them)"
  } else {
    puts "access points on the pin: x by layer and y; class points lie on this instance's tracks"
    set rows {}
    foreach point $points {
      lassign $point px py layer preferred class
      dict lappend rows [list $layer $py] [list $px [expr {$preferred || $class}]]
    }
    dict for {row row_points} $rows {
      lassign $row layer py
      set all   [lsort -integer [lmap item $row_points {lindex $item 0}]]
      set own_x [lsort -integer [lmap item $row_points {expr {[lindex $item 1] ? [lindex $item 0] : [continue]}}]]
      puts [format "  %-3s y %s: %2d points x %s to %s, %2d of the class%s" $layer [um_text $py] \
              [llength $all] [um_text [lindex $all 0]] [um_text [lindex $all end]] [llength $own_x] \
              [expr {$own_x eq {} ? "" : " at x [join [lmap x $own_x {um_text $x}] { }]"}]]
    }
    foreach point $points {
      lassign $point px py layer preferred class
      if {$preferred} {
        puts "  preferred here: $layer [point_text $px $py]"
      }
    }
    foreach offset $tile_offsets iteration {0 1 2} {
      set any   {}
      set class {}
      foreach point $points {
        lassign $point px py layer preferred in_class
        set tiles [point_tiles $offset $px $py]
        lappend any {*}$tiles
        if {$preferred || $in_class} {
          lappend class {*}$tiles
        }
      }
      puts [format "  iteration %d tiles: any %s, class %s" $iteration \
              [join [lsort -unique $any] ,] [join [lsort -unique $class] ,]]
    }
  }

  # Own wire
  set own {}
  set others {}
  foreach shape [lindex $nearby $i] {
    if {[lindex $shape 0] eq $net_name} {
      lappend own [lrange $shape 1 end]
    } else {
      lappend others $shape
    }
  }
  set own_contacts [contacts $own $shapes]
  set own_lines [list_shapes [lmap shape $own {linsert $shape 0 $net_name}] $shapes \
                   {M1 M2 M3 V1 V2} $reach]
  if {$own_lines eq {}} {
    puts "own wire: none within [um_text $reach] um"
  } else {
    puts "own wire within [um_text $reach] um"
    puts [join $own_lines \n]
  }
  if {$own_contacts eq {}} {
    puts "own wire lands on the pin: no"
  } else {
    puts "own wire lands on the pin at"
    foreach contact $own_contacts {
      lassign $contact cx cy layer kind
      set tiles {}
      foreach offset $tile_offsets {
        lappend tiles [join [point_tiles $offset $cx $cy] ,]
      }
      puts [format "  %-4s %-22s %-24s tiles %s" $layer [point_text $cx $cy] $kind [join $tiles " | "]]
    }
  }

  # A landing in a tile without an access point gives that worker a pin
  # with no access pattern. Points of any class bound the check from below.
  if {$points ne {} && $own_contacts ne {} && $grid_x ne {}} {
    puts "contacts in tiles without an access point"
    foreach offset $tile_offsets iteration {0 1 2} {
      foreach {set_name wanted} {any 0 class 1} {
        set served {}
        foreach point $points {
          lassign $point px py layer preferred class
          if {!$wanted || $preferred || $class} {
            lappend served {*}[point_tiles $offset $px $py]
          }
        }
        set bare {}
        foreach contact $own_contacts {
          lassign $contact cx cy layer kind
          if {[string match "*not counted*" $kind]} {
            continue
          }
          foreach tile [point_tiles $offset $cx $cy] {
            if {[lsearch -exact $served $tile] < 0} {
              lappend bare "$tile [point_text $cx $cy]"
            }
          }
        }
        set verdict [expr {$bare eq {} ? "none" : [join [lsort -unique $bare] {; }]}]
        puts [format "  iteration %d, points of %-5s %s" $iteration $set_name $verdict]
      }
    }
  }

  # Unreached terminals
  if {$net ne "NULL"} {
    set net_wire [wire_shapes $net]
    set unreached {}
    set terminals 0
    foreach other [$net getITerms] {
      if {[[$other getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      incr terminals
      if {![reaches $net_wire [pin_shapes $other]]} {
        lappend unreached "[[$other getInst] getName]/[[$other getMTerm] getName]"
      }
    }
    foreach bterm [$net getBTerms] {
      incr terminals
      if {![reaches $net_wire [bterm_shapes $bterm]]} {
        lappend unreached "PIN/[$bterm getName]"
      }
    }
    puts [format "net terminals %d, %d without a wire landing: %s" $terminals [llength $unreached] \
            [join [lrange $unreached 0 9] " "]]
  }

  # Other nets
  puts "other nets on [join $near_layers {, }] within [um_text $reach] um"
  set other_lines [list_shapes [lsort -index 0 $others] $shapes $near_layers $reach]
  if {$other_lines eq {}} {
    puts "  none"
  } else {
    puts [join $other_lines \n]
  }

  # Neighbours
  set beside [expr {round($beside_um * $dbu)}]
  lassign $inst_box ixlo iylo ixhi iyhi
  set area [list [expr {$ixlo - $beside}] [expr {$iylo - $row_height}] \
                 [expr {$ixhi + $beside}] [expr {$iyhi + $row_height}]]
  set reference_area {}
  if {$reference_block ne "NULL"} {
    set reference_area [instances_in $reference_block $area]
  }
  puts "instances within [um_text $beside] um and one row"
  foreach other [lsort -command {apply {{a b} {
      lassign [$a getLocation] ax ay
      lassign [$b getLocation] bx by
      expr {$ay != $by ? $by - $ay : $ax - $bx}}}} [instances_in $block $area]] {
    if {$other eq $inst} {
      continue
    }
    lassign [$other getLocation] ox oy
    set kind [expr {[is_fill_cell [$other getMaster]] ? "fill" : "cell"}]
    puts [format "  %-4s %-48s %-26s %-4s %-22s %s" $kind [$other getName] [[$other getMaster] getName] \
            [$other getOrient] [point_text $ox $oy] [instance_state $other]]
  }
  if {$reference_block ne "NULL"} {
    foreach older $reference_area {
      if {[$block findInst [$older getName]] eq "NULL"} {
        lassign [$older getLocation] ox oy
        puts [format "  gone %-48s %-26s %-4s %s" [$older getName] [[$older getMaster] getName] \
                [$older getOrient] [point_text $ox $oy]]
      }
    }
  }
}

# ============================================================================
# Block scan
# ============================================================================

if {!$scan_block} {
  exit
}

# Only terminals whose pin a tile edge meets can land outside their access
# points' tiles. Iterations 0 and 1 set up every worker, later ones only
# workers with a marker within 0.5 um (DRCSAFEDIST), so the router report's
# markers are counted for each tile found.
set grid_origin_x [lindex $grid_x 0]
set grid_origin_y [lindex $grid_y 0]
set grid_step_x   [expr {[lindex $grid_x 1] - $grid_origin_x}]
set grid_step_y   [expr {[lindex $grid_y 1] - $grid_origin_y}]
set drc_reach     [expr {round(0.5 * $dbu)}]

proc edge_between {origin step count offset low high} {
  global tile_size
  set k [expr {int(ceil(double($low - $origin) / $step))}]
  set k [expr {$k + (($offset - $k) % $tile_size + $tile_size) % $tile_size}]
  if {$k < 1 || $k >= $count} {
    return 0
  }
  return [expr {$origin + $k * $step <= $high}]
}

proc tile_box {offset tile} {
  global grid_origin_x grid_origin_y grid_step_x grid_step_y grid_x grid_y tile_size block
  lassign [split $tile /] tx ty
  set die [odb_box [$block getDieArea]]
  set xlo [expr {$tx <= 0 ? [lindex $die 0] : $grid_origin_x + $tx * $grid_step_x}]
  set ylo [expr {$ty <= 0 ? [lindex $die 1] : $grid_origin_y + $ty * $grid_step_y}]
  set xhi [expr {$tx + $tile_size >= [llength $grid_x] ? [lindex $die 2] : $grid_origin_x + ($tx + $tile_size) * $grid_step_x}]
  set yhi [expr {$ty + $tile_size >= [llength $grid_y] ? [lindex $die 3] : $grid_origin_y + ($ty + $tile_size) * $grid_step_y}]
  return [list $xlo $ylo $xhi $yhi]
}

set marker_boxes {}
if {$markers ne "" && [file exists $markers]} {
  set stream [open $markers]
  foreach line [split [read $stream] \n] {
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2]} {
      lappend marker_boxes [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
    }
  }
  close $stream
}

set crossed 0
set unsure  0
set found   {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set net_wire {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set shapes [pin_shapes $iterm]
    if {$shapes eq {}} {
      continue
    }
    lassign [shapes_bbox $shapes] xlo ylo xhi yhi
    set offsets {}
    foreach offset $tile_offsets {
      if {[edge_between $grid_origin_x $grid_step_x [llength $grid_x] $offset $xlo $xhi] ||
          [edge_between $grid_origin_y $grid_step_y [llength $grid_y] $offset $ylo $yhi]} {
        lappend offsets $offset
      }
    }
    if {$offsets eq {}} {
      continue
    }
    incr crossed
    if {$net_wire eq {}} {
      set net_wire [wire_shapes $net]
    }
    set pin_box [list $xlo $ylo $xhi $yhi]
    set near {}
    foreach shape $net_wire {
      if {[box_gap [lindex $shape 2] $pin_box] == 0} {
        lappend near $shape
      }
    }
    set landing {}
    foreach contact [contacts $near $shapes] {
      if {![string match "*not counted*" [lindex $contact 3]]} {
        lappend landing $contact
      }
    }
    if {$landing eq {}} {
      continue
    }
    set points [access_points $iterm $shapes]
    foreach offset $offsets {
      set iteration [lsearch -exact $tile_offsets $offset]
      set served {}
      set other  {}
      foreach point $points {
        lassign $point px py layer preferred class
        if {$preferred || $class} {
          lappend served {*}[point_tiles $offset $px $py]
        } else {
          lappend other {*}[point_tiles $offset $px $py]
        }
      }
      foreach contact $landing {
        lassign $contact cx cy layer kind
        foreach tile [point_tiles $offset $cx $cy] {
          if {[lsearch -exact $served $tile] >= 0} {
            continue
          }
          if {[lsearch -exact $other $tile] >= 0} {
            incr unsure
            continue
          }
          set reach_box [bloat [tile_box $offset $tile] $drc_reach]
          set count 0
          foreach marker $marker_boxes {
            if {[box_gap $marker $reach_box] == 0} {
              incr count
            }
          }
          lappend found [list $iteration $tile [$inst getName]/[[$iterm getMTerm] getName] [$net getName] \
                           [[$inst getMaster] getName] $layer [point_text $cx $cy] $kind $count]
        }
      }
    }
  }
}

puts ""
puts "== block scan"
puts "terminals met by a tile edge of iterations 0 to 2: $crossed"
puts "wire landings in a tile with access points of other classes only, not listed: $unsure"
puts "wire landings in a tile without any access point of the pin: [llength [lsort -unique $found]]"
if {$markers ne ""} {
  puts "markers read from $markers: [llength $marker_boxes]"
}
foreach entry [lsort -unique $found] {
  lassign $entry iteration tile pin net master layer point kind count
  set marked [expr {$markers eq "" ? "" : "markers within 0.5 um: $count"}]
  puts [format "  iteration %d tile %-8s %-56s %-12s %-22s %-3s %-22s %-28s %s" $iteration $tile $pin $net \
          $master $layer $point $kind $marked]
}
