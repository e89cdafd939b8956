# ============================================================================
# select_config.mk
# ORFS synthesis settings for the select ECO
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

# Release 1.2's settings on the patched copy of the RTL
export WORK_HOME     = $(DCS_ROOT)/build/select_eco/orfs
export VERILOG_FILES = $(DCS_ROOT)/build/select_eco/rtl/dcs_pkg.sv \
                       $(filter-out %/dcs_pkg.sv,$(sort $(wildcard $(DCS_ROOT)/build/select_eco/rtl/*.sv)))
