# ============================================================================
# eco.mk   North link ECO on the base revision's routed top
# ============================================================================

ECO_BASE        ?= build/flow/qinling_sxr
ECO_SLICE       ?= build/flow/sxr_slice
ECO_OUT         ?= build/flow/qinling_sxr_eco
ECO_THREADS     ?= 8
ECO_COUNT_LIMIT ?= 3
ECO_OPENROAD    := openroad -no_init -no_splash -exit
ECO_SETTINGS    := eco/qinling_sxr_eco.tcl

ECO_VIEWS := $(addprefix $(ECO_SLICE)/views/,sxr_slice.lef sxr_slice_SS.lib sxr_slice_TT.lib \
               sxr_slice_FF.lib)
ECO_INPUTS := $(ECO_SETTINGS) flow/qinling_sxr.tcl flow/asap7.tcl flow/scripts/load_corners.tcl \
              flow/constraints/qinling_sxr.func.sdc flow/constraints/qinling_sxr.shift.sdc \
              eco/qinling_sxr_eco.func.sdc /opt/signoff/sdc.tcl $(ECO_VIEWS)

# ----------------------------------------------------------------------------
# Stage rule
# ----------------------------------------------------------------------------

# As the flow's stages: the stamp changes only with the content of the
# inputs, the command or the thread count.
#
# $(1) result, $(2) stage name, $(3) inputs, $(4) command
define eco_stage
$$(ECO_OUT)/$(1): $$(ECO_OUT)/$(1).inputs
	@flow/run_stage.sh $$(ECO_OUT) $(2) env DESIGN=qinling_sxr FLOW_OUT=$$(ECO_OUT) \
	  FLOW_SETTINGS=$$(ECO_SETTINGS) THREADS=$$(ECO_THREADS) ECO_BASE=$$(ECO_BASE) \
	  ECO_SLICE=$$(ECO_SLICE) $(4)

$$(ECO_OUT)/$(1).inputs: $(3) eco-force
	@mkdir -p $$(@D)
	@flow/stage_inputs.sh $$@ 'command=$(strip $(4))' threads=$$(ECO_THREADS) \
	  -- $$(filter-out eco-force,$$^)
endef

.PHONY: eco-force
eco-force:

# ----------------------------------------------------------------------------
# Pins, spare buffers and routing
# ----------------------------------------------------------------------------

$(eval $(call eco_stage,eco_route.odb,eco_route,\
  $(ECO_BASE)/final.odb eco/eco_north_link.tcl flow/scripts/route_eco_route.tcl $(ECO_INPUTS),\
  $(ECO_OPENROAD) eco/eco_north_link.tcl))

$(eval $(call eco_stage,final.odb,final,\
  $(ECO_OUT)/eco_route.odb flow/scripts/finish.tcl flow/scripts/load.tcl $(ECO_INPUTS),\
  env FINISH_SOURCE=eco_route $(ECO_OPENROAD) flow/scripts/finish.tcl))

$(eval $(call eco_stage,final.gds,stream,\
  $(ECO_OUT)/final.odb flow/scripts/stream.tcl flow/scripts/stream.py $(ECO_SLICE)/final.gds \
  $(ECO_INPUTS),\
  $(ECO_OPENROAD) flow/scripts/stream.tcl))

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# Each mode's extraction gives the ECO's SPEF. The base revision is timed at
# the ECO's budgets too, for the margin that the pin move costs.
$(eval $(call eco_stage,eco_timing_func.txt,eco_timing_func,\
  $(ECO_OUT)/final.odb eco/eco_timing.tcl $(ECO_INPUTS),\
  env MODE=func ECO_TIMING_SOURCE=$(ECO_OUT)/final.odb ECO_TIMING_SPEF=$(ECO_OUT)/final_func.spef \
  ECO_TIMING_REPORT=eco_timing_func.txt $(ECO_OPENROAD) eco/eco_timing.tcl))

$(eval $(call eco_stage,eco_timing_shift.txt,eco_timing_shift,\
  $(ECO_OUT)/final.odb eco/eco_timing.tcl $(ECO_INPUTS),\
  env MODE=shift ECO_TIMING_SOURCE=$(ECO_OUT)/final.odb ECO_TIMING_SPEF=$(ECO_OUT)/final_shift.spef \
  ECO_TIMING_REPORT=eco_timing_shift.txt $(ECO_OPENROAD) eco/eco_timing.tcl))

