# ============================================================================
# extract.tcl
# Parasitics of a routed database, in a session of its own
# ============================================================================

# EXTRACT_DB names the database and EXTRACT_SPEF the SPEF to write.
# Extraction drops the router's patches from the database in memory, so a
# session that goes on to edit and route must read the SPEF instead.

source flow/kit.tcl

read_db $::env(EXTRACT_DB)
read_slow_liberty
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
