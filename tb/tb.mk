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
TB_SLICE    := tb/sxr_slice_tb.sv
TB_SOURCES  := model/sxr_model.sv $(filter-out tb/$(TB_TOP).sv $(TB_SKEW) $(TB_SLICE),$(wildcard tb/*.sv)) tb/$(TB_TOP).sv
TB_BIN      := $(TB_DIR)/obj/V$(TB_TOP)
TB_SKEW_BIN := $(TB_DIR)/skew/V$(basename $(notdir $(TB_SKEW)))

# The slice bench takes the slice's files from TB_RTL, so that an override
# of TB_RTL reaches both benches
TB_SLICE_TOP := $(basename $(notdir $(TB_SLICE)))
TB_SLICE_RTL := $(strip $(foreach file,$(TB_RTL),$(if $(findstring rtl/top/,$(file)),,$(file))))
TB_SLICE_BIN := $(TB_DIR)/slice/V$(TB_SLICE_TOP)
TB_SLICE_RUN := +seed=1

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
               "+test=mc_link +seed=1"

.PHONY: sim sim-one sim-build sim-skew sim-slice

sim-build: $(TB_BIN)

$(TB_BIN): $(TB_RTL) $(TB_CELLS) $(TB_SOURCES) tb/tb.mk
	mkdir -p $(TB_DIR)
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(TB_TOP) -j $(TB_THREADS) -Mdir $(TB_DIR)/obj \
	  $(TB_CELLS) $(TB_RTL) $(TB_SOURCES) > $(TB_DIR)/build.log 2>&1 \
	  || (tail -40 $(TB_DIR)/build.log; exit 1)

# One run into its log, with a line of the table. A run passes when its last
# line, past the simulator's own closing lines, is BENCH PASS. Arguments:
# binary, prefix of the log name and plusargs.
TB_JUDGE = judge() { \
	  name=$$2$$(echo "$$3" | sed 's/^+//; s/ +/,/g'); \
	  start=$$(date +%s.%N); \
	  $$1 $$3 +period_ns=$(TB_PERIOD) > $(TB_DIR)/logs/$$name.log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $(TB_DIR)/logs/$$name.log | tail -n 1); \
	  figure=$$(grep -h '^FIGURE' $(TB_DIR)/logs/$$name.log | tr '\n' ' '); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $(TB_DIR)/logs/$$name.log; then \
	    result=PASS; \
	  else \
	    result=FAIL; \
	  fi; \
	  printf '%-26s %s %6.2f s %s\n' "$$name" "$$result" $$(echo "$$end - $$start" | bc) "$$figure"; \
	  [ "$$result" = PASS ]; \
	}

# Every run, one after the other, and then the slice bench
sim: $(TB_BIN) $(TB_SLICE_BIN)
	@mkdir -p $(TB_DIR)/logs; \
	$(TB_JUDGE); \
	failed=0; \
	for run in $(TB_RUNS); do \
	  judge $(TB_BIN) "" "$$run" || failed=1; \
	done; \
	judge $(TB_SLICE_BIN) slice, "$(TB_SLICE_RUN)" || failed=1; \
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

# The slice alone at its pins, for example: make sim-slice TB_SLICE_RUN=+seed=3
$(TB_SLICE_BIN): $(TB_SLICE_RTL) $(TB_CELLS) $(TB_SLICE) tb/tb.mk
	mkdir -p $(TB_DIR)/slice
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(TB_SLICE_TOP) -j $(TB_THREADS) -Mdir $(TB_DIR)/slice \
	  $(TB_CELLS) $(TB_SLICE_RTL) $(TB_SLICE) > $(TB_DIR)/slice.log 2>&1 \
	  || (tail -40 $(TB_DIR)/slice.log; exit 1)

sim-slice: $(TB_SLICE_BIN)
	@mkdir -p $(TB_DIR)/logs; \
	$(TB_JUDGE); \
	judge $(TB_SLICE_BIN) slice, "$(TB_SLICE_RUN)"
