# ============================================================================
# slvt_heavy.tcl
# Bad case: every RVT cell swapped to SLVT
# ============================================================================
# Expect: CHECK FAIL SLVT share

read_db $::env(CASE_SOURCE_DB)

set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin_name]} {
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr swapped
    }
  }
}
puts "slvt_heavy: $swapped cells swapped"

write_db $::env(CASE_DB)
