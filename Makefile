# ============================================================================
# Makefile
# Build, flow and checks of the dcs_top block
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.DEFAULT_GOAL := flow
.DELETE_ON_ERROR:

# ============================================================================
# Implementation flow: synthesis to detailed placement
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

FLOW     := build/flow
THREADS  := 8
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit

RTL      := rtl/dcs_pkg.sv $(filter-out rtl/dcs_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC      := $(sort $(wildcard constraints/*.sdc))
KIT      := flow/kit.tcl flow/straps.tcl

# The platform's dont-use list plus DFFHQx4, which has no scan twin, so that
# flops map to DFFHQN. It goes on the ORFS command line because the platform
# overwrites the design config's value; the stages read it from the
# environment.
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# One job inside the flow's make: its synthesis rule names two targets and,
# under a parallel make, runs Yosys twice on the same files.
ORFS         := $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=flow/config.mk NUM_CORES=$(THREADS) \
                'DONT_USE_CELLS=$(DONT_USE_CELLS)'
ORFS_RESULTS := $(FLOW)/orfs/results/asap7/dcs_top/base

# Global placement: full is timing and routability driven, and quick, which
# the ci target sets, places by wirelength alone. The stage reads it from the
# environment.
export PLACE_EFFORT := full

# BACKEND_REPAIR=0 and DROUTE_END_ITER shorten a stage run straight from
# openroad for a quick look (flow/backend.tcl, flow/detail_route.tcl). No
# stamp holds them, so make refuses to run with either set, and no database
# that make builds depends on them.
ifneq ($(BACKEND_REPAIR)$(DROUTE_END_ITER),)
$(error BACKEND_REPAIR and DROUTE_END_ITER are for direct openroad runs only: unset them for make)
endif

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the hashes of a stage's inputs and is rewritten only when one
# of them changes, so a stage reruns on new content and never on a new date.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.$$$$ && \
	 if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

.PHONY: flow synth floorplan power_grid scan global_place detail_place

flow: detail_place

synth:        $(FLOW)/synth.odb
floorplan:    $(FLOW)/floorplan.odb
power_grid:   $(FLOW)/power_grid.odb
scan:         $(FLOW)/scan.odb
global_place: $(FLOW)/global_place.odb
detail_place: $(FLOW)/detail_place.odb

# The command-line settings of synthesis, kept as content
$(FLOW)/synth.settings: FORCE
	@mkdir -p $(@D)
	@echo 'DONT_USE_CELLS=$(DONT_USE_CELLS)' > $@.$$$$ && \
	 if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(FLOW)/synth.stamp: $(RTL) flow/config.mk $(FLOW)/synth.settings FORCE
	$(stamp)

$(FLOW)/synth.odb: $(FLOW)/synth.stamp
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW)/1_synth.v
	cp $(ORFS_RESULTS)/1_synth.odb $@

$(FLOW)/floorplan.stamp: $(FLOW)/synth.odb flow/floorplan.tcl $(KIT) FORCE
	$(stamp)

$(FLOW)/power_grid.stamp: $(FLOW)/floorplan.odb flow/power_grid.tcl $(KIT) FORCE
	$(stamp)

$(FLOW)/scan.stamp: $(FLOW)/power_grid.odb flow/scan.tcl FORCE
	$(stamp)

# The command-line settings of global placement, kept as content
$(FLOW)/global_place.settings: FORCE
	@mkdir -p $(@D)
	@echo 'PLACE_EFFORT=$(PLACE_EFFORT)' > $@.$$$$ && \
	 if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(FLOW)/global_place.stamp: $(FLOW)/scan.odb flow/global_place.tcl $(KIT) $(SDC) \
                            $(FLOW)/global_place.settings FORCE
	$(stamp)

$(FLOW)/detail_place.stamp: $(FLOW)/global_place.odb flow/detail_place.tcl $(KIT) $(SDC) FORCE
	$(stamp)

$(FLOW)/%.odb: $(FLOW)/%.stamp
	@mkdir -p $(FLOW)/logs
	$(OPENROAD) -log $(FLOW)/logs/$*.log flow/$*.tcl

# ----------------------------------------------------------------------------
# Timing at placement
# ----------------------------------------------------------------------------

MODES := func_hi func_lo scan_shift

.PHONY: timing
timing: $(foreach mode,$(MODES),$(FLOW)/reports/timing_$(mode).rpt)

# Pattern stamps are kept, or make would delete them as intermediates
.PRECIOUS: $(FLOW)/reports/timing_%.stamp

$(FLOW)/reports/timing_%.stamp: $(FLOW)/detail_place.odb flow/report_timing.tcl $(KIT) $(SDC) FORCE
	$(stamp)

$(FLOW)/reports/timing_%.rpt: $(FLOW)/reports/timing_%.stamp
	MODE=$* $(OPENROAD) flow/report_timing.tcl > $@

# ============================================================================
# Floorplan and scan targets
# ============================================================================

# The check reads CHECK_DB; each bad case in tests/cases edits a copy of the
# placed design and must make the check fail with its own message.

CASES := $(basename $(notdir $(wildcard tests/cases/*.tcl)))

.PHONY: check-floorplan check-floorplan-cases

FLOOR_DB ?= $(FLOW)/detail_place.odb

check-floorplan: $(FLOOR_DB)
	CHECK_DB=$< $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-cases: $(foreach case,$(CASES),check-case-$(case))

check-case-%: $(FLOOR_DB)
	@mkdir -p $(FLOW)/cases
	CHECK_DB=$< CASE_DB=$(FLOW)/cases/$*.odb $(OPENROAD) tests/cases/$*.tcl
	@if CHECK_DB=$(FLOW)/cases/$*.odb $(OPENROAD) scripts/check_floorplan.tcl \
	      > $(FLOW)/cases/$*.log 2>&1; then \
	   echo "check-case-$*: the check passed a bad design"; exit 1; \
	 fi
	@expected=$$(sed -n 's/^# Expect: *//p' tests/cases/$*.tcl); \
	 if grep -qF -- "$$expected" $(FLOW)/cases/$*.log; then \
	   echo "check-case-$*: failed as expected ($$expected)"; \
	 else \
	   cat $(FLOW)/cases/$*.log; echo "check-case-$*: failed without '$$expected'"; exit 1; \
	 fi

# ============================================================================
# Cleaning
# ============================================================================

.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW)

# ============================================================================
# Own checks and sign-off
# ============================================================================

include flow/backend.mk
include flow/handoff.mk
include tests/checks.mk
include tests/rate_switch_gate.mk
include tests/scan_mode_gate.mk
include scripts/checks.mk
include eco/select.mk
include flow/select_eco.mk

SIGNOFF := signoff run signoff/dcs_top.toml

# ----------------------------------------------------------------------------
# Full sign-off of the final design
# ----------------------------------------------------------------------------

# make signoff builds and judges the final design, release 1.4: the base
# design's stages to its final database (flow/backend.mk), then the select ECO
# on it to GDS (flow/select_eco.mk), then the sign-off command on
# signoff/dcs_top_select.toml beside the own checks of the ECO's database and
# of its patched RTL (select-signoff). Its exit status and last lines are the
# final design's verdict. SIGNOFF_FLAGS passes --record or --release.
#
# make signoff-1.2 judges the base design's database by signoff/dcs_top.toml
# with its own checks. At commit ad2c805 and earlier that database is release
# 1.2, whose rate switch test on the routed netlist is its known miss.
.PHONY: signoff signoff-1.2 signoff-run own-checks

# The own checks run beside the sign-off command, whose jobs take 12 of the
# 15 cores.
SIGNOFF_JOBS  := 12
SIGNOFF_FLAGS ?=

signoff: select-signoff

signoff-1.2: $(FLOW)/final.gds
	@mkdir -p build/signoff
	@$(MAKE) --no-print-directory -k own-checks > build/signoff/own_checks.log 2>&1 & checks=$$!; \
	 status=0; \
	 $(MAKE) --no-print-directory signoff-run || status=1; \
	 wait $$checks || status=1; \
	 cat build/signoff/own_checks.log; \
	 exit $$status

signoff-run: $(FLOW)/final.gds
	$(SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/dcs_top

own-checks: $(FLOW)/final.gds
	$(MAKE) --no-print-directory check-insertion check-cell-mix check-scan-shift \
	  check-floorplan check-xreset check-rate-switch check-rate-switch-gate

# ----------------------------------------------------------------------------
# Hand-off files
# ----------------------------------------------------------------------------

# The east pin order is written from the latest placed or routed database and
# committed as doc/east_pin_order.txt.
PIN_DB ?= $(FLOW)/detail_place.odb

.PHONY: pin-order
pin-order: $(PIN_DB)
	PIN_DB=$< PIN_ORDER=doc/east_pin_order.txt $(OPENROAD) scripts/pin_order.tcl

# Macro and strip coordinates and the queue strip density of the placement
.PHONY: floorplan-report
floorplan-report: $(FLOW)/detail_place.odb
	FLOORPLAN_DB=$< $(OPENROAD) scripts/floorplan_report.tcl > $(FLOW)/reports/floorplan.rpt
	@cat $(FLOW)/reports/floorplan.rpt

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Function checks of the RTL, the flow through detailed placement with the
# constraints held to the limits, and the floorplan, reset and rate switch
# checks with their bad cases. The floorplan check reads the legalized
# placement, since global placement still lets cells overlap the keep-outs.
# CI places with the quick global placement: the early sign-off and the
# floorplan check judge constraints, taps, macros, pins, keep-outs and scan
# flops, none of which depends on slack or congestion. Without the
# timing-driven resizing, repair adds more buffers and the utilization comes
# out about one point above the full placement's; make signoff holds the
# full placement to the same check.
.PHONY: ci ci-function ci-early ci-floorplan ci-rtl-checks

ci:
	$(MAKE) --no-print-directory ci-function ci-early ci-floorplan ci-rtl-checks \
	  select-ci-function select-rtl-checks PLACE_EFFORT=quick

ci-function:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/ci_function

ci-early: $(FLOW)/detail_place.odb
	$(SIGNOFF) --early $< --out build/signoff/ci_early

ci-floorplan: $(FLOW)/detail_place.odb
	$(MAKE) --no-print-directory check-floorplan check-floorplan-cases FLOOR_DB=$<

ci-rtl-checks:
	$(MAKE) --no-print-directory check-xreset check-xreset-bad check-rate-switch check-rate-switch-bad
