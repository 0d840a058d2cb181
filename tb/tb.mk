# ============================================================================
# tb.mk   Testbench build and local runs with Verilator
# ============================================================================

TB_DIR      := build/bench
TB_TOP      := qinling_sxr_tb
TB_THREADS  ?= 4
TB_PERIOD   := 0.9372

TB_RTL      := $(wildcard rtl/common/*.sv) \
               $(wildcard rtl/slice/*.sv) \
               $(wildcard rtl/top/*.sv) \
               $(wildcard rtl/macros/*.sv)
TB_CELLS    := tb/cells/ICGx1_ASAP7_75t_L.sv
TB_SKEW     := tb/qinling_sxr_skew_tb.sv
TB_SOURCES  := model/sxr_model.sv $(filter-out tb/$(TB_TOP).sv $(TB_SKEW),$(wildcard tb/*.sv)) tb/$(TB_TOP).sv
TB_BIN      := $(TB_DIR)/obj/V$(TB_TOP)
TB_SKEW_BIN := $(TB_DIR)/skew/V$(basename $(notdir $(TB_SKEW)))

# The runs of the bench, as sign-off gives them
TB_RUNS     := "+test=basic +seed=1" \
               "+test=basic +seed=2" \
               "+test=workload +seed=1" \
               "+test=dr1 +seed=1" \
               "+test=dr2 +seed=1" \
               "+test=dr3 +seed=1" \
               "+test=dr4 +seed=1" \
               "+test=dr5 +seed=1" \
               "+test=dr6 +seed=1" \
               "+test=resets +seed=1" \
               "+test=mc_ring +seed=1" \
               "+test=mc_link +seed=1" \
               "+test=apb_reset +seed=1" \
               "+test=drain_discard +seed=1" \
               "+test=desc_word2 +seed=1"

.PHONY: sim sim-one sim-build sim-skew

sim-build: $(TB_BIN)

$(TB_BIN): $(TB_RTL) $(TB_CELLS) $(TB_SOURCES) tb/tb.mk
	mkdir -p $(TB_DIR)
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(TB_TOP) -j $(TB_THREADS) -Mdir $(TB_DIR)/obj \
	  $(TB_CELLS) $(TB_RTL) $(TB_SOURCES) > $(TB_DIR)/build.log 2>&1 \
	  || (tail -40 $(TB_DIR)/build.log; exit 1)

# Every run, one after the other. A run passes when its last line, past the
# simulator's own closing lines, is BENCH PASS.
sim: $(TB_BIN)
	@mkdir -p $(TB_DIR)/logs; \
	failed=0; \
	for run in $(TB_RUNS); do \
	  name=$$(echo "$$run" | sed 's/^+//; s/ +/,/g'); \
	  start=$$(date +%s.%N); \
	  $(TB_BIN) $$run +period_ns=$(TB_PERIOD) > $(TB_DIR)/logs/$$name.log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $(TB_DIR)/logs/$$name.log | tail -n 1); \
	  figure=$$(grep -h '^FIGURE' $(TB_DIR)/logs/$$name.log | tr '\n' ' '); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $(TB_DIR)/logs/$$name.log; then \
	    result=PASS; \
	  else \
	    result=FAIL; failed=1; \
	  fi; \
	  printf '%-26s %s %6.2f s %s\n' "$$name" "$$result" $$(echo "$$end - $$start" | bc) "$$figure"; \
	done; \
	exit $$failed

# One run, for example: make sim-one RUN="+test=dr3 +seed=1"
sim-one: $(TB_BIN)
	$(TB_BIN) $(RUN) +period_ns=$(TB_PERIOD)

# The bench under a testbench that delays the core reset level into its pclk
# synchronizer by up to the constraints' one-cycle bound, for example:
# make sim-skew RUN="+test=so1 +seed=1 +skew_ns=0.9"
$(TB_SKEW_BIN): $(TB_RTL) $(TB_CELLS) $(TB_SOURCES) $(TB_SKEW) tb/tb.mk
	mkdir -p $(TB_DIR)/skew
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(basename $(notdir $(TB_SKEW))) -j $(TB_THREADS) -Mdir $(TB_DIR)/skew \
	  $(TB_CELLS) $(TB_RTL) $(TB_SOURCES) $(TB_SKEW) > $(TB_DIR)/skew.log 2>&1 \
	  || (tail -40 $(TB_DIR)/skew.log; exit 1)

sim-skew: $(TB_SKEW_BIN)
	$(TB_SKEW_BIN) $(RUN) +period_ns=$(TB_PERIOD)
