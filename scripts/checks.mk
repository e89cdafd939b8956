# ============================================================================
# checks.mk
# Clock, cell mix and scan checks, layout picture
# ============================================================================

# The checks read the finished layout unless told otherwise, for example
# make -f scripts/checks.mk check-insertion INSERTION_DB=build/flow/cts.odb

CHECK_OPENROAD ?= openroad -no_init -no_splash -exit
CHECKS_OUT     ?= build/checks
FINAL_DB       ?= build/flow/final.odb
INSERTION_DB   ?= $(FINAL_DB)
CELL_MIX_DB    ?= $(FINAL_DB)
SCAN_DB        ?= $(FINAL_DB)
SCAN_CHAINS    ?= build/flow/reports/scan_chains.txt
BAD_CASES      := tests/cases/backend
BAD_OUT        := $(CHECKS_OUT)/bad

.PHONY: check-insertion check-cell-mix check-scan-shift
.PHONY: check-insertion-bad check-cell-mix-bad check-scan-shift-bad

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-insertion:
	INSERTION_DB=$(INSERTION_DB) $(CHECK_OPENROAD) scripts/clock_insertion.tcl

check-cell-mix:
	CELL_MIX_DB=$(CELL_MIX_DB) $(CHECK_OPENROAD) scripts/cell_mix.tcl

check-scan-shift:
	SCAN_DB=$(SCAN_DB) SCAN_CHAINS=$(SCAN_CHAINS) scripts/scan_shift.sh

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Each bad target builds its case from the good input, runs the check on it
# and passes only when the check fails with the message on the case's
# "# Expect:" line. A case that cannot be built fails the target, so a broken
# build never counts as caught. Their reports stay under $(BAD_OUT).

# $(call require_failure,NAME,CASE FILE,CHECK COMMAND)
define require_failure
	@expected=$$(sed -n 's/^# Expect: *//p' $(2)); \
	 if [ -z "$$expected" ]; then echo "$(1): $(2) names no expected message"; exit 1; fi; \
	 if $(3) > $(BAD_OUT)/$(1).log 2>&1; then \
	   cat $(BAD_OUT)/$(1).log; echo "$(1): the check passed a bad input"; exit 1; \
	 fi; \
	 if grep -F -- "$$expected" $(BAD_OUT)/$(1).log | grep -q 'CHECK FAIL'; then \
	   grep -E '^(FIGURE|CHECK)' $(BAD_OUT)/$(1).log; echo "$(1): failed as expected ($$expected)"; \
	 else \
	   tail -20 $(BAD_OUT)/$(1).log; echo "$(1): failed without '$$expected'"; exit 1; \
	 fi
endef

check-insertion-bad:
	@mkdir -p $(BAD_OUT)
	CASE_SOURCE_DB=$(INSERTION_DB) CASE_DB=$(BAD_OUT)/insertion_late_sink.odb \
	  $(CHECK_OPENROAD) $(BAD_CASES)/insertion_late_sink.tcl > $(BAD_OUT)/insertion_late_sink_case.log 2>&1
	$(call require_failure,insertion_late_sink,$(BAD_CASES)/insertion_late_sink.tcl,\
	  INSERTION_DB=$(BAD_OUT)/insertion_late_sink.odb INSERTION_REPORTS=$(BAD_OUT)/insertion_late_sink \
	  $(CHECK_OPENROAD) scripts/clock_insertion.tcl)

check-cell-mix-bad:
	@mkdir -p $(BAD_OUT)
	CASE_SOURCE_DB=$(CELL_MIX_DB) CASE_DB=$(BAD_OUT)/slvt_heavy.odb \
	  $(CHECK_OPENROAD) $(BAD_CASES)/slvt_heavy.tcl > $(BAD_OUT)/slvt_heavy_case.log 2>&1
	$(call require_failure,slvt_heavy,$(BAD_CASES)/slvt_heavy.tcl,\
	  CELL_MIX_DB=$(BAD_OUT)/slvt_heavy.odb $(CHECK_OPENROAD) scripts/cell_mix.tcl)

check-scan-shift-bad:
	@mkdir -p $(BAD_OUT)
	SCAN_DB=$(SCAN_DB) SCAN_NETLIST=$(BAD_OUT)/scan_good.v \
	  $(CHECK_OPENROAD) scripts/scan_netlist.tcl > $(BAD_OUT)/scan_good.log 2>&1
	CASE_NETLIST_IN=$(BAD_OUT)/scan_good.v CASE_NETLIST=$(BAD_OUT)/scan_chain_swap.v \
	  CASE_CHAINS=$(SCAN_CHAINS) tclsh $(BAD_CASES)/scan_chain_swap.tcl
	$(call require_failure,scan_chain_swap,$(BAD_CASES)/scan_chain_swap.tcl,\
	  SCAN_NETLIST=$(BAD_OUT)/scan_chain_swap.v SCAN_CHAINS=$(SCAN_CHAINS) \
	  SCAN_OUT=$(BAD_OUT)/scan_chain_swap scripts/scan_shift.sh)

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

# doc/images/dcs_top_layout.png is generated: make layout-picture draws the
# macros and placed cells of LAYOUT_DB (by default the final design, the
# select ECO's database) with scripts/layout_image.tcl.
LAYOUT_DB  ?= build/select_eco/final.odb
LAYOUT_PNG ?= doc/images/dcs_top_layout.png

.PHONY: layout-picture
layout-picture:
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$(LAYOUT_DB) IMAGE_PNG=$(LAYOUT_PNG) IMAGE_VIEW=cells \
	  $(CHECK_OPENROAD) scripts/layout_image.tcl
