# ============================================================================
# Makefile   Qinling-SXR build, test and sign-off entry points
# ============================================================================

SHELL   := /bin/bash
THREADS ?= 4

.PHONY: all
all: sim

-include flow/flow.mk
-include tb/tb.mk
-include model/murphi/model.mk
-include tests/checks.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci
ci:
	THREADS=$(THREADS) tests/ci.sh
