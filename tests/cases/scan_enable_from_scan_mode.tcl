# ============================================================================
# scan_enable_from_scan_mode.tcl
# One scan flop's enable taken from the scan_mode port
# ============================================================================

# Expect: FAIL  every scan enable from scan_enable

read_db $::env(CHECK_DB)

set block     [ord::get_db_block]
set scan_mode [[$block findBTerm scan_mode] getNet]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set enable [$inst findITerm SE]
    $enable disconnect
    $enable connect $scan_mode
    break
  }
}

write_db $::env(CASE_DB)
