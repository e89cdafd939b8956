# ============================================================================
# cell_in_keep_out.tcl
# One flop moved next to a decode SRAM
# ============================================================================

# Expect: FAIL  no cell inside a keep-out

read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set sram  [$block findInst u_decode.u_table0.u_ram]
set box   [$sram getBBox]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$box xMin] - 1000}] [$box yMin]
    break
  }
}

write_db $::env(CASE_DB)
