# ============================================================================
# Makefile   Build and run the Murphi models with rumur
# ============================================================================

SHELL         := /bin/bash
HERE          := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
BUILD         ?= $(abspath $(HERE)/../../build)/murphi
THREADS       ?= 4
MODEL_THREADS := $(if $(filter 1 2 3,$(THREADS)),$(THREADS),4)
RUMUR         ?= rumur
MODEL_CC      ?= cc

# Every run has its own verifier, and each uses up to four threads.
.NOTPARALLEL:
.SECONDARY:

.PHONY: model counterexamples clean

# ============================================================================
# Models as specified
# ============================================================================

model: run-credit_link run-slice_ring

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: $(HERE)/%.m | $(BUILD)
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

run-%: $(BUILD)/%.verifier
	@echo "model $*"
	@start=$$(date +%s); \
	$< > $(BUILD)/$*.log 2>&1; status=$$?; \
	grep -E "cover|states, |rror|failed|deadlock" $(BUILD)/$*.log | grep -v "^[[:space:]]*thread"; \
	echo "  run time $$(( $$(date +%s) - start )) s, log $(BUILD)/$*.log"; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  echo "$*: FAIL"; exit 1; \
	fi; \
	echo "$*: PASS"

# ============================================================================
# Counterexamples
# ============================================================================

# Each variant sets one constant of a model to a reading that fails, and
# must fail with one of the listed messages. With more than one thread the
# search order varies, so a variant may stop at either symptom of its fault.
define variant
counterexamples: counterexample-$(1)

$(BUILD)/$(1).m: $(HERE)/$(2).m | $(BUILD)
	sed 's/^\(  $(3) *:\).*;/\1 $(4);/' $$< > $$@
	grep -q '^  $(3) *: $(4);' $$@

counterexample-$(1): $(BUILD)/$(1).verifier
	@echo "counterexample $(1)"
	@$$< > $(BUILD)/$(1).log 2>&1; status=$$$$?; \
	grep -A2 "error trace for" $(BUILD)/$(1).log | tail -1; \
	if [ $$$$status -ne 0 ] && grep -qE '$(5)' $(BUILD)/$(1).log; then \
	  echo "$(1): fails as expected, trace in $(BUILD)/$(1).log"; \
	else \
	  echo "$(1): FAIL, expected '$(5)'"; exit 1; \
	fi
endef

$(eval $(call variant,link_sender_reset,credit_link,RESET_ALONE,1,credit arrives at a full credit counter))
$(eval $(call variant,link_receiver_reset,credit_link,RESET_ALONE,2,no credit leak on an idle present link))
$(eval $(call variant,link_enable_in_traffic,credit_link,LIVE_ENABLE,true,no credit leak on an idle present link))
$(eval $(call variant,ring_open_early,slice_ring,OPEN_DELAY,1,bank read and write meet on one row))
$(eval $(call variant,ring_busy_drain_only,slice_ring,BUSY_WAITING,false,write lands in a row that its slot does not own|bank read and write meet on one row))
$(eval $(call variant,ring_read_ahead,slice_ring,READ_ON_SEND,false,read register reloaded while it holds unsent events))
$(eval $(call variant,ring_head_fixed,slice_ring,HEAD_FOLLOWS,false,discard returns rows that are already free|every row has exactly one owner))
$(eval $(call variant,ring_core_stall,slice_ring,TAKE_WITHIN,4,core accepts an event early or a full ring late))

.PHONY: $(addprefix counterexample-,link_sender_reset link_receiver_reset link_enable_in_traffic \
          ring_open_early ring_busy_drain_only ring_read_ahead ring_head_fixed ring_core_stall)

clean:
	rm -rf $(BUILD)
