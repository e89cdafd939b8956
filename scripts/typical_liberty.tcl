# ============================================================================
# typical_liberty.tcl
# Typical-corner Liberty of the loaded database
# ============================================================================

# The TT Liberty of every flavour and macro in the database, in the releases
# that read_corner_liberty takes for SS and FF
proc read_typical_liberty {} {
  global lib_dir
  suppress_message STA 1212
  define_corners typ
  set flavours {L LVT R RVT SL SLVT}
  set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                SIMPLE 211120.lib.gz SEQ 220123.lib}
  foreach lib [[ord::get_db] getLibs] {
    if {[regexp {^asap7sc7p5t_28_(L|R|SL)_} [$lib getName] -> tag]} {
      set vt [dict get $flavours $tag]
      dict for {group release} $releases {
        read_liberty -corner typ $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_$release
      }
    }
    foreach master [$lib getMasters] {
      if {[$master isBlock]} {
        read_liberty -corner typ $lib_dir/[$master getName].lib
      }
    }
  }
}
