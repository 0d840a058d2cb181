# ============================================================================
# flow.mk   Implementation flow targets by level and stage
# ============================================================================

# Each level is built at a thread count of its own, which its stamps record,
# since a run repeats exactly only at one count: the slice at THREADS, the
# top at 7, so that two top builds share the machine's 15 cores
THREADS       ?= 4
SLICE_THREADS ?= $(THREADS)
TOP_THREADS   ?= 7
LEVEL_THREADS_sxr_slice   = $(SLICE_THREADS)
LEVEL_THREADS_qinling_sxr = $(TOP_THREADS)

# The top's detailed route and its two ECO passes, whose router passes take
# the whole die again, run alone on the machine, at 14
TOP_ROUTE_THREADS ?= 14
TOP_ECO_THREADS   ?= 14
STAGE_THREADS_qinling_sxr_10_route.odb = $(TOP_ROUTE_THREADS)
STAGE_THREADS_qinling_sxr_10_eco.odb   = $(TOP_ECO_THREADS)
STAGE_THREADS_qinling_sxr_10_eco2.odb  = $(TOP_ECO_THREADS)
STAGE_THREADS_qinling_sxr_10_hold.odb  = $(TOP_ECO_THREADS)
stage_threads = $(or $(STAGE_THREADS_$(1)_$(2)),$(LEVEL_THREADS_$(1)))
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
	  FLOW_OUT=$$(FLOW_OUT)/$(1) FLOW_SETTINGS=flow/$(1).tcl THREADS=$$(call stage_threads,$(1),$(2)) $(4)

$$(FLOW_OUT)/$(1)/$(2).inputs: $(3) flow-force
	@mkdir -p $$(@D)
	@flow/stage_inputs.sh $$@ 'command=$(strip $(4))' \
	  $$(if $$(findstring openroad,$(4)),threads=$$(call stage_threads,$(1),$(2))) -- $$(filter-out flow-force,$$^)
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
# Clock tree to GDS, at either level
# ----------------------------------------------------------------------------

# $(1) level, $(2) its inputs from the placed stages on, $(3) GDS of its
# hardened blocks, $(4) the stage that detailed routing starts from where
# it is not global routing, $(5) the stage that the final database is taken
# from where it is not detailed routing, $(6) how many router violations
# the route stage may hand to that stage (none by default)
define back_end
$(eval $(call flow_stage,$(1),7_cts.odb,\
  $(FLOW_OUT)/$(1)/6_place.odb flow/scripts/cts.tcl $(2),\
  $(FLOW_OPENROAD) flow/scripts/cts.tcl))
$(eval $(call flow_stage,$(1),8_repair.odb,\
  $(FLOW_OUT)/$(1)/7_cts.odb flow/scripts/repair.tcl $(2),\
  $(FLOW_OPENROAD) flow/scripts/repair.tcl))
$(eval $(call flow_stage,$(1),9_groute.odb,\
  $(FLOW_OUT)/$(1)/8_repair.odb flow/scripts/global_route.tcl $(2),\
  $(FLOW_OPENROAD) flow/scripts/global_route.tcl))
$(eval $(call flow_stage,$(1),10_route.odb,\
  $(FLOW_OUT)/$(1)/$(or $(4),9_groute).odb flow/scripts/route.tcl $(2),\
  $(if $(4)$(6),env) $(if $(4),ROUTE_SOURCE=$(4)) $(if $(6),ROUTE_VIOLATIONS_TO_ECO=$(6)) \
  $(FLOW_OPENROAD) flow/scripts/route.tcl))
$(eval $(call flow_stage,$(1),final.odb,\
  $(FLOW_OUT)/$(1)/$(or $(5),10_route).odb flow/scripts/finish.tcl flow/scripts/load.tcl $(2),\
  $(if $(5),env FINISH_SOURCE=$(5)) $(FLOW_OPENROAD) flow/scripts/finish.tcl))
$(eval $(call flow_stage,$(1),final_image.png,\
  $(FLOW_OUT)/$(1)/final.odb flow/scripts/final_image.tcl flow/scripts/load.tcl $(2),\
  env QT_QPA_PLATFORM=offscreen $(FLOW_OPENROAD) flow/scripts/final_image.tcl))
$(eval $(call flow_stage,$(1),final_timing_func.txt,\
  $(FLOW_OUT)/$(1)/final.odb flow/scripts/final_timing.tcl $(2),\
  env MODE=func $(FLOW_OPENROAD) flow/scripts/final_timing.tcl))
$(eval $(call flow_stage,$(1),final_timing_shift.txt,\
  $(FLOW_OUT)/$(1)/final.odb flow/scripts/final_timing.tcl flow/constraints/$(1).shift.sdc $(2),\
  env MODE=shift $(FLOW_OPENROAD) flow/scripts/final_timing.tcl))

