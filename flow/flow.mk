# ============================================================================
# flow.mk   Implementation flow targets by level and stage
# ============================================================================

THREADS       ?= 4
FLOW_HOME     ?= /opt/orfs/flow
FLOW_OUT      := build/flow
FLOW_OPENROAD := openroad -no_init -no_splash -exit
FLOW_COMMON   := flow/asap7.tcl

export FLOW_HOME

# ----------------------------------------------------------------------------
# Stage rule
# ----------------------------------------------------------------------------

# A stage's result depends on the stamp of its inputs, and the stamp is
# rewritten only when their content, the command or the thread count of an
# OpenROAD stage changes. A fresh checkout, with new dates and the same
# content, therefore redoes nothing.
#
# $(1) level, $(2) result, $(3) inputs, $(4) command
define flow_stage
$$(FLOW_OUT)/$(1)/$(2): $$(FLOW_OUT)/$(1)/$(2).inputs
	@flow/run_stage.sh $$(FLOW_OUT)/$(1) $$(basename $(2)) env DESIGN=$(1) \
	  FLOW_OUT=$$(FLOW_OUT)/$(1) FLOW_SETTINGS=flow/$(1).tcl THREADS=$$(THREADS) $(4)

$$(FLOW_OUT)/$(1)/$(2).inputs: $(3) flow-force
	@mkdir -p $$(@D)
	@flow/stage_inputs.sh $$@ 'command=$(strip $(4))' \
	  $$(if $$(findstring openroad,$(4)),threads=$$(THREADS)) -- $$(filter-out flow-force,$$^)
endef

.PHONY: flow-force
flow-force:

# ----------------------------------------------------------------------------
# Slice partition
# ----------------------------------------------------------------------------

SLICE_OUT    := $(FLOW_OUT)/sxr_slice
SLICE_RTL    := rtl/common rtl/slice
SLICE_INPUTS := flow/scripts/load.tcl flow/sxr_slice.tcl flow/constraints/sxr_slice.func.sdc \
                /opt/signoff/sdc.tcl $(FLOW_COMMON)

$(eval $(call flow_stage,sxr_slice,1_synth.v,\
  $(SLICE_RTL) flow/scripts/synth.tcl flow/sxr_slice.tcl $(FLOW_COMMON),\
  yosys -c flow/scripts/synth.tcl))
$(eval $(call flow_stage,sxr_slice,2_floorplan.odb,\
  $(SLICE_OUT)/1_synth.v flow/scripts/floorplan.tcl flow/sxr_slice.floorplan.tcl $(SLICE_INPUTS),\
  $(FLOW_OPENROAD) flow/scripts/floorplan.tcl))
$(eval $(call flow_stage,sxr_slice,3_pdn.odb,\
  $(SLICE_OUT)/2_floorplan.odb flow/scripts/pdn.tcl $(SLICE_INPUTS),\
  $(FLOW_OPENROAD) flow/scripts/pdn.tcl))
$(eval $(call flow_stage,sxr_slice,4_scan.odb,\
  $(SLICE_OUT)/3_pdn.odb flow/scripts/scan.tcl $(SLICE_INPUTS),\
  $(FLOW_OPENROAD) flow/scripts/scan.tcl))
$(eval $(call flow_stage,sxr_slice,5_gplace.odb,\
  $(SLICE_OUT)/4_scan.odb flow/scripts/global_place.tcl $(SLICE_INPUTS),\
  $(FLOW_OPENROAD) flow/scripts/global_place.tcl))
$(eval $(call flow_stage,sxr_slice,6_place.odb,\
  $(SLICE_OUT)/5_gplace.odb flow/scripts/place.tcl $(SLICE_INPUTS),\
  $(FLOW_OPENROAD) flow/scripts/place.tcl))
$(eval $(call flow_stage,sxr_slice,6_place_image.png,\
  $(SLICE_OUT)/6_place.odb flow/scripts/image.tcl $(SLICE_INPUTS),\
  env QT_QPA_PLATFORM=offscreen $(FLOW_OPENROAD) flow/scripts/image.tcl))

.PHONY: slice slice-synth slice-floorplan slice-pdn slice-scan slice-gplace slice-place slice-image
slice:           slice-place slice-image
slice-synth:     $(SLICE_OUT)/1_synth.v
slice-floorplan: $(SLICE_OUT)/2_floorplan.odb
slice-pdn:       $(SLICE_OUT)/3_pdn.odb
slice-scan:      $(SLICE_OUT)/4_scan.odb
slice-gplace:    $(SLICE_OUT)/5_gplace.odb
slice-place:     $(SLICE_OUT)/6_place.odb
slice-image:     $(SLICE_OUT)/6_place_image.png

# ----------------------------------------------------------------------------
# Slice partition, clock tree to GDS
# ----------------------------------------------------------------------------

SLICE_BACK_INPUTS := flow/scripts/load_corners.tcl flow/sxr_slice.tcl \
                     flow/constraints/sxr_slice.func.sdc /opt/signoff/sdc.tcl $(FLOW_COMMON)

