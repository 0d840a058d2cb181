# ============================================================================
# checks.mk   Project checks beside sign-off
# ============================================================================

CHECK_OUT      ?= build/own-checks
CHECK_THREADS  ?= 3
CHECK_OPENROAD := openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit
CHECK_STA      := sta -no_init -no_splash -threads $(CHECK_THREADS) -exit

LEVEL          ?= sxr_slice
MODE           ?= func
CORNER         ?= SS
TOP_SIGNOFF    ?= build/signoff/qinling_sxr
SLICE_SIGNOFF  ?= build/signoff/sxr_slice

export CHECK_OUT

# The level's final database where there is one, else its latest numbered
# checkpoint by stage number, so that 10_route comes after 9_groute (the
# top's 10_eco and 10_hold, after 10_route, always have a final database
# after them).
# CHECKPOINT on the command line replaces it.
latest_checkpoint = $(or $(wildcard build/flow/$(1)/final.odb),$(shell ls build/flow/$(1)/*.odb \
  2>/dev/null | grep -E '/[0-9]+_[a-z_]+\.odb$$' | awk -F/ '{ print $$NF, $$0 }' \
  | sort -n | tail -n 1 | cut -d' ' -f2))

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

.PHONY: check-reset-x check-scan-shift

check-reset-x:
	@tests/reset_x.sh

check-scan-shift:
	@tests/scan_shift.sh $(LEVEL)

# ----------------------------------------------------------------------------
# Placed database
# ----------------------------------------------------------------------------

.PHONY: check-slvt check-utilization

check-slvt:
	@CHECKPOINT=$(or $(CHECKPOINT),$(call latest_checkpoint,$(LEVEL))) \
	  $(CHECK_OPENROAD) tests/slvt_share.tcl

check-utilization:
	@CHECKPOINT=$(or $(CHECKPOINT),$(call latest_checkpoint,sxr_slice)) \
	  $(CHECK_OPENROAD) tests/utilization.tcl

# ----------------------------------------------------------------------------
# Flat timing of the hierarchy
# ----------------------------------------------------------------------------

.PHONY: check-flat-timing check-skew

check-flat-timing:
	@MODE=$(MODE) CORNER=$(CORNER) TOP_SIGNOFF=$(TOP_SIGNOFF) SLICE_SIGNOFF=$(SLICE_SIGNOFF) \
	  $(CHECK_STA) tests/flat_timing.tcl

check-skew:
	@MODE=$(MODE) CORNER=$(CORNER) TOP_SIGNOFF=$(TOP_SIGNOFF) SLICE_SIGNOFF=$(SLICE_SIGNOFF) \
	  $(CHECK_STA) tests/clock_skew.tcl

# ----------------------------------------------------------------------------
# Every check
# ----------------------------------------------------------------------------

# Each check runs even when an earlier one fails, and the target fails if
# any of them did
.PHONY: checks
checks:
	@failed=0; \
	for target in check-reset-x "check-scan-shift LEVEL=sxr_slice" \
	    "check-scan-shift LEVEL=qinling_sxr" "check-slvt LEVEL=sxr_slice" \
	    "check-slvt LEVEL=qinling_sxr" check-utilization \
	    "check-flat-timing MODE=func CORNER=SS" "check-flat-timing MODE=func CORNER=FF" \
	    "check-flat-timing MODE=shift CORNER=SS" "check-flat-timing MODE=shift CORNER=FF" \
	    "check-skew MODE=func CORNER=SS" "check-skew MODE=func CORNER=FF" \
	    check-floorplan-final; do \
	  $(MAKE) --no-print-directory $$target || failed=1; \
	done; \
	exit $$failed
