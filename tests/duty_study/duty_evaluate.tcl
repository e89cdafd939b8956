# ============================================================================
# duty_evaluate.tcl
# Rise/fall delays for listed cell configurations
# ============================================================================
source [file join [file dirname [info script]] duty_common.tcl]

set config_file $env(DUTY_CONFIGS)
set output_file $env(DUTY_OUTPUT)
set slews {20 50}
set load_factors {0.8 1.0 1.2}
if {[info exists env(DUTY_NOMINAL_ONLY)]} {
  set slews {20}
  set load_factors {1.0}
}

proc swap_cell {instance cell} {
  if {$cell eq "-"} {
    return
  }
  set lib_cell [get_lib_cells -quiet */$cell]
  if {![llength $lib_cell]} {
    error "missing cell $cell"
  }
  replace_cell [get_cells $instance] $lib_cell
}

# stage 1 load made equal to the output load
proc matched_trim {} {
  global nominal_load
  set cap 0.0
  foreach pin [get_pins -of_objects [get_nets stage1_out] -filter "direction==input"] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set name [get_property $pin lib_pin_name]
    set cap [expr {$cap + [get_property [get_lib_pins */$cell/$name] capacitance]}]
  }
  return [expr {$nominal_load - $cap}]
}

set out [open $output_file w]
puts $out "corner,label,netlist,icg,stage1,stage2,combine,trim,slew,load_factor,rise,fall,loss"
set current_netlist ""
set config_channel [open $config_file r]
while {[gets $config_channel line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line label netlist icg stage1 stage2 combine trim
  if {$netlist ne $current_netlist} {
    load_candidate $netlist
    set current_netlist $netlist
  }
  if {[catch {
    swap_cell u_icg $icg
    swap_cell u_stage1 $stage1
    swap_cell u_stage2 $stage2
    swap_cell u_combine $combine
  } message]} {
    puts $out "$corner,$label,$netlist,$icg,$stage1,$stage2,$combine,$trim,NA,NA,NA,NA,NA"
    puts "skipped $label: $message"
    continue
  }
  if {$trim eq "matched"} {
    set trim_value [matched_trim]
  } else {
    set trim_value $trim
  }
  if {$trim_value < 0} {
    puts $out "$corner,$label,$netlist,$icg,$stage1,$stage2,$combine,$trim,NA,NA,NA,NA,NA"
    puts "skipped $label: stage 2 input cap exceeds output load"
    continue
  }
  foreach slew $slews {
    foreach factor $load_factors {
      set_conditions $slew [expr {$nominal_load * $factor}] $trim_value
      lassign [edge_delays] rise fall
      if {$rise eq "NA" || $fall eq "NA"} {
        set loss NA
      } else {
        set loss [expr {abs($rise - $fall)}]
      }
      puts $out [join [list $corner $label $netlist $icg $stage1 $stage2 $combine \
                         [format %.4f $trim_value] $slew $factor \
                         [format_ps $rise] [format_ps $fall] [format_ps $loss]] ,]
    }
  }
  # full path reports for the nominal condition
  if {[info exists env(DUTY_PATHS)]} {
    set_conditions 20 $nominal_load $trim_value
    puts "==== $corner $label slew 20 load [format %.4f $nominal_load] trim [format %.4f $trim_value]"
    report_checks -unconstrained -path_delay max -rise_from [get_ports pll_a_clk] \
      -to [get_ports clk_out] -digits 4 -fields {slew cap}
    set_case_analysis 1 [get_ports icg_enable]
    set_case_analysis 0 [get_ports icg_test]
    report_checks -unconstrained -path_delay max -fall_from [get_ports pll_a_clk] \
      -to [get_ports clk_out] -digits 4 -fields {slew cap}
    unset_case_analysis [get_ports icg_enable]
    unset_case_analysis [get_ports icg_test]
  }
}
close $config_channel
close $out
puts "nominal load $nominal_load fF (BUFx12f_ASAP7_75t_SL/A $buffer_pin_cap fF + $wire_cap fF)"
