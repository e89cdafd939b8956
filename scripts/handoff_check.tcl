# ============================================================================
# handoff_check.tcl
# Checks of the hand-off views after they are written
# ============================================================================

# HANDOFF_CHECK names the view and HANDOFF_DIR the folder. The gds, sdc and
# views checks run in openroad, the liberty check in sta, and the spef, pins
# and insertion checks in tclsh.

set view    $::env(HANDOFF_CHECK)
set out_dir $::env(HANDOFF_DIR)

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

proc finish {label} {
  global failures
  if {$failures} {
    puts "$label: $failures checks failed"
    exit 1
  }
  puts "$label: all checks passed"
  exit 0
}

proc read_text {file} {
  set stream [open $file]
  set text   [read $stream]
  close $stream
  return $text
}

proc timed {slack} {
  return [expr {[string is double -strict $slack] && abs($slack) < 1e6}]
}

# Core clock port of each functional mode
set core_ports {func_hi pll_a_clk func_lo pll_b_clk}

# Nominal voltage and temperature of the first cell library of each corner
set corner_conditions {ss {0.63 100} tt {0.7 25} ff {0.77 0}}

# First value of the cell_rise table of the timing group of a type on a pin
# of a written model
proc model_value {text pin type} {
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    return ""
  }
  set end   [string first "    pin(" $text [expr {$start + 1}]]
  set group [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  set pattern "timing_type : $type;\\s+cell_rise\\(\\w+\\) .\\s+(?:index_1\\(\[^)\]*\\);\\s+)?values\\(.(\[-0-9.\]+)"
  if {[regexp $pattern $group -> value]} {
    return $value
  }
  return ""
}

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# Every instance of the database must be placed in the top cell, so a GDS
# left from another database fails.
proc check_gds {} {
  global out_dir
  read_db $out_dir/dcs_top.odb
  set expected {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict incr expected [[$inst getMaster] getName]
  }

  set stream [open $out_dir/dcs_top.gds rb]
  set data   [read $stream]
  close $stream
  set size [string length $data]

  # Records STRNAME (6), SNAME (18) and ENDLIB (4)
  set structures {}
  set placed     {}
  set current    ""
  set position   0
  while {$position + 4 <= $size} {
    binary scan $data @${position}Sucu length type
    if {$length < 4 || $type == 4} {
      break
    }
    if {$type == 6 || $type == 18} {
      set name [string trimright \
        [string range $data [expr {$position + 4}] [expr {$position + $length - 1}]] "\0"]
      if {$type == 6} {
        set current $name
        lappend structures $name
      } elseif {$current eq "dcs_top"} {
        dict incr placed $name
      }
    }
    incr position $length
  }

  judge [expr {"dcs_top" in $structures}] "gds: top cell dcs_top among [llength $structures] cells"

  set missing {}
  set count   0
  dict for {master number} $expected {
    set found [expr {[dict exists $placed $master] ? [dict get $placed $master] : 0}]
    if {$found != $number} {
      lappend missing "$master $found of $number"
    }
    incr count $number
  }
  judge [expr {[llength $missing] == 0}] \
    "gds: $count instances of [dict size $expected] cells as in the database [lrange $missing 0 4]"
  finish "handoff gds"
}

# ----------------------------------------------------------------------------
# SPEF
# ----------------------------------------------------------------------------

proc check_spef {} {
  global out_dir
  set extracted 0
  regexp {Extract (\d+) nets} [read_text $out_dir/logs/extract.log] -> extracted

  set stream [open $out_dir/dcs_top.spef]
  set header {}
  set nets   0
  while {[gets $stream line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      incr nets
    } elseif {$nets == 0 && [string match {\*[A-Z]*} $line]} {
      lappend header $line
    }
  }
  close $stream
  set header [join $header \n]

  judge [regexp {\*DESIGN "dcs_top"} $header] "spef: design dcs_top"
  judge [regexp {\*T_UNIT .*\*C_UNIT .*\*R_UNIT } $header] "spef: units of time, capacitance and resistance"
  judge [expr {$nets > 0 && $nets == $extracted}] "spef: $nets nets of $extracted extracted"
  finish "handoff spef"
}

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

