# ============================================================================
# evaluate.tcl
# Duty loss of core clock select structures under routed conditions
# ============================================================================
# sta -exit evaluate.tcl, with
#   ROUTED_COND    conditions of one corner (conditions.tcl)
#   ROUTED_CORNER  SS or FF (Liberty corner; SS reads the max column and FF
#                  the min column, as the rate switch test does)
#   ROUTED_TOPOS   topologies to sweep (names below)
#   ROUTED_OUT     CSV to write
#   ROUTED_NETS    folder for the netlists this script writes
#   ROUTED_SPEF    the template of mini_spef.py for the corner
#   ROUTED_FIXED   optional file of fixed rows 'topo icg s1 s1pin s2 s2pin',
#                  evaluated over the conditions grid instead of the sweep
#
# A structure is the PLL clock gate (u_icg), an optional first stage
# (u_stage1, fed by the gated clock and by side inputs) and the root cell
# (u_out, fed by the first stage or the gated clock). Side inputs are ports
# held at their functional values by case analysis: the other PLL's gated
# clock at 0 and the scan leg at its off value. The PLL port has the
# specification's driving cell and the routed pin net's other loads and wire;
# the gated clock net, the first stage's output net and the root net have
# the parasitics that the block's extraction gives them (mini_spef.py): the
# gated clock net from the clock gate to the pin of the select that takes
# the clock, and the root net from the root cell to the root buffer. The
# first stage's output net, which the select as built lacks, has its wire
# capacitance as set_load (0.10 fF, and 0.05 to 0.30 fF on the grid).
#
# The rise arrival at the root is taken with the gate's enable free and the
# fall arrival with it held at 1: the ASAP7 clock gate has its rising
# CLK->GCLK arc only among its unconditional arcs, and the rate switch test
# takes the conditional falling arc for an enabled gate. The loss is
# |fall - rise|, the shortened phase at the root is the half period minus it.

set corner $env(ROUTED_CORNER)
source $env(ROUTED_COND)
set column [expr {$corner eq "FF" ? "min" : "max"}]
set half 588.235
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {SLVT LVT RVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
}

# ----------------------------------------------------------------------------
# Topologies: stage 1 kind and its pins, root kind and its pins. For each, the
# pin that carries the clock is chosen by the sweep, and the others take the
# listed functional values (C is the clock, S the first stage's output).
# ----------------------------------------------------------------------------

# kind {pin value ...} for the functional state of side pins
set side_values(NOR2)  {A 0 B 0}
set side_values(NOR3)  {A 0 B 0 C 0}
set side_values(INV)   {}
set side_values(NAND2) {A 1 B 1}
# AOI21 = !(A1 & A2 | B): clock on B with A1 0 and A2 1, or on A1 with A2 1
# and B 0. OAI21 = !((A1 | A2) & B): clock on A1 with A2 0 and B 1, or on B
# with A1 1 and A2 0.
set side_values(AOI21,B)  {A1 0 A2 1}
set side_values(AOI21,A1) {A2 1 B 0}
set side_values(OAI21,A1) {A2 0 B 1}
set side_values(OAI21,B)  {A1 1 A2 0}
set side_values(AO222,A1) {A2 1 B1 0 B2 1 C1 0 C2 0}

# topology: stage1 kind (or -), stage1 clock pins, root kind, root clock pins
set topology(built)      {-    {}      AO222 {A1}}
set topology(nor2_inv)   {NOR2 {A B}   INV   {A}}
set topology(nor3_inv)   {NOR3 {A B C} INV   {A}}
set topology(nor2_nand2) {NOR2 {A B}   NAND2 {A B}}
set topology(nor2_aoi21) {NOR2 {A B}   AOI21 {A1 B}}
set topology(nor2_oai21) {NOR2 {A B}   OAI21 {A1 B}}

