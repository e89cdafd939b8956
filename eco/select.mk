# ============================================================================
# select.mk
# Core clock select ECO: patched RTL, synthesis and checks
# ============================================================================

SELECT     := build/select_eco
SELECT_RTL := $(SELECT)/rtl

.PHONY: select-rtl select-design select-synth select-ci-function select-rtl-checks \
        select-check-xreset select-check-xreset-bad \
        select-check-rate-switch select-check-rate-switch-bad

select-rtl:    $(SELECT)/rtl.files
select-design: $(SELECT)/design.json
select-synth:  $(SELECT)/1_synth.v

# ----------------------------------------------------------------------------
# Patched copy of the RTL
# ----------------------------------------------------------------------------

$(SELECT)/rtl.stamp: $(RTL) eco/select.patch FORCE
	$(stamp)

# The patch must apply as written: no fuzz, no offset, no reversed hunk.
# rtl.files lists the copy's files with their hashes, dcs_pkg.sv first.
$(SELECT)/rtl.files: $(SELECT)/rtl.stamp
	rm -rf $(SELECT_RTL)
	mkdir -p $(SELECT_RTL)
	cp $(RTL) $(SELECT_RTL)/
	patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -d $(SELECT) \
	  < eco/select.patch > $(SELECT)/patch.log 2>&1 || { cat $(SELECT)/patch.log; exit 1; }
	@cat $(SELECT)/patch.log
	@if grep -qiE 'offset|fuzz' $(SELECT)/patch.log; then \
	   echo "select: eco/select.patch no longer applies cleanly to rtl/"; exit 1; \
	 fi
	sha256sum $(SELECT_RTL)/dcs_pkg.sv \
	  $$(LC_ALL=C ls $(SELECT_RTL)/*.sv | grep -v '/dcs_pkg\.sv$$') > $@

# ----------------------------------------------------------------------------
# Design description
# ----------------------------------------------------------------------------

$(SELECT)/design.stamp: design.json $(SELECT)/rtl.files FORCE
	$(stamp)

# Release 1.2's description with the copy's file list
$(SELECT)/design.json: $(SELECT)/design.stamp
	python3 -c 'import json, sys; \
	  design = json.load(open("design.json")); \
	  design["files"] = [line.split()[1] for line in open(sys.argv[1])]; \
	  print(json.dumps(design, indent=2))' $(SELECT)/rtl.files > $@

# ----------------------------------------------------------------------------
# Synthesis for equivalence
# ----------------------------------------------------------------------------

SELECT_ORFS    := $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=eco/select_config.mk NUM_CORES=$(THREADS) \
                  'DONT_USE_CELLS=$(DONT_USE_CELLS)'
SELECT_RESULTS := $(SELECT)/orfs/results/asap7/dcs_top/base
SELECT_CELLS   := u_clock_control.u_core_mux.u_select_inv \
                  u_clock_control.u_core_mux.u_or \
                  u_clock_control.u_core_mux.u_scan_gate \
                  u_clock_control.u_core_mux.u_out \
                  u_clock_control.u_gate_a.u_cut \
                  u_clock_control.u_gate_a.u_icg \
                  u_clock_control.u_gate_b.u_cut \
                  u_clock_control.u_gate_b.u_icg

$(SELECT)/synth.settings: FORCE
	@mkdir -p $(@D)
	@echo 'DONT_USE_CELLS=$(DONT_USE_CELLS)' > $@.$$$$ && \
	 if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(SELECT)/synth.stamp: $(SELECT)/rtl.files eco/select_config.mk flow/config.mk \
                       $(SELECT)/synth.settings FORCE
	$(stamp)

# The layout stage finds the select cells by these names
$(SELECT)/1_synth.v: $(SELECT)/synth.stamp
	$(SELECT_ORFS) clean_synth
	$(SELECT_ORFS) synth
	@for name in $(SELECT_CELLS); do \
	   grep -E "^ *[A-Za-z0-9_]+ [\\]$$name " $(SELECT_RESULTS)/1_2_yosys.v || \
	     { echo "select: no cell $$name in the netlist"; exit 1; }; \
	 done
	cp $(SELECT_RESULTS)/1_2_yosys.v $@

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

select-ci-function: $(SELECT)/design.json
	signoff run signoff/dcs_top_select.toml --only lock,design,bench --out build/signoff/select_ci_function

# ----------------------------------------------------------------------------
# RTL checks on the patched copy
# ----------------------------------------------------------------------------

# The kit ships its models as RVT only and the select's NOR is an LVT cell,
# so the checks get LVT copies made as tests/copy_cells.sh makes SLVT ones.
SELECT_KIT_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/*RVT*.v)

$(SELECT)/cells.list: $(SELECT_KIT_MODELS)
	@test -n "$^" || { echo "select: no RVT cell models in the kit"; exit 1; }
	rm -rf $(SELECT)/cells
	mkdir -p $(SELECT)/cells
	for model in $^; do \
	  sed -E 's/\b([A-Za-z0-9_]+_ASAP7_75t)_R\b/\1_L/g' $$model \
	    > $(SELECT)/cells/$$(basename $$model | sed 's/RVT/LVT/'); \
	done
	ls $(SELECT)/cells/*.v > $@

SELECT_CHECK := RTL_DIR=$(SELECT_RTL) CHECK_OUT=$(SELECT)/checks CELL_MODELS="$$(cat $(SELECT)/cells.list)"

# The release's unsafe mux case no longer applies to the pll_gate instances,
# so the rate switch check takes a case of its own on the copy.
select-rtl-checks: select-check-xreset select-check-xreset-bad \
                   select-check-rate-switch select-check-rate-switch-bad

select-check-xreset: $(SELECT)/rtl.files $(SELECT)/cells.list
	$(SELECT_CHECK) tests/check_xreset.sh

select-check-rate-switch: $(SELECT)/rtl.files $(SELECT)/cells.list
	$(SELECT_CHECK) tests/check_rate_switch.sh

# As tests/expect_failure.sh, with the logs beside the copy: the check must
# fail on the case, with the message named on its "# Expect:" line.
define select_expect_failure
	@mkdir -p $(SELECT)/checks
	@log=$(SELECT)/checks/$(basename $(notdir $(2))).log; \
	 expected=$$(sed -n 's/^# Expect: *//p' $(2)); \
	 if [ -z "$$expected" ]; then echo "$@: $(2) names no expected message"; exit 1; fi; \
	 if $(SELECT_CHECK) $(1) $(2) > $$log 2>&1; then \
	   cat $$log; echo "$@: the check passed a broken design"; exit 1; \
	 fi; \
	 if grep '^ERROR' $$log | grep -qF -- "$$expected"; then \
	   grep -E '^(ERROR|FIGURE)' $$log | head -30; \
	   echo "$@: failed as expected ($$expected)"; \
	 else \
	   tail -30 $$log; echo "$@: failed without '$$expected'"; exit 1; \
	 fi
endef

select-check-xreset-bad: $(SELECT)/rtl.files $(SELECT)/cells.list
	$(call select_expect_failure,tests/check_xreset.sh,tests/cases/xreset_pause_no_reset.patch)

select-check-rate-switch-bad: $(SELECT)/rtl.files $(SELECT)/cells.list
	$(call select_expect_failure,tests/check_rate_switch.sh,tests/cases/rate_switch_select_unsafe_mux.patch)
