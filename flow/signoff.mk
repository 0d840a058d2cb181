# ============================================================================
# signoff.mk   Full rebuild, sign-off of every level and own checks
# ============================================================================

SIGNOFF_JOBS ?= 8
SIGNOFF_LOG  ?= build/signoff/make_signoff.log

# Every level is built by make from the committed files, the feed points
# are generated again from the top's grid and compared with the committed
# ones, each level's sign-off runs even when an earlier one fails, and so
# does every own check. The target fails when any of them failed.
.PHONY: signoff
signoff:
	@mkdir -p $(dir $(SIGNOFF_LOG))
	@: > $(SIGNOFF_LOG)
	$(MAKE) slice-back slice-views
	$(MAKE) top-pdn
	$(MAKE) FEED_FILE_CHECK=build/signoff/feed.toml feed-points-check
	$(MAKE) top-back
	$(MAKE) eco eco-count
	@failed=0; \
	for config in sxr_slice qinling_sxr qinling_sxr_eco; do \
	  signoff run signoff/$$config.toml --record -j $(SIGNOFF_JOBS) --out build/signoff/$$config \
	    | tee build/signoff/$$config.log | grep -E '^SIGNOFF' >> $(SIGNOFF_LOG) || failed=1; \
	  grep -q '^SIGNOFF PASS' build/signoff/$$config.log || failed=1; \
	done; \
	$(MAKE) --no-print-directory checks || failed=1; \
	$(MAKE) --no-print-directory checks-eco || failed=1; \
	$(MAKE) --no-print-directory check-ir-spread || failed=1; \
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
