# ============================================================================
# rate_switch_gate.mk
# Rate switch of the routed netlist with SDF delays at SS and FF
# ============================================================================

# Included by the root Makefile. The routed database and its netlist are
# variables, so the check runs unchanged on another run's files, e.g.
#   make check-rate-switch-gate RSG_DB=/path/final.odb
# (RSG_NETLIST defaults to the final.v beside the database). Each corner's
# SDF and side input states are written by scripts/write_sdf.tcl in an
# OpenROAD session of its own, then tests/rate_switch_gate.sh simulates the
# netlist with them under Icarus. Everything goes to $(RSG_OUT).
#
# check-rate-switch-gate      SS and FF (RSG_CORNERS, add typ for TT)
# check-rate-switch-gate-bad  the netlist edit of each tests/cases/
#                             rate_switch_gate_*.sed must make the SS run
#                             fail with the message on its '# Expect:' line

RSG_DB       ?= build/flow/final.odb
RSG_NETLIST  ?= $(patsubst %.odb,%.v,$(RSG_DB))
RSG_CORNERS  ?= slow fast
RSG_OUT      ?= build/checks/rate_switch_gate
RSG_OPENROAD ?= openroad -no_init -no_splash -threads 2 -exit
RSG_SDC      := $(sort $(wildcard constraints/*.sdc))
RSG_CASES    := $(basename $(notdir $(wildcard tests/cases/rate_switch_gate_*.sed)))
RSG_SIM      := tests/rate_switch_gate.sh tests/rate_switch_gate_prep.sh \
                tests/rate_switch_gate_cells.sh tests/rate_switch_gate_tb.sv \
                tests/rate_switch_gate_rams.sv

.PHONY: check-rate-switch-gate check-rate-switch-gate-bad rsg-force
rsg-force:

# The database and netlist in use, with their SHA-256, rewritten only when
# their content changes, so that the SDF follows a new or another RSG_DB. The
# database is no prerequisite of its own: its rule in the root Makefile
# would run the whole flow whenever the RTL has moved on since that run.
$(RSG_OUT)/source.txt: rsg-force
	@mkdir -p $(@D)
	@test -s $(RSG_DB) || { echo "rate_switch_gate: no database $(RSG_DB)"; exit 1; }
	@test -s $(RSG_NETLIST) || { echo "rate_switch_gate: no netlist $(RSG_NETLIST)"; exit 1; }
	@sha256sum $(abspath $(RSG_DB)) $(abspath $(RSG_NETLIST)) > $@.$$$$ && \
	 if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

# One corner per OpenROAD session; the states file comes with the SDF
$(RSG_OUT)/sdf/%.sdf: $(RSG_OUT)/source.txt scripts/write_sdf.tcl scripts/typical_liberty.tcl \
                      flow/backend.tcl flow/kit.tcl $(RSG_SDC)
	@mkdir -p $(@D)
	SDF_DB=$(RSG_DB) SDF_CORNER=$* SDF_OUT=$@ SDF_STATES=$(RSG_OUT)/sdf/$*.states \
	  SDF_SPEF=$(RSG_OUT)/sdf/$*.spef \
	  $(RSG_OPENROAD) -log $(RSG_OUT)/sdf/$*.log scripts/write_sdf.tcl > /dev/null || \
	  { tail -20 $(RSG_OUT)/sdf/$*.log; rm -f $@; exit 1; }

# The corners simulate side by side, one single-threaded Icarus each (about
# 20 minutes apiece on run 5). Every corner runs even when one fails, and
# the target fails if any did.
check-rate-switch-gate: $(foreach corner,$(RSG_CORNERS),$(RSG_OUT)/sdf/$(corner).sdf) $(RSG_SIM)
	@status=0; pids=""; \
	 for corner in $(RSG_CORNERS); do \
	   tests/rate_switch_gate.sh $(RSG_OUT)/$$corner $$corner $(RSG_OUT)/sdf/$$corner.sdf \
	     $(RSG_OUT)/sdf/$$corner.states $(RSG_NETLIST) > $(RSG_OUT)/$$corner.log 2>&1 & \
	   pids="$$pids $$!"; \
	 done; \
	 for pid in $$pids; do wait $$pid || status=1; done; \
	 for corner in $(RSG_CORNERS); do tail -1 $(RSG_OUT)/$$corner.log; done; \
	 for corner in $(RSG_CORNERS); do \
	   echo "== $$corner"; \
	   grep -E '^(ERROR|SWITCH|CHECK|TIME|root )|_min_(high|low)_ps|_steady_|_results |_events ' \
	     $(RSG_OUT)/$$corner/result.txt 2>/dev/null || tail -5 $(RSG_OUT)/$$corner.log; \
	 done; \
	 if [ $$status -ne 0 ]; then echo "check-rate-switch-gate: FAIL"; exit 1; fi; \
	 echo "check-rate-switch-gate: PASS"

check-rate-switch-gate-bad: $(foreach case,$(RSG_CASES),check-rate-switch-gate-bad-$(case))

# The case must fail, and with its own message on an ERROR line, so that a
# build failure or an edit that no longer applies never counts as caught
check-rate-switch-gate-bad-%: $(RSG_OUT)/sdf/slow.sdf $(RSG_SIM) tests/cases/%.sed
	@expected=$$(sed -n 's/^# Expect: *//p' tests/cases/$*.sed); \
	 if [ -z "$$expected" ]; then echo "$*: tests/cases/$*.sed names no expected message"; exit 1; fi; \
	 if tests/rate_switch_gate.sh $(RSG_OUT)/bad_$* slow $(RSG_OUT)/sdf/slow.sdf \
	      $(RSG_OUT)/sdf/slow.states $(RSG_NETLIST) tests/cases/$*.sed > $(RSG_OUT)/bad_$*.log 2>&1; then \
	   tail -30 $(RSG_OUT)/bad_$*.log; echo "$*: the check passed a broken netlist"; exit 1; \
	 fi; \
	 if grep '^ERROR' $(RSG_OUT)/bad_$*.log | grep -qF -- "$$expected"; then \
	   grep -E '^(ERROR|SWITCH)' $(RSG_OUT)/bad_$*.log | head -20; \
	   echo "$*: failed as expected ($$expected)"; \
	 else \
	   tail -30 $(RSG_OUT)/bad_$*.log; echo "$*: failed without '$$expected'"; exit 1; \
	 fi