proc check_liberty {} {
  global out_dir core_ports corner_conditions
  set mode   $::env(HANDOFF_MODE)
  set corner $::env(HANDOFF_CORNER)
  set name   dcs_top_${mode}_$corner
  set file   $out_dir/$name.lib
  set text   [read_text $file]

  read_liberty $file
  set cell [get_lib_cells -quiet $name/dcs_top]
  judge [expr {$cell ne ""}] "liberty $name: reads back with cell dcs_top"
  if {$cell eq ""} {
    finish "handoff liberty"
  }

  lassign [dict get $corner_conditions $corner] voltage temperature
  regexp {nom_voltage\s+:\s+([0-9.]+)} $text -> model_voltage
  regexp {nom_temperature\s+:\s+([-0-9.]+)} $text -> model_temperature
  judge [expr {$model_voltage == $voltage && $model_temperature == $temperature}] \
    "liberty $name: corner $corner at $model_voltage V and $model_temperature C"

  # Arcs by the port they end at
  set checks {}
  set arcs   {}
  foreach arc_set [$cell timing_arc_sets] {
    set to   [[$arc_set to] name]
    set from [$arc_set from]
    set from [expr {$from eq "NULL" ? "" : [$from name]}]
    set role [$arc_set role]
    dict lappend arcs $to [list $from $role]
    if {$role in {setup recovery}} {
      dict set checks $to max 1
    } elseif {$role in {hold removal}} {
      dict set checks $to min 1
    }
  }

  # Every port that the project constraints time needs its arcs. Clock ports
  # and ports held constant have none.
  set ports   0
  set wrong   {}
  set untimed {}
  foreach line [split [string trim [read_text $out_dir/logs/$name.ports]] \n] {
    lassign $line port direction slack_max slack_min clock value
    if {$direction in {power ground}} {
      continue
    }
    incr ports
    set lib_port [$cell find_liberty_port $port]
    if {$lib_port eq "NULL" || [sta::liberty_port_direction $lib_port] ne $direction} {
      lappend wrong $port
    } elseif {$clock || $value in {0 1}} {
      continue
    } elseif {$direction eq "input"} {
      if {[timed $slack_max] && ![dict exists $checks $port max]} {
        lappend untimed "$port setup"
      }
      if {[timed $slack_min] && ![dict exists $checks $port min]} {
        lappend untimed "$port hold"
      }
    } elseif {[timed $slack_max] && ![dict exists $arcs $port]} {
      lappend untimed "$port delay"
    }
  }
  judge [expr {$ports > 0 && [llength $wrong] == 0}] \
    "liberty $name: $ports signal ports with their directions [lrange $wrong 0 4]"
  judge [expr {[llength $untimed] == 0}] \
    "liberty $name: every timed port has its arcs [lrange $untimed 0 4]"

  # Interfaces on their own clocks
  set core_port [dict get $core_ports $mode]
  set expected [list \
    res_valid      "$core_port setup" \
    res_valid      "$core_port hold" \
    {res_data[0]}  "$core_port setup" \
    {evt_valid[0]} "$core_port {Reg Clk to Q}" \
    {evt_data[0]}  "$core_port {Reg Clk to Q}" \
    res_ready      "$core_port {Reg Clk to Q}" \
    host_req       "reg_clk setup" \
    host_ack       "reg_clk {Reg Clk to Q}" \
    $core_port     "{} {max clock tree path}" \
    $core_port     "{} {min clock tree path}"]
  foreach {port arc} $expected {
    lassign $arc from role
    judge [expr {[dict exists $arcs $port] && $arc in [dict get $arcs $port]}] \
      "liberty $name: $port has $role from [expr {$from eq "" ? "itself" : $from}]"
  }
  puts "FIGURE liberty_${name}_insertion_ps [model_value $text $core_port max_clock_tree_path]"
  finish "handoff liberty"
}

