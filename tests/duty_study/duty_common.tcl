# ============================================================================
# duty_common.tcl
# Libraries, constraints and edge delay probes
# ============================================================================

# corner selection
set corner $env(DUTY_CORNER)
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM

# liberty files, all three threshold flavours
foreach flavour {SLVT LVT RVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
}

# nominal load
set buffer_pin_cap [get_property [get_lib_pins */BUFx12f_ASAP7_75t_SL/A] capacitance]
set wire_cap 2.0
set nominal_load [expr {$buffer_pin_cap + $wire_cap}]

# side inputs
set side_constants {gclk_b 0 select_a 1 select_b 1 scan_clk 0 scan_mode 0}

proc load_candidate {netlist} {
  global env side_constants
  set top [file rootname [file tail $netlist]]
  read_verilog [file join $env(DUTY_NETLISTS) $netlist]
  link_design $top
  foreach {port value} $side_constants {
    set found [get_ports -quiet $port]
    if {[llength $found]} {
      set_case_analysis $value $found
    }
  }
  return $top
}

proc endpoint_arrival {edge} {
  set ends [find_timing_paths -unconstrained -path_delay max \
              -${edge}_from [get_ports pll_a_clk] -to [get_ports clk_out]]
  if {[llength $ends] != 1} {
    return NA
  }
  set last [lindex [get_property [lindex $ends 0] points] end]
  return [get_property $last arrival]
}

# Rise and fall need different ICG enable handling.  The ASAP7 ICG
# carries its CLK->GCLK rise arc only in the unconditional arc set,
# which OpenSTA disables as soon as a "when" arc between the same pins
# evaluates true.  Fall is therefore measured with ENA=1/SE=0 forced,
# rise with ENA/SE free; in that state the only rise arc is the
# unconditional one, so both numbers belong to the enabled ICG.
proc edge_delays {} {
  set_case_analysis 1 [get_ports icg_enable]
  set_case_analysis 0 [get_ports icg_test]
  set fall [endpoint_arrival fall]
  unset_case_analysis [get_ports icg_enable]
  unset_case_analysis [get_ports icg_test]
  set rise [endpoint_arrival rise]
  return [list $rise $fall]
}

proc set_conditions {slew load {trim 0.0}} {
  set_input_transition $slew [get_ports pll_a_clk]
  set_load $load [get_ports clk_out]
  set internal [get_nets -quiet stage1_out]
  if {[llength $internal]} {
    set_load $trim $internal
  }
}

proc format_ps {value} {
  if {$value eq "NA"} {
    return NA
  }
  return [format %.3f $value]
}