$(eval $(call eco_stage,base_timing_func.txt,base_timing_func,\
  $(ECO_BASE)/final.odb eco/eco_timing.tcl $(ECO_INPUTS),\
  env MODE=func ECO_TIMING_SOURCE=$(ECO_BASE)/final.odb ECO_TIMING_SPEF=$(ECO_OUT)/base_func.spef \
  ECO_TIMING_REPORT=base_timing_func.txt $(ECO_OPENROAD) eco/eco_timing.tcl))

# ----------------------------------------------------------------------------
# Cells changed against the base revision
# ----------------------------------------------------------------------------

# Judged each time it is asked for, against the limit in percent of the
# base revision's cells
.PHONY: eco-count
eco-count: $(ECO_OUT)/final.odb
	@mkdir -p $(ECO_OUT)/reports
	@ECO_COUNT_BASE=$(ECO_BASE)/final.odb ECO_COUNT_ECO=$(ECO_OUT)/final.odb \
	  ECO_COUNT_LIMIT=$(ECO_COUNT_LIMIT) ECO_COUNT_REPORT=$(ECO_OUT)/reports/eco_count.txt \
	  $(ECO_OPENROAD) -threads 1 tests/eco_count.tcl

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# The scan chains are the base revision's, and the own scan check reads
# them beside the ECO's database
$(ECO_OUT)/reports/scan_chains.txt: $(ECO_BASE)/reports/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

# Every chain shifted through the ECO's netlist, by the project's scan
# check with the ECO's database and the base revision's chains
.PHONY: eco-scan-shift
eco-scan-shift: $(ECO_OUT)/final.odb $(ECO_OUT)/reports/scan_chains.txt
	@CHECKPOINT=$(ECO_OUT)/final.odb CHAIN_REPORT=$(ECO_OUT)/reports/scan_chains.txt \
	  tests/scan_shift.sh qinling_sxr

.PHONY: eco eco-route eco-final eco-gds eco-timing
eco:       eco-gds eco-timing $(ECO_OUT)/reports/scan_chains.txt
eco-route: $(ECO_OUT)/eco_route.odb
eco-final: $(ECO_OUT)/final.odb
eco-gds:   $(ECO_OUT)/final.gds
eco-timing: $(ECO_OUT)/eco_timing_func.txt $(ECO_OUT)/eco_timing_shift.txt \
            $(ECO_OUT)/base_timing_func.txt

# ----------------------------------------------------------------------------
# Own checks of the ECO revision
# ----------------------------------------------------------------------------

# As the base revision's, on the ECO's database and sign-off folder, with
# the ECO's functional constraints read after the base ones. Each check
# runs even when an earlier one fails.
ECO_SIGNOFF   ?= build/signoff/qinling_sxr_eco
ECO_CHECK_OUT ?= build/own-checks-eco
ECO_FUNC_SDC  := flow/constraints/qinling_sxr.func.sdc eco/qinling_sxr_eco.func.sdc

.PHONY: check-floorplan-eco checks-eco
check-floorplan-eco: $(ECO_OUT)/final.odb
	FLOW_SETTINGS=flow/qinling_sxr.tcl CHECK_DB=$(ECO_OUT)/final.odb CHECK_REVISION=eco \
	  $(CHECK_FLOORPLAN)

checks-eco:
	@failed=0; \
	for target in eco-count eco-scan-shift check-floorplan-eco \
	    "check-slvt LEVEL=qinling_sxr CHECKPOINT=$(ECO_OUT)/final.odb" \
	    "check-flat-timing MODE=func CORNER=SS FLAT_SDC='$(ECO_FUNC_SDC)'" \
	    "check-flat-timing MODE=func CORNER=FF FLAT_SDC='$(ECO_FUNC_SDC)'" \
	    "check-flat-timing MODE=shift CORNER=SS" "check-flat-timing MODE=shift CORNER=FF" \
	    "check-skew MODE=func CORNER=SS FLAT_SDC='$(ECO_FUNC_SDC)'" \
	    "check-skew MODE=func CORNER=FF FLAT_SDC='$(ECO_FUNC_SDC)'"; do \
	  eval $(MAKE) --no-print-directory $$target TOP_SIGNOFF=$(ECO_SIGNOFF) \
	    CHECK_OUT=$(ECO_CHECK_OUT) || failed=1; \
	done; \
	exit $$failed
