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
# Top level
# ----------------------------------------------------------------------------

TOP_OUT := $(FLOW_OUT)/qinling_sxr
TOP_RTL := rtl/common rtl/slice rtl/top

$(eval $(call flow_stage,qinling_sxr,1_synth.v,\
  $(TOP_RTL) flow/scripts/synth.tcl flow/qinling_sxr.tcl $(FLOW_COMMON),\
  yosys -c flow/scripts/synth.tcl))

.PHONY: top-synth
top-synth: $(TOP_OUT)/1_synth.v
