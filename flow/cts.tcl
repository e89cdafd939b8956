# ============================================================================
# cts.tcl
# Clock trees and timing repair at both corners
# ============================================================================

source flow/kit.tcl
source flow/backend.tcl

read_db build/flow/scan_stitch.odb

# One corner a session: with both loaded, the generated core clock took
# latencies of both, and repair chased misses that sign-off does not see.
# Hold at FF is repaired in the stage cts_hold.
read_corner_liberty slow
read_sdc constraints/func_hi.sdc
set_flow_routing
set_flow_dont_use

set block [ord::get_db_block]

# Clock wires are estimated on M5, which they mostly take; the platform's
# figure is an M2-like 51 ohm/um.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# SRAM clock gates
# ----------------------------------------------------------------------------

# Each SRAM gets a clone of its stage clock gate beside its clock pin, so
# that the pin hangs on a gate that the tree reaches like any other sink.
# Hung on a leaf of the shared gate's tree, the SRAMs arrived up to 160 ps
# late (run 4). Built as sinks of that tree, they stretched it over both
# macro columns and took the branch flops 230 ps late with them.
set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_SL]
set dbu [$block getDbUnitsPerMicron]
set sram_index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin  [$inst findITerm clk]
  set net  [$pin getNet]
  set gate {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "[$inst getName] is not clocked by a clock gate"
  }

  set clone [odb::dbInst_create $block $gate_master clkgate_sram_$sram_index]
  foreach input {CLK ENA SE} {
    [$clone findITerm $input] connect [[$gate findITerm $input] getNet]
  }
  set local [odb::dbNet_create $block clknet_sram_$sram_index]
  $local setSigType CLOCK
  $pin disconnect
  [$clone findITerm GCLK] connect $local
  $pin connect $local

  set box  [$pin getBBox]
  set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
  $clone setLocation [expr {([$box xMin] + [$box xMax]) / 2 + $side * 3 * $dbu}] \
                     [expr {([$box yMin] + [$box yMax]) / 2}]
  $clone setPlacementStatus PLACED
  puts "cts: [$inst getName] on its own copy of [$gate getName]"
  incr sram_index
}
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Clock muxes
# ----------------------------------------------------------------------------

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

# Clusters of up to 30 sinks within 60 um brought the port registers from
# 38 to 26 ps of the mean arrival, against the default 20 within 50 um, at
# the same insertion.
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $root_buffer \
  -sink_clustering_enable \
  -sink_clustering_size 30 \
  -sink_clustering_max_diameter 60 \
  -dont_use_dummy_load \
  -repair_clock_nets

foreach inst $mux_cells {
  $inst setPlacementStatus PLACED
}

# The tree builder gives each PLL port a tree of its own, which put two
# BUFx16f (33 ps at SS) between the port and the PLL clock gate, whose only
# load it is (run 5). The gates sit under the clock pins, so the ports drive
# them directly; the select synchronizers keep their own buffers.
set port_buffers {}
foreach port {pll_a_clk pll_b_clk} {
  set gate  [$block findInst u_clock_control.u_gate_[string index $port 4].u_icg]
  set iterm [$gate findITerm CLK]
  while 1 {
    set driver {}
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} {
      break
    }
    lappend port_buffers [$driver getName]
    set iterm [$driver findITerm A]
  }
  if {[[$iterm getNet] getBTermCount] != 1} {
    error "the clock path from $port to its clock gate holds other cells than tree buffers"
  }
}
if {[llength $port_buffers] > 0} {
  puts "cts: port buffers removed: $port_buffers"
  remove_buffers {*}$port_buffers
}

global_connect

# ----------------------------------------------------------------------------
# Root buffer
# ----------------------------------------------------------------------------

# The select cell drove the two trunk buffers of the tree, 18 fF of wire
# and pins, in 61 ps with a 108 ps edge at SS (run 6 before this buffer). A
# BUFx16f beside it now drives them.
set select    [$block findInst u_clock_control.u_core_mux.u_out]
set root_net  [[$select findITerm Y] getNet]
lassign [$select getLocation] select_x select_y
insert_buffer -net [$root_net getName] -buffer_cell $root_buffer \
  -buffer_name core_clk_root_buffer -net_name core_clk_root \
  -location [list [expr {$select_x / double($dbu) + 1.0}] [expr {$select_y / double($dbu)}]]
puts "cts: root buffer core_clk_root_buffer after [$select getName]"

# Every cell that the tree builder added must be one of the SLVT buffers
set tree_cells 0
foreach inst [$block getInsts] {
  if {[string match clk* [$inst getName]] && ![string match clkgate_sram_* [$inst getName]]} {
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
