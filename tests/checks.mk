# ============================================================================
# checks.mk
# Reset X and rate switch checks of the RTL
# ============================================================================

# Each bad target runs its check on a scratch copy of rtl/ with the case's
# patch applied. It passes only when the check fails with the message named
# on the patch's "# Expect:" line, so a build failure never counts as caught.

.PHONY: check-xreset check-rate-switch check-xreset-bad check-rate-switch-bad

check-xreset:
	tests/check_xreset.sh

check-rate-switch:
	tests/check_rate_switch.sh

check-xreset-bad:
	@tests/expect_failure.sh tests/check_xreset.sh tests/cases/xreset_pause_no_reset.patch

check-rate-switch-bad:
	@tests/expect_failure.sh tests/check_rate_switch.sh tests/cases/rate_switch_unsafe_mux.patch

# ----------------------------------------------------------------------------
# Duty loss of select structures
# ----------------------------------------------------------------------------

# A timing study, not a check: rise and fall delay from the PLL pin through a
# clock gate and candidate select cells at SS and FF, written to
# build/duty_study/reports/tables.md.
.PHONY: duty-study

duty-study:
	rm -rf build/duty_study
	tests/duty_study/run_study.sh build/duty_study
