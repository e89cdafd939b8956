# ============================================================================
# config.mk
# ORFS synthesis settings for dcs_top
# ============================================================================

export DCS_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME  = dcs_top
export PLATFORM     = asap7
export WORK_HOME    = $(DCS_ROOT)/build/flow/orfs

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES      = $(DCS_ROOT)/rtl/dcs_pkg.sv \
                            $(filter-out %/dcs_pkg.sv,$(sort $(wildcard $(DCS_ROOT)/rtl/*.sv)))
export SDC_FILE           = $(DCS_ROOT)/constraints/func_hi.sdc

export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                            $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS    = $(LIB_DIR)/fakeram7_256x32.lib \
                            $(LIB_DIR)/fakeram_256x64.lib

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

# Map at the slow corner; the platform's default corner is the fast one.
export CORNER                 = WC

# The first flavour gives the flops, tie cells and taps. SLVT is needed for
# the clock cells that the wrappers instantiate.
export ASAP7_USE_VT           = LVT RVT SLVT

# The stock full and half adder cells map slow carry chains at this clock.
export ADDER_MAP_FILE        :=
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 1176.47

export SYNTH_HIERARCHICAL     = 0
export SYNTH_REPEATABLE_BUILD = 1
