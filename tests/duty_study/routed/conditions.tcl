# ============================================================================
# conditions.tcl
# Routed conditions and duty loss of the core clock select
# ============================================================================
# openroad -exit conditions.tcl, with
#   ROUTED_DB      routed database
#   ROUTED_SPEF    its extraction at the corner (the rate switch test's SPEF)
#   ROUTED_CORNER  slow or fast
#   ROUTED_OUT     Tcl file of conditions to write
#   ROUTED_WINDOW  optional CSV: the loss with the PLL edges at the pin
#                  shifted, for the edge window of this database. This run
#                  reads ROUTED_OUT, which a run without it has written, since
#                  a driving cell once set cannot be taken off the port.

source flow/kit.tcl
source flow/backend.tcl

set database $::env(ROUTED_DB)
set spef     $::env(ROUTED_SPEF)
set corner   $::env(ROUTED_CORNER)
set out      $::env(ROUTED_OUT)
set column   [expr {$corner eq "fast" ? "min" : "max"}]
set half     588.235
set root_pin u_clock_control.u_core_mux.u_out/Y
set icg      u_clock_control.u_gate_a.u_icg

read_db $database
read_corner_liberty [list $corner]
read_spef -corner $corner $spef

# The pll_a leg alone, as the rate switch test sees it: the specified driver
# on the pin, the other PLL's gate and the scan clock held off, no derate
create_clock -name pll_a -period 1176.47 [get_ports pll_a_clk]
set_propagated_clock [all_clocks]
set window [expr {[info exists ::env(ROUTED_WINDOW)] && $::env(ROUTED_WINDOW) ne ""}]
if {!$window} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports pll_a_clk]
}
set_case_analysis 0 [get_ports {scan_mode scan_enable scan_clk}]
set_case_analysis 0 [get_pins u_clock_control.u_gate_b.u_icg/GCLK]

# OpenSTA crashes on an arrival property asked before the first search
sta::redirect_string_begin
report_checks
sta::redirect_string_end

proc wire_cap {net} {
  sta::redirect_string_begin
  report_net -digits 4 $net
  set text [sta::redirect_string_end]
  if {![regexp {Wire capacitance: ([0-9.]+)(-([0-9.]+))?} $text -> low - high]} {
    error "conditions: no wire capacitance for $net:\n$text"
  }
  return [expr {$high ne "" ? $high : $low}]
}

# The rise arrival is taken with the gate's enable free and the fall arrival
# with it held at 1, because the clock gate has its rising arc only among its
# unconditional arcs, and the rate switch test takes the conditional falling
# arc of an enabled gate
proc root_arrivals {} {
  global column half root_pin icg
  unset_case_analysis [get_pins $icg/ENA]
  set rise [get_property [get_pins $root_pin] arrival_${column}_rise]
  set_case_analysis 1 [get_pins $icg/ENA]
  set fall [expr {[get_property [get_pins $root_pin] arrival_${column}_fall] - $half}]
  return [list $rise $fall]
}

proc pin_edges {} {
  global column half icg
  set pin [get_pins $icg/CLK]
  return [list [get_property $pin slew_${column}_rise] [get_property $pin slew_${column}_fall] \
               [get_property $pin arrival_${column}_rise] \
               [expr {[get_property $pin arrival_${column}_fall] - $half}]]
}

# ----------------------------------------------------------------------------
# Conditions
# ----------------------------------------------------------------------------

if {!$window} {
  set stream [open $out.new w]
  puts $stream "# routed conditions, $corner corner, from $database"
  set pll_net [get_nets -of_objects [get_pins $icg/CLK]]
  set others {}
  foreach pin [get_pins -of_objects $pll_net -filter "direction==input"] {
    set cell [get_cells -of_objects $pin]
    if {[get_full_name $cell] ne $icg} {
      lappend others [get_property $cell ref_name]/[get_property $pin lib_pin_name]
    }
  }
  puts $stream "set cond(pll_other_loads) [list $others]"
  foreach {key net} [list pll_wire_ff $pll_net \
                          gated_wire_ff [get_nets -of_objects [get_pins $icg/GCLK]] \
                          root_wire_ff [get_nets -of_objects [get_pins $root_pin]]] {
    puts $stream [format "set cond(%s) %.4f" $key [wire_cap [get_full_name $net]]]
  }
  set loads {}
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $root_pin]] -filter "direction==input"] {
    lappend loads [get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]
  }
  puts $stream "set cond(root_loads) [list $loads]"

  lassign [root_arrivals] rise fall
  puts $stream [format "set cond(built_rise) %.3f" $rise]
  puts $stream [format "set cond(built_fall) %.3f" $fall]
  puts $stream [format "set cond(built_loss) %.3f" [expr {abs($fall - $rise)}]]
  unset_case_analysis [get_pins $icg/ENA]
  lassign [pin_edges] slew_rise slew_fall arrival_rise arrival_fall
  foreach {key value} [list clk_slew_rise $slew_rise clk_slew_fall $slew_fall \
                            clk_arrival_rise $arrival_rise clk_arrival_fall $arrival_fall] {
    puts $stream [format "set cond(%s) %.3f" $key $value]
  }
  close $stream
  file rename -force $out.new $out
  puts "conditions: $out"
  exit
}

# ----------------------------------------------------------------------------
# Edge window
# ----------------------------------------------------------------------------

# An ideal source takes the driver's place: its transitions and the source
# latency of each edge are set so that the clock gate's pin sees the driver's
# edges, corrected once for the pin net, and then shifted
source $out
set target [list $cond(clk_slew_rise) $cond(clk_slew_fall) $cond(clk_arrival_rise) $cond(clk_arrival_fall)]
set source $target
proc apply_source {source} {
  lassign $source slew_rise slew_fall latency_rise latency_fall
  set_input_transition -rise $slew_rise [get_ports pll_a_clk]
  set_input_transition -fall $slew_fall [get_ports pll_a_clk]
  set_clock_latency -source -rise $latency_rise [get_clocks pll_a]
  set_clock_latency -source -fall $latency_fall [get_clocks pll_a]
}

apply_source $source
unset_case_analysis [get_pins $icg/ENA]
set first [pin_edges]
puts "conditions: driver edges at the pin $target, ideal source before correction $first"
set source [lmap value $source target_value $target first_value $first {
  expr {$value + $target_value - $first_value}
}]

set csv [open $::env(ROUTED_WINDOW) w]
puts $csv "corner,step,rise_shift,fall_shift,clk_slew_rise,clk_slew_fall,rise,fall,loss"
set steps {0 -4 -3 -2 -1.5 -1 -0.5 0.5 1 1.5 2 2.5 3 4}
foreach step $steps {
  foreach {kind rise_shift fall_shift} [list both $step $step rise $step 0 fall 0 $step] {
    if {$step == 0 && $kind ne "both"} {
      continue
    }
    lassign $source slew_rise slew_fall latency_rise latency_fall
    apply_source [list [expr {$slew_rise + $rise_shift}] [expr {$slew_fall + $fall_shift}] \
                       $latency_rise $latency_fall]
    unset_case_analysis [get_pins $icg/ENA]
    lassign [pin_edges] pin_rise pin_fall
    lassign [root_arrivals] rise fall
    puts $csv [join [list $corner $kind $rise_shift $fall_shift [format %.3f $pin_rise] [format %.3f $pin_fall] \
                      [format %.3f $rise] [format %.3f $fall] [format %.4f [expr {abs($fall - $rise)}]]] ,]
    flush $csv
  }
}
close $csv
puts "conditions: edge window in $::env(ROUTED_WINDOW)"