set sizes(ICG)   {x1 x2 x2p67DC x3 x4 x4DC x5 x5p33DC x6p67DC x8DC}
set sizes(NOR2)  {xp33 xp67 x1 x1p5 x2}
set sizes(NOR3)  {xp33 x1 x2}
set sizes(INV)   {xp33 xp67 x1 x2 x3 x4 x5 x6 x8}
set sizes(NAND2) {xp33 xp5 xp67 x1 x1p5 x2}
set sizes(AOI21) {xp33 xp5 x1}
set sizes(OAI21) {xp33 xp5 x1}
set sizes(AO222) {x2}
set flavours {SL L R}

proc cell {kind size flavour} { return ${kind}${size}_ASAP7_75t_$flavour }

proc pins_of {kind} {
  switch $kind {
    NOR2 - NAND2 { return {A B} }
    NOR3 { return {A B C} }
    INV { return {A} }
    AOI21 - OAI21 { return {A1 A2 B} }
    AO222 { return {A1 A2 B1 B2 C1 C2} }
  }
}

proc side_of {kind pin} {
  global side_values
  if {[info exists side_values($kind,$pin)]} { return $side_values($kind,$pin) }
  set result {}
  foreach {p v} $side_values($kind) { if {$p ne $pin} { lappend result $p $v } }
  return $result
}

# Netlist of one topology with given clock pins; side pins become ports
proc write_netlist {file s1kind s1pin s2kind s2pin} {
  global cond
  set ports {pll_a_clk icg_enable icg_test}
  set body {}
  lappend body "  ICGx1_ASAP7_75t_SL u_icg (.CLK(pll_a_clk), .ENA(icg_enable), .SE(icg_test), .GCLK(gated_a));"
  set n 0
  foreach load $cond(pll_other_loads) {
    lassign [split $load /] ref pin
    lappend body "  $ref u_pll_load$n (.$pin\(pll_a_clk));"
    incr n
  }
  if {$s1kind ne "-"} {
    set conns [list ".$s1pin\(gated_a)"]
    foreach p [pins_of $s1kind] {
      if {$p ne $s1pin} { lappend conns ".$p\(s1_$p)"; lappend ports s1_$p }
    }
    lappend conns ".Y(stage1_out)"
    lappend body "  [cell $s1kind [lindex $::sizes($s1kind) 0] SL] u_stage1 ([join $conns {, }]);"
    set into stage1_out
  } else {
    set into gated_a
  }
  set conns [list ".$s2pin\($into)"]
  foreach p [pins_of $s2kind] {
    if {$p ne $s2pin} { lappend conns ".$p\(s2_$p)"; lappend ports s2_$p }
  }
  lappend conns ".Y(root)"
  lappend body "  [cell $s2kind [lindex $::sizes($s2kind) 0] SL] u_out ([join $conns {, }]);"
  set n 0
  foreach load $cond(root_loads) {
    lassign [split $load /] ref pin
    lappend body "  $ref u_root_load$n (.$pin\(root));"
    incr n
  }
  set stream [open $file w]
  puts $stream "module sel ([join $ports {, }]);"
  foreach p $ports { puts $stream "  input $p;" }
  puts $stream "  wire gated_a, stage1_out, root;"
  puts $stream [join $body \n]
  puts $stream "endmodule"
  close $stream
}

# Load a topology and set the conditions
proc load_topology {file s1kind s1pin s2kind s2pin {edge driver}} {
  global cond env
  read_verilog $file
  link_design sel
  set template [open $env(ROUTED_SPEF)]
  set text [read $template]
  close $template
  set gated_load [expr {$s1kind ne "-" ? "u_stage1:$s1pin" : "u_out:$s2pin"}]
  set text [string map [list @GATED_LOAD@ $gated_load @ROOT_DRIVER@ u_out:Y] $text]
  set spef [file rootname $file].spef
  set stream [open $spef w]
  puts -nonewline $stream $text
  close $stream
  read_spef $spef
  create_clock -name pll_a -period 1176.47 [get_ports pll_a_clk]
  set_propagated_clock [all_clocks]
  # The specification's driver, or an ideal edge of the given transition at
  # the pin (a driving cell would take that transition at its own input)
  if {$edge eq "driver"} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports pll_a_clk]
  } else {
    lassign $edge slew_rise slew_fall latency_rise latency_fall
    set_input_transition -rise $slew_rise [get_ports pll_a_clk]
    set_input_transition -fall $slew_fall [get_ports pll_a_clk]
    set_clock_latency -source -rise $latency_rise [get_clocks pll_a]
    set_clock_latency -source -fall $latency_fall [get_clocks pll_a]
  }
  set_case_analysis 0 [get_ports icg_test]
  if {$s1kind ne "-"} {
    foreach {p v} [side_of $s1kind $s1pin] { set_case_analysis $v [get_ports s1_$p] }
  }
  foreach {p v} [side_of $s2kind $s2pin] { set_case_analysis $v [get_ports s2_$p] }
  # OpenSTA crashes on an arrival property asked before the first search
  sta::redirect_string_begin
  report_checks
  sta::redirect_string_end
}