# ----------------------------------------------------------------------------
# SDC
# ----------------------------------------------------------------------------

proc check_sdc {} {
  global out_dir
  set mode $::env(HANDOFF_MODE)
  set file $out_dir/dcs_top_$mode.sdc
  set text [read_text $file]

  judge [expr {![regexp -line {^\s*source\M} $text]}] "sdc $mode: sources no file"
  judge [expr {![string match *reference_pin* $text]}] "sdc $mode: names no reference pin"
  judge [expr {![string match *at_mean_arrival* $text]}] "sdc $mode: calls no procedure of its own"

  uplevel #0 {
    source flow/kit.tcl
    source flow/backend.tcl
  }
  read_db $out_dir/dcs_top.odb
  read_corner_liberty slow
  read_spef $out_dir/dcs_top.spef
  read_sdc $file
  judge [expr {[info commands at_mean_arrival] eq ""}] "sdc $mode: reads without the sign-off procedures"

  set recorded {}
  foreach line [split [string trim [read_text $out_dir/logs/sdc_$mode.slacks]] \n] {
    if {[lindex $line 0] eq "clocks"} {
      set recorded_clocks [lindex $line 1]
    } else {
      dict set recorded [lindex $line 1] [lrange $line 2 3]
    }
  }

  set clocks {}
  set ideal  {}
  foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
    if {![$clock is_propagated]} {
      lappend ideal [get_name $clock]
    }
  }
  judge [expr {[lsort $clocks] eq $recorded_clocks}] "sdc $mode: clocks $clocks"
  judge [expr {[llength $ideal] == 0}] "sdc $mode: every clock propagated $ideal"

  # The project constraints count from the late or early latency of one
  # register near the mean, with its common path credit, and the written ones
  # from the mean itself. They differ by about half the early to late spread
  # of the latency plus that register's distance from the mean.
  set tolerance 40.0
  set compared  0
  set worst     0.0
  set apart     {}
  foreach port [get_ports *] {
    set label [get_full_name $port]
    set now   [list [get_property $port slack_max] [get_property $port slack_min]]
    foreach before [dict get $recorded $label] after $now side {max min} {
      if {[timed $before] != [timed $after]} {
        lappend apart "$label $side $before $after"
      } elseif {[timed $before]} {
        incr compared
        set difference [expr {abs($after - $before)}]
        set worst      [expr {max($worst, $difference)}]
        if {$difference > $tolerance} {
          lappend apart "$label $side $before $after"
        }
      }
    }
  }
  puts [format "FIGURE sdc_%s_port_slack_difference_ps %.2f" $mode $worst]
  judge [expr {$compared > 0 && [llength $apart] == 0}] \
    [format "sdc %s: %d port slacks within %.0f ps of the project constraints, largest %.1f ps %s" \
       $mode $compared $tolerance $worst [lrange $apart 0 3]]
  finish "handoff sdc"
}

# ----------------------------------------------------------------------------
# East pin order
# ----------------------------------------------------------------------------

