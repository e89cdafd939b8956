# ============================================================================
# select_eco.mk
# Core clock select ECO on the base design, to GDS
# ============================================================================

# Included by the root Makefile after flow/backend.mk. The ECO starts from
# the base design's final database, which the rules above rebuild as their
# inputs require.

SELECT     := build/select_eco
SELECT_TCL := flow/select_eco.tcl $(BACKEND_TCL) $(KIT)

.PHONY: select-eco select-signoff select-signoff-run select-own-checks duty-study-routed select-duty

select-eco: $(SELECT)/final.gds

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(SELECT)/edit.stamp: $(FLOW)/final.odb $(SELECT_TCL) FORCE
	$(stamp)

$(SELECT)/select_edit.odb: $(SELECT)/edit.stamp
	@mkdir -p $(SELECT)/logs
	SELECT_PASS=edit $(OPENROAD) -log $(SELECT)/logs/edit.log flow/select_eco.tcl > /dev/null
	@grep -h '^select_eco' $(SELECT)/logs/edit.log

$(SELECT)/route.stamp: $(SELECT)/select_edit.odb $(SELECT_TCL) FORCE
	$(stamp)

# A pin without an access point (DRT-1231) ends the router's session; the
# pass is run again with that pin's net routed anew, up to four times. The
# arguments are the pass and its file of such pins.
define select_route
	@mkdir -p $(SELECT)/logs $(SELECT)/reports
	@rm -f $(SELECT)/logs/$(1)_*.log
	@for attempt in 1 2 3 4; do \
	   echo "select_eco $(1): attempt $$attempt"; \
	   if SELECT_PASS=$(1) SELECT_ACCESS_PINS=$(2) \
	        $(subst -threads $(THREADS),-threads $(ROUTE_THREADS),$(OPENROAD)) \
	        -log $(SELECT)/logs/$(1)_$$attempt.log flow/select_eco.tcl > /dev/null 2>&1; then \
	     grep -h '^select_eco' $(SELECT)/logs/$(1)_$$attempt.log; exit 0; \
	   fi; \
	   pin=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' \
	          $(SELECT)/logs/$(1)_$$attempt.log | head -1); \
	   if [ -z "$$pin" ]; then tail -20 $(SELECT)/logs/$(1)_$$attempt.log; exit 1; fi; \
	   echo "select_eco $(1): attempt $$attempt stopped at $$pin (DRT-1231)"; \
	   echo "$$pin" >> $(2); \
	 done; \
	 echo "select_eco $(1): no route after four attempts"; exit 1
endef

$(SELECT)/select_route.odb: $(SELECT)/route.stamp
	$(call select_route,route,$(SELECT)/reports/access_pins.txt)

# Hold at FF in scan_shift on the routed select, then a route of the nets of
# its buffers
$(SELECT)/hold.stamp: $(SELECT)/select_route.odb $(SELECT_TCL) flow/extract.tcl $(SDC) FORCE
	$(stamp)

$(SELECT)/hold_edit.odb: $(SELECT)/hold.stamp
	@mkdir -p $(SELECT)/logs
	SELECT_PASS=hold $(OPENROAD) -log $(SELECT)/logs/hold.log flow/select_eco.tcl > /dev/null
	@grep -h '^select_eco' $(SELECT)/logs/hold.log

$(SELECT)/hold_route.stamp: $(SELECT)/hold_edit.odb $(SELECT_TCL) FORCE
	$(stamp)

$(SELECT)/hold_route.odb: $(SELECT)/hold_route.stamp
	$(call select_route,hold_route,$(SELECT)/reports/hold_access_pins.txt)

$(SELECT)/final.stamp: $(SELECT)/hold_route.odb $(SELECT_TCL) FORCE
	$(stamp)

$(SELECT)/final.odb: $(SELECT)/final.stamp
	@mkdir -p $(SELECT)/logs
	SELECT_PASS=final $(OPENROAD) -log $(SELECT)/logs/final.log flow/select_eco.tcl > /dev/null

$(SELECT)/final.def $(SELECT)/final.v: $(SELECT)/final.odb

# The technology file finds the LEFs relative to the DEF's folder
$(SELECT)/klayout.lyt: $(ASAP7)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(LAYOUT_LEFS) --reference-dir $(SELECT)

