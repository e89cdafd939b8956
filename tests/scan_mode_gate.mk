# ============================================================================
# scan_mode_gate.mk
# scan_mode entry and exit on the routed netlist with SDF delays at SS and FF
# ============================================================================

# Included by the root Makefile after tests/rate_switch_gate.mk, whose SDF
# rules, RSG_DB, RSG_NETLIST, RSG_OUT and RSG_CORNERS it uses: the bench
# tests/scan_mode_gate_tb.sv runs through tests/rate_switch_gate.sh on the
# netlist and SDF of the rate switch test. The select ECO's own checks run it
# on the ECO's database (flow/select_eco.mk).
#
# check-scan-mode-gate      the legal changes, SS and FF side by side
# check-scan-mode-gate-bad  the two bad cases below, at SS

SMG_OUT := $(dir $(RSG_OUT))scan_mode_gate
SMG_SIM := $(RSG_SIM) tests/scan_mode_gate_tb.sv

.PHONY: check-scan-mode-gate check-scan-mode-gate-bad

check-scan-mode-gate: $(foreach corner,$(RSG_CORNERS),$(RSG_OUT)/sdf/$(corner).sdf) $(SMG_SIM)
	@mkdir -p $(SMG_OUT)
	@status=0; pids=""; \
	 for corner in $(RSG_CORNERS); do \
	   RSG_BENCH=scan_mode_gate_tb \
	   tests/rate_switch_gate.sh $(SMG_OUT)/$$corner $$corner $(RSG_OUT)/sdf/$$corner.sdf \
	     $(RSG_OUT)/sdf/$$corner.states $(RSG_NETLIST) > $(SMG_OUT)/$$corner.log 2>&1 & \
	   pids="$$pids $$!"; \
	 done; \
	 for pid in $$pids; do wait $$pid || status=1; done; \
	 for corner in $(RSG_CORNERS); do \
	   echo "== $$corner"; \
	   grep -E '^(ERROR|CHANGE|NOTE|CHECK|TIME)|_(min|max)_|_changes ' \
	     $(SMG_OUT)/$$corner/result.txt 2>/dev/null || tail -5 $(SMG_OUT)/$$corner.log; \
	 done; \
	 if [ $$status -ne 0 ]; then echo "check-scan-mode-gate: FAIL"; exit 1; fi; \
	 echo "check-scan-mode-gate: PASS"

# Each bad case must fail, and on its own message, so that a bench that
# cannot build or a run that stops early never counts as caught:
#   exit_scan_clk_high  scan_mode lowered with scan_clk high, 150 ps before a
#                       PLL A edge: a runt at the core root
#   reg_out_of_reset    reg_rst_n left high: the register tree's short phases
#                       out of reset
check-scan-mode-gate-bad: check-scan-mode-gate-bad-exit_scan_clk_high check-scan-mode-gate-bad-reg_out_of_reset

check-scan-mode-gate-bad-exit_scan_clk_high: SMG_EXPECT := runt at the root
check-scan-mode-gate-bad-reg_out_of_reset:   SMG_EXPECT := runt at the register tree root out of reset

check-scan-mode-gate-bad-%: $(RSG_OUT)/sdf/slow.sdf $(SMG_SIM)
	@mkdir -p $(SMG_OUT)
	@if RSG_BENCH=scan_mode_gate_tb RSG_PLUSARGS=+case=$* \
	      tests/rate_switch_gate.sh $(SMG_OUT)/bad_$* slow $(RSG_OUT)/sdf/slow.sdf \
	      $(RSG_OUT)/sdf/slow.states $(RSG_NETLIST) > $(SMG_OUT)/bad_$*.log 2>&1; then \
	   tail -30 $(SMG_OUT)/bad_$*.log; \
	   echo "$@: the bench passed the bad case $*"; exit 1; \
	 fi; \
	 if grep '^ERROR' $(SMG_OUT)/bad_$*.log | grep -qF '$(SMG_EXPECT)'; then \
	   grep -E '^(ERROR|CHANGE)' $(SMG_OUT)/bad_$*.log | head -12; \
	   echo "$@: failed as expected ($(SMG_EXPECT))"; \
	 else \
	   tail -30 $(SMG_OUT)/bad_$*.log; \
	   echo "$@: failed without '$(SMG_EXPECT)'"; exit 1; \
	 fi
