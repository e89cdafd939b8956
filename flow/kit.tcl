# ============================================================================
# kit.tcl
# ASAP7 views and settings shared by the flow stages
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

# Reads the slow-corner Liberty of every cell flavour and macro that the
# loaded database uses. The flavour tags in the LEF library names (L, R, SL)
# name the Liberty files.
proc read_slow_liberty {} {
  global lib_dir
  suppress_message STA 1212
  set flavours {L LVT R RVT SL SLVT}
  foreach lib [[ord::get_db] getLibs] {
    if {[regexp {^asap7sc7p5t_28_(L|R|SL)_} [$lib getName] -> tag]} {
      set vt [dict get $flavours $tag]
      foreach group {AO INVBUF OA SIMPLE SEQ} {
        foreach file [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] {
          read_liberty $file
        }
      }
    }
    foreach master [$lib getMasters] {
      if {[$master isBlock]} {
        read_liberty $lib_dir/[$master getName].lib
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Same list as synthesis: thin cells, scan flops and clock gates stay out of
# repair, and DFFHQx4 has no scan twin.
proc set_flow_dont_use {} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# The primary flavour is the one synthesis mapped the flops to
proc primary_flavour {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^DFFHQNx\d_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> tag]} {
      return $tag
    }
  }
  error "no DFFHQN flop in the design"
}

# ----------------------------------------------------------------------------
# Routing and parasitics
# ----------------------------------------------------------------------------

# Signals route on M2 to M7, and M8 and M9 carry power alone
set signal_layers M2-M7
set clock_layers  M4-M7

proc set_flow_routing {} {
  global platform_dir signal_layers clock_layers
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers 0.25
}