$(eval $(call flow_stage,sxr_slice,7_cts.odb,\
  $(SLICE_OUT)/6_place.odb flow/scripts/cts.tcl $(SLICE_BACK_INPUTS),\
  $(FLOW_OPENROAD) flow/scripts/cts.tcl))
$(eval $(call flow_stage,sxr_slice,8_repair.odb,\
  $(SLICE_OUT)/7_cts.odb flow/scripts/repair.tcl $(SLICE_BACK_INPUTS),\
  $(FLOW_OPENROAD) flow/scripts/repair.tcl))
$(eval $(call flow_stage,sxr_slice,9_groute.odb,\
  $(SLICE_OUT)/8_repair.odb flow/scripts/global_route.tcl $(SLICE_BACK_INPUTS),\
  $(FLOW_OPENROAD) flow/scripts/global_route.tcl))
$(eval $(call flow_stage,sxr_slice,10_route.odb,\
  $(SLICE_OUT)/9_groute.odb flow/scripts/route.tcl $(SLICE_BACK_INPUTS),\
  $(FLOW_OPENROAD) flow/scripts/route.tcl))
$(eval $(call flow_stage,sxr_slice,final.odb,\
  $(SLICE_OUT)/10_route.odb flow/scripts/finish.tcl $(SLICE_INPUTS),\
  $(FLOW_OPENROAD) flow/scripts/finish.tcl))
$(eval $(call flow_stage,sxr_slice,final_image.png,\
  $(SLICE_OUT)/final.odb flow/scripts/final_image.tcl $(SLICE_INPUTS),\
  env QT_QPA_PLATFORM=offscreen $(FLOW_OPENROAD) flow/scripts/final_image.tcl))
$(eval $(call flow_stage,sxr_slice,final_timing_func.txt,\
  $(SLICE_OUT)/final.odb flow/scripts/final_timing.tcl $(SLICE_BACK_INPUTS),\
  env MODE=func $(FLOW_OPENROAD) flow/scripts/final_timing.tcl))
$(eval $(call flow_stage,sxr_slice,final_timing_shift.txt,\
  $(SLICE_OUT)/final.odb flow/scripts/final_timing.tcl flow/constraints/sxr_slice.shift.sdc \
  $(SLICE_BACK_INPUTS),\
  env MODE=shift $(FLOW_OPENROAD) flow/scripts/final_timing.tcl))

# The stream stage has a name of its own, since final.gds and final.odb
# share a base name
$(SLICE_OUT)/final.gds: $(SLICE_OUT)/final.gds.inputs
	@flow/run_stage.sh $(SLICE_OUT) stream env DESIGN=sxr_slice FLOW_OUT=$(SLICE_OUT) \
	  FLOW_SETTINGS=flow/sxr_slice.tcl $(FLOW_OPENROAD) flow/scripts/stream.tcl

$(SLICE_OUT)/final.gds.inputs: $(SLICE_OUT)/final.odb flow/scripts/stream.tcl flow/scripts/stream.py \
  flow/sxr_slice.tcl $(FLOW_COMMON) flow-force
	@mkdir -p $(@D)
	@flow/stage_inputs.sh $@ 'command=stream final.def' -- $(filter-out flow-force,$^)

.PHONY: slice-back slice-cts slice-repair slice-groute slice-route slice-final slice-gds \
  slice-final-image slice-timing
slice-back:        slice-gds slice-final-image slice-timing
slice-cts:         $(SLICE_OUT)/7_cts.odb
slice-repair:      $(SLICE_OUT)/8_repair.odb
slice-groute:      $(SLICE_OUT)/9_groute.odb
slice-route:       $(SLICE_OUT)/10_route.odb
slice-final:       $(SLICE_OUT)/final.odb
slice-gds:         $(SLICE_OUT)/final.gds
slice-final-image: $(SLICE_OUT)/final_image.png
slice-timing:      $(SLICE_OUT)/final_timing_func.txt $(SLICE_OUT)/final_timing_shift.txt

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------

TOP_OUT := $(FLOW_OUT)/qinling_sxr
TOP_RTL := rtl/common rtl/slice rtl/top

# Slice views: an abstract and one timing model for each corner, each
# written in an OpenROAD session of its own
SLICE_VIEWS       := $(SLICE_OUT)/views
SLICE_VIEW_SOURCE ?= $(SLICE_OUT)/6_place.odb

# $(1) view file, $(2) view (lef or a corner)
define slice_view
$$(SLICE_VIEWS)/$(1): $$(SLICE_VIEWS)/$(1).inputs
	@flow/run_stage.sh $$(SLICE_OUT) views_$(2) env DESIGN=sxr_slice FLOW_OUT=$$(SLICE_OUT) \
	  FLOW_SETTINGS=flow/sxr_slice.tcl THREADS=$$(THREADS) VIEW=$(2) \
	  VIEW_SOURCE=$$(SLICE_VIEW_SOURCE) $$(FLOW_OPENROAD) flow/scripts/views.tcl

