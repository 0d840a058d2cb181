# ============================================================================
# ir_spread.mk   Top static IR drop with distributed slice loads
# ============================================================================

NET      ?= VDD VSS
SLICE_DB ?= build/flow/sxr_slice/final.odb

# One net a run, both run even when the first fails
.PHONY: check-ir-spread
check-ir-spread:
	@failed=0; \
	for net in $(NET); do \
	  NET=$$net LIMIT=$(LIMIT) BIN=$(BIN) TOP_SIGNOFF=$(TOP_SIGNOFF) SLICE_SIGNOFF=$(SLICE_SIGNOFF) \
	    SLICE_DB=$(SLICE_DB) $(CHECK_OPENROAD) tests/ir_spread.tcl || failed=1; \
	done; \
	exit $$failed
