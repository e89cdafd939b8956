# ============================================================================
# flipped_branch_sram.tcl
# Channel 2 branch SRAM turned with its pins west
# ============================================================================

# Expect: u_branch.g_ram\[2\].u_sram.u_ram orientation R0, expected MY

read_db $::env(CHECK_DB)

set sram [[ord::get_db_block] findInst {u_branch.g_ram\[2\].u_sram.u_ram}]
set box  [$sram getBBox]
$sram setPlacementStatus PLACED
$sram setOrient R0
$sram setLocation [$box xMin] [$box yMin]

write_db $::env(CASE_DB)
