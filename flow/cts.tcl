# ============================================================================
# cts.tcl
# Clock trees and timing repair at both corners
# ============================================================================

source flow/kit.tcl
source flow/backend.tcl

read_db build/flow/scan_stitch.odb
read_corner_liberty [stage_corners]
read_sdc constraints/func_hi.sdc
set_flow_routing
set_flow_dont_use

set block [ord::get_db_block]

# Clock wires are estimated on M5, which they mostly take; the platform's
# figure is an M2-like 51 ohm/um.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before their flops. They leave their nets here and are hung on a leaf
# of their stage gate's register tree once it is built.
set sram_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    dict set sram_nets $inst [$pin getNet]
    $pin disconnect
  }
}

# ----------------------------------------------------------------------------
# Clock muxes
# ----------------------------------------------------------------------------

# The wrappers' NAND2xp5 cells cannot drive the tree's root buffer: at SS the
# core mux alone took 330 ps with 250 ps slews. All cells of both test muxes
# are upsized alike, so that their rise and fall stay matched.
set mux_master [[ord::get_db] findMaster NAND2x2_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  if {[regexp {^u_clock_control\.u_(core|reg)_mux\.u_(nand_a|nand_b|out)$} [$inst getName]]} {
    $inst swapMaster $mux_master
  }
}
detailed_placement

# The tree builder moves a root driver toward its sinks, which took the core
# mux output 100 um away from its inputs. The muxes are held in place.
set mux_cells {}
foreach inst [$block getInsts] {
  if {[string match u_clock_control.u_*_mux.* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    lappend mux_cells $inst
  }
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

set clock_buffers [list BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL]
set root_buffer   BUFx16f_ASAP7_75t_SL

set core_root [[[$block findInst u_clock_control.u_core_mux.u_out] findITerm Y] getNet]
set reg_root  [[[$block findInst u_clock_control.u_reg_mux.u_out] findITerm Y] getNet]

clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $root_buffer \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -repair_clock_nets

foreach inst $mux_cells {
  $inst setPlacementStatus PLACED
}

# Nets below a gate's output through the tree's buffers, by depth
proc tree_levels {root} {
  set levels [list [list $root]]
  while 1 {
    set next {}
    foreach net [lindex $levels end] {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getIoType] eq "INPUT" && [string match BUF* [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    if {[llength $next] == 0} {
      return $levels
    }
    lappend levels $next
  }
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  error "[$net getName] has no driver"
}

# Each SRAM gets a buffer of its own beside its clock pin, driven from the
# nearest net one level above the leaves, so that it sits as deep in the tree
# as the flops of its gate and its long wire is not on a leaf.
set sram_buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
set sram_index 0
set dbu [$block getDbUnitsPerMicron]
dict for {inst net} $sram_nets {
  set pin  [$inst findITerm clk]
  set box  [$pin getBBox]
  set px   [expr {([$box xMin] + [$box xMax]) / 2}]
  set py   [expr {([$box yMin] + [$box yMax]) / 2}]
  set levels [tree_levels $net]
  set candidates [lindex $levels [expr {max(0, [llength $levels] - 2)}]]
  set best {}
  set best_distance inf
  foreach candidate $candidates {
    lassign [driver_location $candidate] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block $sram_buffer_master clkbuf_sram_$sram_index]
  set local  [odb::dbNet_create $block clknet_sram_$sram_index]
  $local setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $local
  set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
  $buffer setLocation [expr {$px + $side * 3 * $dbu}] $py
  $buffer setPlacementStatus PLACED
  $pin connect $local
  puts [format "cts: %s from %s, %.1f um away, level %d of %d" [$inst getName] [$best getName] \
    [expr {$best_distance / double($dbu)}] [expr {max(0, [llength $levels] - 2)}] [llength $levels]]
  incr sram_index
}
global_connect

# Every cell that the tree builder added must be one of the SLVT buffers
set tree_cells 0
foreach inst [$block getInsts] {
  if {[string match clk* [$inst getName]]} {
    incr tree_cells
    if {![string match BUFx*_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      error "clock tree cell [$inst getName] is a [[$inst getMaster] getName]"
    }
  }
}
puts "cts: $tree_cells clock tree buffers"

detailed_placement

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# The port delays count from the registers' mean arrival once the tree exists
set ::clock_tree_built 1
source constraints/func_hi.sdc
estimate_parasitics -placement

file mkdir build/flow/reports
report_corner_slack "cts, before repair"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

if {[repair_enabled]} {
  repair_design
  repair_timing -setup -setup_margin 10 -max_passes 3 -repair_tns 20 -skip_last_gasp
  repair_timing -hold -hold_margin 10 -max_buffer_percent 20
  detailed_placement
}
check_placement -verbose

estimate_parasitics -placement
report_corner_slack "cts, after repair"
report_clock_insertion "cts, SS" [port_register_pins]
report_design_area

write_db build/flow/cts.odb
