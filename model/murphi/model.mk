# ============================================================================
# model.mk   Model-checking targets for the top Makefile
# ============================================================================

MURPHI_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

.PHONY: model model-counterexamples

model:
	$(MAKE) -C $(MURPHI_DIR) model THREADS=$(THREADS)

model-counterexamples:
	$(MAKE) -C $(MURPHI_DIR) counterexamples THREADS=$(THREADS)