$(SELECT)/final.gds: $(SELECT)/final.odb $(SELECT)/klayout.lyt
	@mkdir -p $(SELECT)/logs
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
	  -rd design_name=dcs_top \
	  -rd in_def=$(SELECT)/final.def \
	  -rd in_files="$(CELL_GDS)" \
	  -rd seal_file= \
	  -rd out_file=$@ \
	  -rd tech_file=$(SELECT)/klayout.lyt \
	  -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(SELECT)/logs/gds.log 2>&1 || \
	  { tail -20 $(SELECT)/logs/gds.log; rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Sign-off of the ECO
# ----------------------------------------------------------------------------

SELECT_SIGNOFF := signoff run signoff/dcs_top_select.toml

# The layout checks read the ECO's database, the RTL checks its patched copy.
# The floorplan check reads the base design's placed database, as the base
# design's own checks do, since it measures utilization without fill and the sign-off
# frozen check holds the ECO to that floorplan (ports, pins, pin order,
# outline and placement).
#
# make signoff is this target. Its last lines give the verdict of the
# sign-off command and of the own checks on the final design, release 1.4.
select-signoff: $(SELECT)/final.gds
	@mkdir -p build/signoff
	@$(MAKE) --no-print-directory -k select-own-checks > build/signoff/select_own_checks.log 2>&1 & checks=$$!; \
	 command=PASS; own=PASS; \
	 $(MAKE) --no-print-directory select-signoff-run || command=FAIL; \
	 wait $$checks || own=FAIL; \
	 cat build/signoff/select_own_checks.log; \
	 echo "== Final design, release 1.4 ($(SELECT)/final.odb)"; \
	 echo "sign-off command, signoff/dcs_top_select.toml $(SIGNOFF_FLAGS): $$command"; \
	 echo "own checks: $$own"; \
	 test $$command = PASS && test $$own = PASS

select-signoff-run: $(SELECT)/final.gds $(SELECT)/1_synth.v $(SELECT)/design.json
	$(SELECT_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/dcs_top_select

# Three groups, each a target of its own, so that under make -k a failure in
# one leaves the others to run. The gate-level group runs the rate switch and
# scan_mode benches two at a time (each runs SS and FF side by side).
.PHONY: select-own-layout select-own-gate

select-own-checks: select-own-layout select-own-gate select-rtl-checks

select-own-layout: $(SELECT)/final.gds
	$(MAKE) --no-print-directory check-insertion check-cell-mix check-scan-shift check-floorplan \
	  FINAL_DB=$(SELECT)/final.odb FLOOR_DB=$(FLOW)/detail_place.odb CHECKS_OUT=$(SELECT)/checks \
	  INSERTION_REPORTS=$(SELECT)/checks/insertion SCAN_OUT=$(SELECT)/checks/scan_shift

select-own-gate: $(SELECT)/final.gds
	$(MAKE) --no-print-directory -j2 check-rate-switch-gate check-scan-mode-gate check-scan-mode-gate-bad \
	  RSG_DB=$(SELECT)/final.odb RSG_OUT=$(SELECT)/checks/rate_switch_gate

# ----------------------------------------------------------------------------
# Duty study under routed conditions
# ----------------------------------------------------------------------------

# Reads the base design's database and the extraction that the rate switch test
# writes for it
duty-study-routed: $(RSG_OUT)/sdf/slow.sdf $(RSG_OUT)/sdf/fast.sdf
	rm -rf build/duty_routed
	tests/duty_study/routed/run_study.sh build/duty_routed $(FLOW)/final.odb \
	  $(RSG_OUT)/sdf/slow.spef $(RSG_OUT)/sdf/fast.spef

# ----------------------------------------------------------------------------
# Hand-off of the ECO
# ----------------------------------------------------------------------------

# make handoff writes the views of the ECO's database, the final design, into
# build/handoff (flow/handoff.mk); make handoff-1.2 those of the base design,
# which is release 1.2 at commit ad2c805 and earlier.
.PHONY: handoff-1.2

handoff-1.2: $(FLOW)/final.gds
	$(MAKE) --no-print-directory handoff HANDOFF_DB=$(FLOW)/final.odb \
	  HANDOFF_GDS=$(FLOW)/final.gds HANDOFF_DIR=build/handoff_1.2

# ----------------------------------------------------------------------------
# Duty loss and edge window of the routed ECO
# ----------------------------------------------------------------------------

# The rate switch test's extraction of the ECO's database, measured as the
# study measures the base design
SELECT_RSG := $(SELECT)/checks/rate_switch_gate

select-duty: $(SELECT)/final.odb
	$(MAKE) --no-print-directory $(SELECT_RSG)/sdf/slow.sdf $(SELECT_RSG)/sdf/fast.sdf \
	  RSG_DB=$(SELECT)/final.odb RSG_OUT=$(SELECT_RSG)
	@mkdir -p $(SELECT)/duty
	@status=0; pids=""; \
	 for corner in slow fast; do \
	   ( set -e; \
	     export ROUTED_DB=$(SELECT)/final.odb ROUTED_SPEF=$(SELECT_RSG)/sdf/$$corner.spef \
	            ROUTED_CORNER=$$corner ROUTED_OUT=$(SELECT)/duty/conditions_$$corner.tcl; \
	     openroad -no_init -no_splash -threads 2 -exit tests/duty_study/routed/conditions.tcl \
	       > $(SELECT)/duty/conditions_$$corner.log 2>&1; \
	     ROUTED_WINDOW=$(SELECT)/duty/window_$$corner.csv \
	       openroad -no_init -no_splash -threads 2 -exit tests/duty_study/routed/conditions.tcl \
	       > $(SELECT)/duty/window_$$corner.log 2>&1 ) & \
	   pids="$$pids $$!"; \
	 done; \
	 for pid in $$pids; do wait $$pid || status=1; done; \
	 if [ $$status -ne 0 ]; then tail -5 $(SELECT)/duty/*.log; exit 1; fi
	python3 tests/duty_study/routed/summary.py window $(SELECT)/duty