proc set_wires {stage1} {
  if {[llength [get_pins -quiet u_stage1/Y]]} {
    set_load $stage1 [get_nets stage1_out]
  }
}

proc measure {} {
  global column half
  unset_case_analysis [get_ports icg_enable]
  set rise [get_property [get_pins u_out/Y] arrival_${column}_rise]
  set_case_analysis 1 [get_ports icg_enable]
  set fall [expr {[get_property [get_pins u_out/Y] arrival_${column}_fall] - $half}]
  set slew [get_property [get_pins u_icg/CLK] slew_${column}_rise]
  set slewf [get_property [get_pins u_icg/CLK] slew_${column}_fall]
  return [list $rise $fall [expr {abs($fall - $rise)}] $slew $slewf]
}

# Slews and arrivals of both edges at the clock gate's clock pin
proc pin_edges {} {
  global column half
  unset_case_analysis [get_ports icg_enable]
  set pin [get_pins u_icg/CLK]
  set result [list [get_property $pin slew_${column}_rise] [get_property $pin slew_${column}_fall] \
                   [get_property $pin arrival_${column}_rise] \
                   [expr {[get_property $pin arrival_${column}_fall] - $half}]]
  return $result
}

proc swap {inst cell} {
  replace_cell [get_cells $inst] [lindex [get_lib_cells */$cell] 0]
}

set out [open $env(ROUTED_OUT) w]
puts $out "corner,topo,icg,stage1,s1pin,root,rootpin,edge,stage1_wire,load_factor,rise,fall,loss,clk_slew_rise,clk_slew_fall"
proc emit {row} { puts $::out [join $row ,] }

set nominal_stage1_wire 0.10
set netdir $env(ROUTED_NETS)
file mkdir $netdir
set count 0
set t0 [clock seconds]