$$(SLICE_VIEWS)/$(1).inputs: $$(SLICE_VIEW_SOURCE) flow/scripts/views.tcl $$(SLICE_INPUTS) flow-force
	@mkdir -p $$(@D)
	@flow/stage_inputs.sh $$@ 'command=views $(2) from $$(SLICE_VIEW_SOURCE)' threads=$$(THREADS) \
	  -- $$(filter-out flow-force,$$^)
endef

$(eval $(call slice_view,sxr_slice.lef,lef))
$(eval $(call slice_view,sxr_slice_SS.lib,SS))
$(eval $(call slice_view,sxr_slice_TT.lib,TT))
$(eval $(call slice_view,sxr_slice_FF.lib,FF))

SLICE_VIEW_FILES := $(addprefix $(SLICE_VIEWS)/,sxr_slice.lef sxr_slice_SS.lib sxr_slice_TT.lib \
                      sxr_slice_FF.lib)

TOP_INPUTS := flow/scripts/load.tcl flow/qinling_sxr.tcl flow/constraints/qinling_sxr.func.sdc \
              /opt/signoff/sdc.tcl $(FLOW_COMMON) $(SLICE_VIEWS)/sxr_slice.lef \
              $(SLICE_VIEWS)/sxr_slice_SS.lib

$(eval $(call flow_stage,qinling_sxr,1_synth.v,\
  $(TOP_RTL) flow/scripts/synth.tcl flow/qinling_sxr.tcl $(FLOW_COMMON),\
  yosys -c flow/scripts/synth.tcl))
$(eval $(call flow_stage,qinling_sxr,2_floorplan.odb,\
  $(TOP_OUT)/1_synth.v flow/scripts/floorplan.tcl flow/qinling_sxr.floorplan.tcl $(TOP_INPUTS),\
  $(FLOW_OPENROAD) flow/scripts/floorplan.tcl))
$(eval $(call flow_stage,qinling_sxr,3_pdn.odb,\
  $(TOP_OUT)/2_floorplan.odb flow/scripts/pdn.tcl flow/qinling_sxr.pdn.tcl $(TOP_INPUTS),\
  $(FLOW_OPENROAD) flow/scripts/pdn.tcl))
$(eval $(call flow_stage,qinling_sxr,4_scan.odb,\
  $(TOP_OUT)/3_pdn.odb flow/scripts/scan.tcl $(TOP_INPUTS),\
  $(FLOW_OPENROAD) flow/scripts/scan.tcl))
$(eval $(call flow_stage,qinling_sxr,5_gplace.odb,\
  $(TOP_OUT)/4_scan.odb flow/scripts/global_place.tcl $(TOP_INPUTS),\
  $(FLOW_OPENROAD) flow/scripts/global_place.tcl))
$(eval $(call flow_stage,qinling_sxr,6_place.odb,\
  $(TOP_OUT)/5_gplace.odb flow/scripts/place.tcl $(TOP_INPUTS),\
  $(FLOW_OPENROAD) flow/scripts/place.tcl))
$(eval $(call flow_stage,qinling_sxr,6_place_image.png,\
  $(TOP_OUT)/6_place.odb flow/scripts/image.tcl $(TOP_INPUTS),\
  env QT_QPA_PLATFORM=offscreen $(FLOW_OPENROAD) flow/scripts/image.tcl))

.PHONY: slice-views top top-synth top-floorplan top-pdn top-scan top-gplace top-place top-image
slice-views:   $(SLICE_VIEW_FILES)
top:           top-place top-image slice-views
top-synth:     $(TOP_OUT)/1_synth.v
top-floorplan: $(TOP_OUT)/2_floorplan.odb
top-pdn:       $(TOP_OUT)/3_pdn.odb
top-scan:      $(TOP_OUT)/4_scan.odb
top-gplace:    $(TOP_OUT)/5_gplace.odb
top-place:     $(TOP_OUT)/6_place.odb
top-image:     $(TOP_OUT)/6_place_image.png

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------

CHECK_FLOORPLAN := $(FLOW_OPENROAD) flow/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-ci
check-floorplan: $(SLICE_OUT)/6_place.odb $(TOP_OUT)/6_place.odb
	FLOW_SETTINGS=flow/sxr_slice.tcl CHECK_DB=$(SLICE_OUT)/6_place.odb $(CHECK_FLOORPLAN)
	FLOW_SETTINGS=flow/qinling_sxr.tcl CHECK_DB=$(TOP_OUT)/6_place.odb $(CHECK_FLOORPLAN)

# CI places the slice through global placement and not the top, which is
# held to its settings alone there
check-floorplan-ci: $(SLICE_OUT)/5_gplace.odb
	FLOW_SETTINGS=flow/sxr_slice.tcl CHECK_DB=$(SLICE_OUT)/5_gplace.odb $(CHECK_FLOORPLAN)
	FLOW_SETTINGS=flow/qinling_sxr.tcl CHECK_DB= $(CHECK_FLOORPLAN)