# The stream stage has a name of its own, since final.gds and final.odb
# share a base name
$(FLOW_OUT)/$(1)/final.gds: $(FLOW_OUT)/$(1)/final.gds.inputs
	@flow/run_stage.sh $(FLOW_OUT)/$(1) stream env DESIGN=$(1) FLOW_OUT=$(FLOW_OUT)/$(1) \
	  FLOW_SETTINGS=flow/$(1).tcl $(FLOW_OPENROAD) flow/scripts/stream.tcl

$(FLOW_OUT)/$(1)/final.gds.inputs: $(FLOW_OUT)/$(1)/final.odb flow/scripts/stream.tcl \
  flow/scripts/stream.py flow/$(1).tcl $(FLOW_COMMON) $(3) flow-force
	@mkdir -p $$(@D)
	@flow/stage_inputs.sh $$@ 'command=stream final.def' -- $$(filter-out flow-force,$$^)
endef

SLICE_BACK_INPUTS := flow/scripts/load_corners.tcl flow/sxr_slice.tcl \
                     flow/constraints/sxr_slice.func.sdc /opt/signoff/sdc.tcl $(FLOW_COMMON) \
                     flow/scripts/scan_restitch.tcl flow/sxr_slice.post_cts.tcl

$(eval $(call back_end,sxr_slice,$(SLICE_BACK_INPUTS),))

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
SLICE_VIEW_SOURCE ?= $(SLICE_OUT)/final.odb

# $(1) view file, $(2) view (lef or a corner)
define slice_view
$$(SLICE_VIEWS)/$(1): $$(SLICE_VIEWS)/$(1).inputs
	@flow/run_stage.sh $$(SLICE_OUT) views_$(2) env DESIGN=sxr_slice FLOW_OUT=$$(SLICE_OUT) \
	  FLOW_SETTINGS=flow/sxr_slice.tcl THREADS=$$(SLICE_THREADS) VIEW=$(2) \
	  VIEW_SOURCE=$$(SLICE_VIEW_SOURCE) $$(FLOW_OPENROAD) flow/scripts/views.tcl

$$(SLICE_VIEWS)/$(1).inputs: $$(SLICE_VIEW_SOURCE) flow/scripts/views.tcl $$(SLICE_INPUTS) flow-force
	@mkdir -p $$(@D)
	@flow/stage_inputs.sh $$@ 'command=views $(2) from $$(SLICE_VIEW_SOURCE)' threads=$$(SLICE_THREADS) \
	  -- $$(filter-out flow-force,$$^)
endef

$(eval $(call slice_view,sxr_slice.lef,lef))
$(eval $(call slice_view,sxr_slice_SS.lib,SS))
$(eval $(call slice_view,sxr_slice_TT.lib,TT))
$(eval $(call slice_view,sxr_slice_FF.lib,FF))

SLICE_VIEW_FILES := $(addprefix $(SLICE_VIEWS)/,sxr_slice.lef sxr_slice_SS.lib sxr_slice_TT.lib \
                      sxr_slice_FF.lib)

# The slice's netlist without physical cells, the model of its gate-level
# simulation at the top
$(eval $(call slice_view,sxr_slice.v,netlist))
SLICE_NETLIST := $(SLICE_VIEWS)/sxr_slice.v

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

TOP_BACK_INPUTS := flow/scripts/load_corners.tcl flow/qinling_sxr.tcl \
                   flow/constraints/qinling_sxr.func.sdc /opt/signoff/sdc.tcl $(FLOW_COMMON) \
                   flow/scripts/scan_restitch.tcl flow/scripts/clock_leaves.tcl \
                   flow/scripts/block_outputs.tcl flow/qinling_sxr.post_cts.tcl $(SLICE_VIEW_FILES)

# Global routing repairs setup alone at the top; hold is repaired after it
# in a session of its own, and detailed routing starts from there
$(eval $(call flow_stage,qinling_sxr,9_hold.odb,\
  $(TOP_OUT)/9_groute.odb flow/scripts/groute_hold.tcl $(TOP_BACK_INPUTS),\
  $(FLOW_OPENROAD) flow/scripts/groute_hold.tcl))

$(eval $(call back_end,qinling_sxr,$(TOP_BACK_INPUTS),$(SLICE_OUT)/final.gds,9_hold,10_hold,20))

# Repairs on the routed top's extracted timing (port buffers, slew, setup
# and hold), with the changed nets and those that the route stage left with
# a violation routed again. The first two passes hand the violations that
# their routing leaves to the next pass, which routes those nets again;
# the third fails on any.
$(eval $(call flow_stage,qinling_sxr,10_eco.odb,\
  $(TOP_OUT)/10_route.odb flow/scripts/route_eco.tcl flow/scripts/route_eco_route.tcl \
  flow/scripts/extract.tcl $(TOP_BACK_INPUTS),\
  env ECO_LEAVE=1 $(FLOW_OPENROAD) flow/scripts/route_eco.tcl))