if {[info exists env(ROUTED_FIXED)] && $env(ROUTED_FIXED) ne ""} {
  # Fixed rows over the conditions grid: PLL edge, first stage wire, root load
  set fixed [open $env(ROUTED_FIXED)]
  while {[gets $fixed line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lassign $line topo icg s1 s1pin s2 s2pin
    regexp {^([A-Z0-9]+?)(x|xp)} $s2 -> s2kind
    if {$s1 eq "-"} { set s1kind - } else { regexp {^([A-Z0-9]+?)(x|xp)} $s1 -> s1kind }
    set file $netdir/${topo}_${s1pin}_${s2pin}.v
    write_netlist $file $s1kind $s1pin $s2kind $s2pin
    # The specification's driver first; then an ideal source whose edges at
    # the clock gate's pin match the driver's (rise and fall delays as source
    # latency, transitions corrected once for the pin net), and the same
    # source with both transitions shifted by a step, for the edge window
    # A step shifts both transitions, an r or f step the rising or falling
    # one alone
    set steps {driver 0 -10 -8 -6 -4 -3 -2 -1 1 2 3 4 6 8 10 15 20}
    foreach shift {-4 -3 -2 -1 1 2 3 4} { lappend steps r$shift f$shift }
    foreach step $steps {
      if {$step eq "driver"} {
        set edge driver
      } else {
        set rise_shift [expr {[string index $step 0] eq "f" ? 0 : [string trimleft $step rf]}]
        set fall_shift [expr {[string index $step 0] eq "r" ? 0 : [string trimleft $step rf]}]
        set edge [list [expr {$port_rise + $rise_shift}] [expr {$port_fall + $fall_shift}] \
                       $latency_rise $latency_fall]
      }
      load_topology $file $s1kind $s1pin $s2kind $s2pin $edge
      swap u_icg $icg
      if {$s1 ne "-"} { swap u_stage1 $s1 }
      swap u_out $s2
      if {$step eq "driver"} {
        set_wires $nominal_stage1_wire
        set target [pin_edges]
        # first guess: the pin's own figures at the port
        lassign $target port_rise port_fall latency_rise latency_fall
        load_topology $file $s1kind $s1pin $s2kind $s2pin \
          [list $port_rise $port_fall $latency_rise $latency_fall]
        swap u_icg $icg
        if {$s1 ne "-"} { swap u_stage1 $s1 }
        swap u_out $s2
        set_wires $nominal_stage1_wire
        lassign [pin_edges] r f lr lf
        set port_rise [expr {$port_rise + [lindex $target 0] - $r}]
        set port_fall [expr {$port_fall + [lindex $target 1] - $f}]
        set latency_rise [expr {$latency_rise + [lindex $target 2] - $lr}]
        set latency_fall [expr {$latency_fall + [lindex $target 3] - $lf}]
        load_topology $file $s1kind $s1pin $s2kind $s2pin driver
        swap u_icg $icg
        if {$s1 ne "-"} { swap u_stage1 $s1 }
        swap u_out $s2
      }
      set wires {0.10}
      if {$step eq "driver" || $step == 0} { set wires {0.05 0.10 0.20 0.30} }
      foreach wire $wires {
        set_wires $wire
        lassign [measure] rise fall loss sr sf
        emit [list $corner $topo $icg $s1 $s1pin $s2 $s2pin $step $wire 1.0 \
                [format %.3f $rise] [format %.3f $fall] [format %.4f $loss] [format %.3f $sr] [format %.3f $sf]]
      }
    }
  }
  close $fixed
} else {
  foreach topo $env(ROUTED_TOPOS) {
    lassign $topology($topo) s1kind s1pins s2kind s2pins
    if {$s1kind eq "-"} { set s1pins {-} }
    foreach s1pin $s1pins {
      foreach s2pin $s2pins {
        set file $netdir/${topo}_${s1pin}_${s2pin}.v
        write_netlist $file $s1kind $s1pin $s2kind $s2pin
        load_topology $file $s1kind $s1pin $s2kind $s2pin
        set_wires $nominal_stage1_wire
        set s1cells {-}
        if {$s1kind ne "-"} {
          set s1cells {}
          foreach f $flavours { foreach s $sizes($s1kind) { lappend s1cells [cell $s1kind $s $f] } }
        }
        set s2cells {}
        foreach f $flavours { foreach s $sizes($s2kind) { lappend s2cells [cell $s2kind $s $f] } }
        set icgs {}
        foreach f $flavours { foreach s $sizes(ICG) { lappend icgs [cell ICG $s $f] } }
        if {$topo eq "built"} { set icgs {ICGx1_ASAP7_75t_SL}; set s2cells {AO222x2_ASAP7_75t_SL} }
        foreach icg $icgs {
          if {![llength [get_lib_cells -quiet */$icg]]} continue
          swap u_icg $icg
          foreach s1 $s1cells {
            if {$s1 ne "-"} {
              if {![llength [get_lib_cells -quiet */$s1]]} continue
              swap u_stage1 $s1
            }
            foreach s2 $s2cells {
              if {![llength [get_lib_cells -quiet */$s2]]} continue
              swap u_out $s2
              lassign [measure] rise fall loss sr sf
              emit [list $corner $topo $icg $s1 $s1pin $s2 $s2pin driver $nominal_stage1_wire 1.0 \
                      [format %.3f $rise] [format %.3f $fall] [format %.4f $loss] [format %.3f $sr] [format %.3f $sf]]
              incr count
            }
          }
        }
      }
    }
  }
}
close $out
puts "evaluate: $count rows in [expr {[clock seconds] - $t0}] s"
