# ============================================================================
# dcs_top.toml
# Sign-off configuration of the scheduler block
# ============================================================================

include = "signoff/dcs_top.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/final.odb"
gds   = "build/flow/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func_hi"
sdc  = ["constraints/func_hi.sdc"]

[[mode]]
name = "func_lo"
sdc  = ["constraints/func_lo.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/scan_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"
