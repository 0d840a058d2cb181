# ============================================================================
# Makefile   Qinling-SXR build, test and sign-off entry points
# ============================================================================

SHELL   := /bin/bash
THREADS ?= 4

.PHONY: all
all: sim

-include flow/flow.mk
-include flow/handoff.mk
-include tb/tb.mk
-include model/murphi/model.mk
-include tests/checks.mk
-include tests/ir_spread.mk
-include eco/eco.mk
-include flow/signoff.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci
ci:
	THREADS=$(THREADS) tests/ci.sh