# North to south, channel by channel: the valid bit, then data bits 0 to 63
proc check_pins {} {
  global out_dir
  set expected {}
  for {set channel 0} {$channel < 8} {incr channel} {
    lappend expected "evt_valid\[$channel\]"
    for {set bit 0} {$bit < 64} {incr bit} {
      lappend expected "evt_data\[[expr {64 * $channel + $bit}]\]"
    }
  }

  set names  {}
  set layers {}
  set north  1e9
  set sorted 1
  foreach line [split [string trim [read_text $out_dir/east_pin_order.txt]] \n] {
    if {[string match #* $line] || [string match order* $line]} {
      continue
    }
    lassign $line order name layer y
    lappend names $name
    dict incr layers $layer
    if {$y >= $north} {
      set sorted 0
    }
    set north $y
  }

  judge [expr {$names eq $expected}] "pins: [llength $names] east pins in channel order"
  judge [expr {[dict keys $layers] eq "M6"}] "pins: all on M6 ($layers)"
  judge $sorted "pins: listed north to south"
  finish "handoff pins"
}

# ----------------------------------------------------------------------------
# Clock insertion reports
# ----------------------------------------------------------------------------

# The reports are hand-off data, so a missed limit is listed and passes. A
# mode that was not measured fails.
proc check_insertion {} {
  global out_dir
  set text [read_text $out_dir/logs/clock_insertion.log]
  foreach mode {func_hi func_lo} {
    judge [regexp "CHECK PASS $mode: every sink timed" $text] "insertion $mode: every sink timed"
    foreach report [list insertion_$mode.rpt skew_$mode.rpt] {
      set file $out_dir/reports/$report
      judge [expr {[file exists $file] && [regexp {Core clock insertion} [read_text $file]]}] \
        "insertion $mode: $report written"
    }
  }
  judge [regexp {FIGURE insertion_mean_difference_ps} $text] "insertion: both modes measured"
  foreach line [split $text \n] {
    if {[regexp {^CHECK FAIL (.*)} $line -> limit]} {
      puts "LIMIT MISSED $limit"
    }
  }
  finish "handoff insertion"
}

# ----------------------------------------------------------------------------
# All views together
# ----------------------------------------------------------------------------

# The abstract, read alone, and every model must show the same pins and
# area, and each model must be slower at SS than at TT and at TT than at FF.
proc check_views {} {
  global out_dir core_ports
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
  read_lef $out_dir/dcs_top.lef
  set master    [[ord::get_db] findMaster dcs_top]
  set dbu       [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set lef_area  [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set lef_ports {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend lef_ports [$mterm getName]
    }
  }
  set lef_ports [lsort $lef_ports]

  # The models of both modes name the same cell, which the timer would
  # compare arc by arc as if they were corners of one library.
  suppress_message STA 1111

  foreach mode {func_hi func_lo} {
    set core_port [dict get $core_ports $mode]
    set insertion {}
    set delay     {}
    foreach corner {ss tt ff} {
      set name dcs_top_${mode}_$corner
      set text [read_text $out_dir/$name.lib]
      read_liberty $out_dir/$name.lib
      set cell [get_lib_cells $name/dcs_top]

      set ports {}
      foreach port [get_lib_pins $name/dcs_top/*] {
        if {![$port is_bus] && [get_name $port] ni {VDD VSS}} {
          lappend ports [get_name $port]
        }
      }
      judge [expr {[lsort $ports] eq $lef_ports}] \
        "views: $name has the [llength $lef_ports] signal pins of the abstract"
      set area [get_property $cell area]
      judge [expr {abs($area - $lef_area) < 0.01}] \
        [format "views: %s area %.3f um2, abstract %.3f um2" $name $area $lef_area]

      lappend insertion [model_value $text $core_port max_clock_tree_path]
      lappend delay     [model_value $text {evt_valid[0]} rising_edge]
    }
    foreach values [list $insertion $delay] quantity [list "insertion at $core_port" \
                                                         "clock to evt_valid\[0\]"] {
      lassign $values slow typical fast
      judge [expr {$fast ne "" && $slow > $typical && $typical > $fast}] \
        "views: $mode $quantity falls from SS to FF ($values ps)"
    }
  }

  foreach mode {func_hi func_lo scan_shift} {
    judge [file exists $out_dir/dcs_top_$mode.sdc] "views: constraints of $mode"
  }
  finish "handoff views"
}

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------

if {[info commands check_$view] eq ""} {
  error "unknown view $view"
}
check_$view
