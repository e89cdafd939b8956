# ============================================================================
# backend.tcl
# Corners and clock reports of the back-end stages
# ============================================================================

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# The slow (SS) and fast (FF) Liberty of every flavour and macro in the
# database. The fakeram macros have one typical view, which serves both
# corners behind the derates of electrical.sdc.
proc read_corner_liberty {{corners {slow fast}}} {
  global lib_dir
  suppress_message STA 1212
  define_corners {*}$corners
  set process  {slow SS fast FF}
  set flavours {L LVT R RVT SL SLVT}
  # The platform's releases; the kit also ships a later FF one for RVT
  set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                SIMPLE 211120.lib.gz SEQ 220123.lib}
  foreach lib [[ord::get_db] getLibs] {
    if {[regexp {^asap7sc7p5t_28_(L|R|SL)_} [$lib getName] -> tag]} {
      set vt [dict get $flavours $tag]
      foreach corner $corners {
        dict for {group release} $releases {
          read_liberty -corner $corner \
            $lib_dir/asap7sc7p5t_${group}_${vt}_[dict get $process $corner]_nldm_$release
        }
      }
    }
    foreach master [$lib getMasters] {
      if {[$master isBlock]} {
        foreach corner $corners {
          read_liberty -corner $corner $lib_dir/[$master getName].lib
        }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Mode constraints
# ----------------------------------------------------------------------------

# A clock gate whose test enable is held at 1 passes no rising edge in the
# flow's timer, so in scan_shift every register behind a stage gate went
# untimed, and hold repair never saw the intake flops that sign-off failed by
# 46 ps (run 5). In scan_shift the flow holds the scan flops' enables at 1
# instead of the port, which leaves the clock gates free.
proc read_mode_sdc {mode} {
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  if {$mode eq "scan_shift"} {
    set scan_enables {}
    foreach pin [get_pins */SE] {
      if {[string match SDF* [get_property [$pin instance] ref_name]]} {
        lappend scan_enables $pin
      }
    }
    unset_case_analysis [get_ports scan_enable]
    set_case_analysis 1 $scan_enables
    puts "scan_shift: [llength $scan_enables] scan flop enables held at 1, clock gates free"
  }
}

# ----------------------------------------------------------------------------
# Timing summary
# ----------------------------------------------------------------------------

# Worst of the loaded corners: setup is set by the slow one and hold mostly
# by the fast one
proc report_corner_slack {label} {
  puts "$label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -max -digits 1
  report_tns -min -digits 1
  puts "slew misses [sta::max_slew_violation_count], capacitance misses [sta::max_capacitance_violation_count]"
}

# ----------------------------------------------------------------------------
# Clock insertion
# ----------------------------------------------------------------------------

# Late arrival of the rising clock edge at each register and SRAM clock pin
# of a clock, counted from the edge at its source port, in ps
proc clock_arrivals {clock} {
  # arrivals are read from the timing graph, so it must be up to date
  sta::worst_slack_cmd max
  set arrivals {}
  set edge_time [[sta::find_clock $clock] time rise]
  foreach pin [get_pins [concat [all_registers -clock $clock -clock_pins] \
                                [get_pins -quiet *u_ram/clk]]] {
    set vertex [lindex [$pin vertices] 0]
    set paths  [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ \\S+ \\S+ $clock \\^ " [$path tag]]} {
        dict set arrivals [get_full_name $pin] [expr {([$path arrival] - $edge_time) * 1e12}]
      }
    }
    $paths finish
  }
  return $arrivals
}

# Insertion, skew and port register spread of core_clk, and insertion of
# reg_clk, in the loaded mode
proc report_clock_insertion {label port_registers} {
  report_clock_latency -clocks {core_clk reg_clk} -include_internal_latency -digits 1
  foreach clock {core_clk reg_clk} {
    set arrivals [clock_arrivals $clock]
    if {[dict size $arrivals] == 0} {
      puts "$label $clock: no registers"
      continue
    }
    set values [dict values $arrivals]
    set low    [tcl::mathfunc::min {*}$values]
    set high   [tcl::mathfunc::max {*}$values]
    set mean   [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%s %s: %d sinks, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
      $label $clock [dict size $arrivals] $low $high $mean [expr {$high - $low}]]

    if {$clock eq "core_clk"} {
      set worst 0.0
      foreach pin $port_registers {
        if {[dict exists $arrivals $pin]} {
          set worst [expr {max($worst, abs([dict get $arrivals $pin] - $mean))}]
        }
      }
      puts [format "%s core_clk port registers: %d, furthest %.1f ps from the mean" \
        $label [llength $port_registers] $worst]
    }
  }
}

# Clock pins of the registers on west and east port paths
proc port_register_pins {} {
  set pins {}
  foreach path [find_timing_paths -from [get_ports {res_valid res_data[*]}] \
                  -group_path_count 5000 -endpoint_path_count 1] {
    lappend pins [get_property $path endpoint]
  }
  foreach path [find_timing_paths -to [get_ports {res_ready evt_valid[*] evt_data[*]}] \
                  -group_path_count 5000 -endpoint_path_count 1] {
    lappend pins [get_property $path startpoint]
  }
  set clock_pins {}
  foreach pin $pins {
    set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
    if {$clock_pin ne ""} {
      lappend clock_pins [get_full_name $clock_pin]
    }
  }
  return [lsort -unique $clock_pins]
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# Extracts the routed nets with the platform's rules and annotates every
# loaded corner from one SPEF. The database must be written before this,
# because extraction drops the router's patches.
proc extract_routed {spef {corners {slow fast}}} {
  global platform_dir
  if {![info exists ::extraction_corner]} {
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    define_process_corner -ext_model_index 0 X
    set ::extraction_corner X
  }
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# ----------------------------------------------------------------------------
# Routing adjustments
# ----------------------------------------------------------------------------

# Run 4 put 80% of the wire on M2 and M3 (36% and 45% used, M4 to M7 under
# 20%), and the detailed router spent two hours on M2 end-of-line misses.
# Less of M2 and M3 is offered to the global router so that longer nets
# climb. The placer keeps the even setting of set_flow_routing.
proc set_route_adjustments {} {
  set_global_routing_layer_adjustment M2 0.50
  set_global_routing_layer_adjustment M3 0.40
  set_global_routing_layer_adjustment M4-M7 0.15
}

# ----------------------------------------------------------------------------
# Constant and test nets
# ----------------------------------------------------------------------------

# Synthesis feeds the constant event bits from one tie cell through the
# output port buffers along the east edge, a net whose slew repair leaves
# alone because it is constant (589 ps in run 5). Every load past the first
# gets a tie cell of its own beside it. The new cells still need legalizing.
proc split_tie_nets {prefix} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match TIE* [$master getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set loads {}
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend loads $load
        }
      }
      foreach load [lrange $loads 1 end] {
        set tie [odb::dbInst_create $block $master ${prefix}_tie_$count]
        set net [odb::dbNet_create $block ${prefix}_tie_net_$count]
        [$tie findITerm [[$iterm getMTerm] getName]] connect $net
        $load disconnect
        $load connect $net
        lassign [[$load getInst] getLocation] x y
        $tie setLocation [expr {$x + $dbu}] $y
        $tie setPlacementStatus PLACED
        incr count
      }
    }
  }
  global_connect
  puts "$prefix: $count tie cells added"
  return $count
}

# Case analysis holds the test ports in every mode, so repair leaves their
# nets alone, although sign-off holds their slews to the limit in every mode
# (run 5: the reset bypass and the enables of the SRAM clock gate copies).
# The ports are freed for the electrical repair alone and then held at the
# loaded mode's value again.
proc repair_test_nets {mode_value} {
  set test_ports [get_ports {scan_mode scan_enable}]
  unset_case_analysis $test_ports
  repair_design
  set_case_analysis $mode_value $test_ports
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Each flavour's rows carry their own implant, so every flavour's fill is
# offered
proc place_fill {} {
  set fill_cells {}
  foreach lib [[ord::get_db] getLibs] {
    if {[regexp {^asap7sc7p5t_28_(L|R|SL)_} [$lib getName] -> flavour]} {
      foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
      }
    }
  }
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
}

# ----------------------------------------------------------------------------
# Repair effort
# ----------------------------------------------------------------------------

# BACKEND_REPAIR=0 leaves out the timing repairs, for a quick pass through
# the layout.
proc repair_enabled {} {
  return [expr {![info exists ::env(BACKEND_REPAIR)] || $::env(BACKEND_REPAIR)}]
}
