# ============================================================================
# signoff.mk   Full rebuild, sign-off of every level and own checks
# ============================================================================

SIGNOFF_JOBS ?= 8
SIGNOFF_LOG  ?= build/signoff/make_signoff.log

# Every level is built by make from the committed files, the feed points
# are generated again from the top's grid and compared with the committed
# ones, and each level that was built is signed off. A build that fails is
# written to the log and not tried again: the levels and checks that depend
# on it are written down as not run, and those that do not still run, so
# that the slice is signed off when the top's build stops. Every own check
# runs on the levels that were built. The target fails when any build,
# sign-off or check failed or did not run.
SIGNOFF_SLICE_CHECKS := "check-scan-shift LEVEL=sxr_slice" "check-slvt LEVEL=sxr_slice"

.PHONY: signoff
signoff:
	@mkdir -p $(dir $(SIGNOFF_LOG)) build/signoff
	@: > $(SIGNOFF_LOG)
	@failed=0; slice=1; top=1; eco=1; \
	note() { echo "signoff: $$1" | tee -a $(SIGNOFF_LOG); failed=1; }; \
	sign() { \
	  signoff run signoff/$$1.toml --record -j $(SIGNOFF_JOBS) --out build/signoff/$$1 \
	    | tee build/signoff/$$1.log | grep -E '^SIGNOFF' >> $(SIGNOFF_LOG); \
	  grep -q '^SIGNOFF PASS' build/signoff/$$1.log || failed=1; \
	}; \
	$(MAKE) slice-back slice-views || { slice=0; top=0; eco=0; note "the slice's build failed"; }; \
	if [ $$slice = 1 ]; then sign sxr_slice; else note "sxr_slice not signed off: no build"; fi; \
	if [ $$top = 1 ]; then \
	  $(MAKE) top-pdn || { top=0; eco=0; note "the top's grid failed"; }; \
	fi; \
	if [ $$top = 1 ]; then \
	  $(MAKE) FEED_FILE_CHECK=build/signoff/feed.toml feed-points-check \
	    || note "the feed points differ from the grid built, or could not be compared"; \
	  $(MAKE) top-back || { top=0; eco=0; note "the top's build failed"; }; \
	fi; \
	if [ $$top = 1 ]; then \
	  $(MAKE) eco eco-count || { eco=0; note "the ECO revision's build or count failed"; }; \
	fi; \
	if [ $$top = 1 ]; then sign qinling_sxr; else note "qinling_sxr not signed off: no build"; fi; \
	if [ $$eco = 1 ]; then sign qinling_sxr_eco; else note "qinling_sxr_eco not signed off: no build"; fi; \
	if [ $$top = 1 ]; then \
	  $(MAKE) --no-print-directory checks || failed=1; \
	  $(MAKE) --no-print-directory check-ir-spread || failed=1; \
	else \
	  for target in $(SIGNOFF_SLICE_CHECKS); do \
	    if [ $$slice = 1 ]; then $(MAKE) --no-print-directory $$target || failed=1; fi; \
	  done; \
	  note "the top's own checks and the drop spread not run: no top build"; \
	fi; \
	if [ $$eco = 1 ]; then \
	  $(MAKE) --no-print-directory checks-eco || failed=1; \
	else \
	  note "the ECO revision's own checks not run: no build"; \
	fi; \
	cat $(SIGNOFF_LOG); \
	exit $$failed

# The committed feed points must be those of the grid that make built
.PHONY: feed-points-check
feed-points-check: $(TOP_OUT)/3_pdn.odb
	FLOW_SETTINGS=flow/qinling_sxr.tcl FEED_SOURCE=$(TOP_OUT)/3_pdn.odb \
	  FEED_FILE=$(FEED_FILE_CHECK) $(FLOW_OPENROAD) flow/scripts/feed_points.tcl
	@if ! diff -q <(grep -v '^#' $(FEED_FILE_CHECK)) <(grep -v '^#' signoff/qinling_sxr.feed.toml); then \
	  echo "signoff: signoff/qinling_sxr.feed.toml differs from the grid built, run make feed-points"; \
	  exit 1; \
	fi