# The same repairs with the clock changes once more on the first pass's
# routed and extracted result: paths that its new routes leave failing get
# their launch and capture clocks changed in turn
$(eval $(call flow_stage,qinling_sxr,10_eco2.odb,\
  $(TOP_OUT)/10_eco.odb flow/scripts/route_eco.tcl flow/scripts/route_eco_route.tcl \
  flow/scripts/extract.tcl $(TOP_BACK_INPUTS),\
  env ECO_SOURCE=10_eco ECO_RESULT=10_eco2 ECO_NAME=route_eco2 ECO_CAPTURE_DELAY=1 ECO_LEAVE=1 \
  $(FLOW_OPENROAD) flow/scripts/route_eco.tcl))

# The same repairs without clock changes on the second pass's routed and
# extracted result, so that hold is judged on the routes of the nets that
# the clock passes changed
$(eval $(call flow_stage,qinling_sxr,10_hold.odb,\
  $(TOP_OUT)/10_eco2.odb flow/scripts/route_eco.tcl flow/scripts/route_eco_route.tcl \
  flow/scripts/extract.tcl $(TOP_BACK_INPUTS),\
  env ECO_SOURCE=10_eco2 ECO_RESULT=10_hold ECO_NAME=hold_eco ECO_CAPTURE_DELAY=0 \
  $(FLOW_OPENROAD) flow/scripts/route_eco.tcl))

# The routed top timed with the north link's pins where the ECO puts them
$(eval $(call flow_stage,qinling_sxr,eco_pin_timing.txt,\
  $(TOP_OUT)/final.odb flow/scripts/eco_pin_timing.tcl $(TOP_BACK_INPUTS),\
  $(FLOW_OPENROAD) flow/scripts/eco_pin_timing.tcl))

.PHONY: slice-views top top-synth top-floorplan top-pdn top-scan top-gplace top-place top-image \
  top-back top-eco-pins top-cts top-repair top-groute top-hold top-route top-eco top-final top-gds top-final-image top-timing
slice-views:   $(SLICE_VIEW_FILES) $(SLICE_NETLIST)
top:           top-place top-image slice-views
top-back:      top-gds top-final-image top-timing top-eco-pins
top-eco-pins:  $(TOP_OUT)/eco_pin_timing.txt
top-cts:       $(TOP_OUT)/7_cts.odb
top-repair:    $(TOP_OUT)/8_repair.odb
top-groute:    $(TOP_OUT)/9_groute.odb
top-hold:      $(TOP_OUT)/9_hold.odb
top-route:     $(TOP_OUT)/10_route.odb
top-eco:       $(TOP_OUT)/10_eco.odb $(TOP_OUT)/10_eco2.odb $(TOP_OUT)/10_hold.odb
top-final:     $(TOP_OUT)/final.odb
top-gds:       $(TOP_OUT)/final.gds
top-final-image: $(TOP_OUT)/final_image.png
top-timing:    $(TOP_OUT)/final_timing_func.txt $(TOP_OUT)/final_timing_shift.txt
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

# Both levels as routed
.PHONY: check-floorplan-final
check-floorplan-final: $(SLICE_OUT)/final.odb $(TOP_OUT)/final.odb
	FLOW_SETTINGS=flow/sxr_slice.tcl CHECK_DB=$(SLICE_OUT)/final.odb $(CHECK_FLOORPLAN)
	FLOW_SETTINGS=flow/qinling_sxr.tcl CHECK_DB=$(TOP_OUT)/final.odb $(CHECK_FLOORPLAN)

# CI places the slice through global placement and not the top, which is
# held to its settings alone there
check-floorplan-ci: $(SLICE_OUT)/5_gplace.odb
	FLOW_SETTINGS=flow/sxr_slice.tcl CHECK_DB=$(SLICE_OUT)/5_gplace.odb $(CHECK_FLOORPLAN)
	FLOW_SETTINGS=flow/qinling_sxr.tcl CHECK_DB= $(CHECK_FLOORPLAN)

# ----------------------------------------------------------------------------
# Supply feed points of the top
# ----------------------------------------------------------------------------

# Written into sign-off's configuration and committed, since sign-off reads
# them from there
.PHONY: feed-points
feed-points: $(TOP_OUT)/3_pdn.odb
	FLOW_SETTINGS=flow/qinling_sxr.tcl FEED_SOURCE=$(TOP_OUT)/3_pdn.odb \
	  FEED_FILE=signoff/qinling_sxr.feed.toml $(FLOW_OPENROAD) flow/scripts/feed_points.tcl
