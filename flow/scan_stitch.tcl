# ============================================================================
# scan_stitch.tcl
# Eight scan chains stitched by placement
# ============================================================================

source flow/kit.tcl

read_db build/flow/detail_place.odb
read_slow_liberty
read_sdc constraints/func_hi.sdc
set_flow_routing
set_flow_dont_use

set db       [ord::get_db]
set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set flavour  [primary_flavour]
set chains   8

# ----------------------------------------------------------------------------
# Scan flops by clock domain
# ----------------------------------------------------------------------------

set reg_clock_net  [[[$block findInst u_clock_control.u_reg_mux.u_out] findITerm Y] getNet]
set reg_patterns   {u_host_port.* u_clock_control.u_rst_reg.*}

set reg_flops  {}
set core_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set on_reg_clock [expr {[[$inst findITerm CLK] getNet] eq $reg_clock_net}]
  set reg_named 0
  foreach pattern $reg_patterns {
    if {[string match $pattern [$inst getName]]} {
      set reg_named 1
    }
  }
  if {$on_reg_clock != $reg_named} {
    error "[$inst getName]: reg_clk connection and name disagree"
  }
  if {$reg_named} {
    lappend reg_flops $inst
  } else {
    lappend core_flops $inst
  }
}

# ----------------------------------------------------------------------------
# Placement order
# ----------------------------------------------------------------------------

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine through horizontal stripes from the south edge up. A stripe of
# 3.24 um (12 rows) about balances the wire along the stripes against the
# zigzag inside them for this flop density.
proc serpentine {instances} {
  global dbu
  set stripe [expr {round(3.24 * $dbu)}]
  set keyed {}
  foreach inst $instances {
    lassign [center_of $inst] x y
    set band [expr {$y / $stripe}]
    set along [expr {$band % 2 == 0 ? $x : -$x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach item [lsort -command compare_keys $keyed] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc compare_keys {a b} {
  foreach index {0 1} {
    set difference [expr {[lindex $a $index] - [lindex $b $index]}]
    if {$difference != 0} {
      return [expr {$difference < 0 ? -1 : 1}]
    }
  }
  return 0
}

# A synchronizer's first stage is followed straight by its second stage, so
# that its output feeds nothing but that flop and no chain can end on it.
proc first_stage {inst} {
  set name [$inst getName]
  return [expr {([string match *sync*stage_q* $name] || [string match *u_rst_*stage_q* $name])
                && [regexp {stage_q\\?\[0\\?\]} $name]}]
}

proc second_stage_of {inst} {
  set name [$inst getName]
  regsub {stage_q(\\?)\[0(\\?)\]} $name {stage_q\1[1\2]} name
  set second [[ord::get_db_block] findInst $name]
  if {$second eq "NULL"} {
    error "no second stage beside [$inst getName]"
  }
  return $second
}

proc pair_synchronizers {ordered} {
  set seconds {}
  foreach inst $ordered {
    if {[first_stage $inst]} {
      dict set seconds [second_stage_of $inst] 1
    }
  }
  set paired {}
  foreach inst $ordered {
    if {[dict exists $seconds $inst]} {
      continue
    }
    lappend paired $inst
    if {[first_stage $inst]} {
      lappend paired [second_stage_of $inst]
    }
  }
  if {[llength $paired] != [llength $ordered]} {
    error "a synchronizer's stages sit in different clock domains"
  }
  return $paired
}

set reg_order  [pair_synchronizers [serpentine $reg_flops]]
set core_order [pair_synchronizers [serpentine $core_flops]]

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Chain 0 starts with the reg_clk flops. The core flops are cut into equal
# runs, and a cut that would end a chain on a first stage moves one flop on.
set total  [expr {[llength $reg_order] + [llength $core_order]}]
set target [expr {int(ceil(double($total) / $chains))}]

set chain_flops {}
set position 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set take [expr {$chain == 0 ? $target - [llength $reg_order] : $target}]
  if {$chain == $chains - 1} {
    set last [expr {[llength $core_order] - 1}]
  } else {
    set last [expr {min($position + $take, [llength $core_order]) - 1}]
    if {[first_stage [lindex $core_order $last]]} {
      incr last
    }
  }
  set run [lrange $core_order $position $last]
  set position [expr {$last + 1}]
  if {$chain == 0} {
    lappend chain_flops [concat $reg_order $run]
  } else {
    lappend chain_flops $run
  }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc port_location {port} {
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set core_box  [$block getCoreArea]
proc inside_core {x y} {
  global core_box dbu
  set margin [expr {2 * $dbu}]
  set x [expr {max([$core_box xMin] + $margin, min([$core_box xMax] - $margin, $x))}]
  set y [expr {max([$core_box yMin] + $margin, min([$core_box yMax] - $margin, $y))}]
  return [list $x $y]
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_$flavour]
set latch_master  [$db findMaster DLLx1_ASAP7_75t_$flavour]
set lockup        {}

for {set chain 0} {$chain < $chains} {incr chain} {
  set flops [lindex $chain_flops $chain]

  # Input buffer at the scan_in pin
  set port      [$block findBTerm "scan_in\[$chain\]"]
  set buffer    [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  set in_net    [$port getNet]
  set from_net  [odb::dbNet_create $block scan_in_buffered_$chain]
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm Y] connect $from_net
  place_near $buffer {*}[inside_core {*}[port_location $port]]

  foreach inst $flops {
    # reg_clk to core_clk: lockup latch on the reg_clk tree, open while the
    # clock is low, so the last reg bit is held for half a shift cycle
    if {$chain == 0 && $inst eq [lindex $flops [llength $reg_order]]} {
      set previous [lindex $flops [expr {[llength $reg_order] - 1}]]
      set lockup   [odb::dbInst_create $block $latch_master u_scan_lockup]
      [$lockup findITerm D]   connect $from_net
      [$lockup findITerm CLK] connect $reg_clock_net
      set from_net [odb::dbNet_create $block scan_lockup_q]
      [$lockup findITerm Q]   connect $from_net
      lassign [center_of $previous] x0 y0
      lassign [center_of $inst] x1 y1
      place_near $lockup [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
    }
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      error "[$inst getName] has SI connected already"
    }
    $scan_input connect $from_net
    set from_net [output_net $inst QN]
  }

  # scan_out: the RTL ties the port's buffer low; the chain takes it over
  set port   [$block findBTerm "scan_out\[$chain\]"]
  set driver {}
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "scan_out\[$chain\] is not driven by a port buffer"
  }
  set tie_input [$driver findITerm A]
  set tie_net   [$tie_input getNet]
  set tie_driver ""
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie_driver [[$iterm getInst] getMaster]
    }
  }
  if {![string match TIELO* [$tie_driver getName]]} {
    error "scan_out\[$chain\] buffer input is not tied low"
  }
  $tie_input disconnect
  $tie_input connect $from_net
}

global_connect

# ----------------------------------------------------------------------------
# Scan enable and long scan wires
# ----------------------------------------------------------------------------

# Case analysis holds scan_enable in this mode, and repair leaves a constant
# net alone. Lifted here, so the enable gets a buffer tree and the scan
# ports their repeaters.
unset_case_analysis [get_ports scan_enable]
estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

file mkdir build/flow/reports
set report [open build/flow/reports/scan_chains.txt w]
puts $report "# chain length inversions lockup_after (then one flop per line, scan_in first)"
set on_chains 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set flops [lindex $chain_flops $chain]
  set after [expr {$chain == 0 ? [llength $reg_order] : 0}]
  puts $report "chain $chain length [llength $flops] inversions [llength $flops] lockup_after $after"
  foreach inst $flops {
    puts $report "  [$inst getName]"
  }
  incr on_chains [llength $flops]
  if {[first_stage [lindex $flops end]]} {
    error "chain $chain ends on a synchronizer's first stage"
  }
  puts "scan_stitch: chain $chain, [llength $flops] flops, ends on [[lindex $flops end] getName]"
}
close $report

if {$on_chains != [llength $reg_flops] + [llength $core_flops]} {
  error "chains hold $on_chains flops of [expr {[llength $reg_flops] + [llength $core_flops]}]"
}
puts "scan_stitch: $on_chains flops on $chains chains, [llength $reg_order] reg_clk flops lead chain 0"

write_db build/flow/scan_stitch.odb
