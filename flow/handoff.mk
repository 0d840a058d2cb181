# ============================================================================
# handoff.mk   Hand-off views of both levels by revision, and pin tables
# ============================================================================

HANDOFF         ?= build/handoff
HANDOFF_WORK    ?= $(HANDOFF)/work
HANDOFF_THREADS ?= 3
HANDOFF_RUN     ?=
REVISIONS       ?= base eco
PIN_DOC         ?= doc/pins

HANDOFF_LEVELS  := sxr_slice qinling_sxr
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift

# Final databases by revision and level. The ECO changes the top alone, so
# its slice is the base slice.
HANDOFF_SOURCE_base_sxr_slice   ?= $(FLOW_OUT)/sxr_slice
HANDOFF_SOURCE_base_qinling_sxr ?= $(FLOW_OUT)/qinling_sxr
HANDOFF_SOURCE_eco_sxr_slice    ?= $(FLOW_OUT)/sxr_slice
HANDOFF_SOURCE_eco_qinling_sxr  ?= $(FLOW_OUT)/qinling_sxr_eco

# Constraints by revision, level and mode, read in this order
HANDOFF_SDC_base_sxr_slice_func    ?= flow/constraints/sxr_slice.func.sdc
HANDOFF_SDC_base_sxr_slice_shift   ?= flow/constraints/sxr_slice.shift.sdc
HANDOFF_SDC_base_qinling_sxr_func  ?= flow/constraints/qinling_sxr.func.sdc
HANDOFF_SDC_base_qinling_sxr_shift ?= flow/constraints/qinling_sxr.shift.sdc
HANDOFF_SDC_eco_sxr_slice_func     ?= $(HANDOFF_SDC_base_sxr_slice_func)
HANDOFF_SDC_eco_sxr_slice_shift    ?= $(HANDOFF_SDC_base_sxr_slice_shift)
HANDOFF_SDC_eco_qinling_sxr_func   ?= $(HANDOFF_SDC_base_qinling_sxr_func) eco/qinling_sxr_eco.func.sdc
HANDOFF_SDC_eco_qinling_sxr_shift  ?= $(HANDOFF_SDC_base_qinling_sxr_shift)

HANDOFF_SCRIPTS := flow/scripts/handoff_load.tcl flow/asap7.tcl
HANDOFF_HELPER  := /opt/signoff/sdc.tcl

# Sessions queue on one lock, so that a parallel make still runs one
# OpenROAD session at a time
handoff_session = flock $(HANDOFF_WORK)/session.lock flow/run_stage.sh

# ----------------------------------------------------------------------------
# One level of one revision
# ----------------------------------------------------------------------------

# The source databases are hashed into a stamp and never named as
# prerequisites, so that make does not rebuild the flow's stages or views
# from here.
#
# $(1) revision, $(2) level
define handoff_level
HANDOFF_DIR_$(1)_$(2)  := $$(HANDOFF)/$(1)/$(2)
HANDOFF_WORK_$(1)_$(2) := $$(HANDOFF_WORK)/$(1)/$(2)

handoff_env_$(1)_$(2) = env DESIGN=$(2) FLOW_SETTINGS=flow/$(2).tcl THREADS=$$(HANDOFF_THREADS) \
  HANDOFF_SOURCE=$$(HANDOFF_SOURCE_$(1)_$(2))/final.odb HANDOFF_DIR=$$(HANDOFF_DIR_$(1)_$(2)) \
  HANDOFF_WORK=$$(HANDOFF_WORK_$(1)_$(2)) HANDOFF_BLOCKS=$$(HANDOFF)/$(1)

# Sources
$$(HANDOFF_WORK_$(1)_$(2))/source.inputs: flow-force
	@mkdir -p $$(@D)
	@test -f $$(HANDOFF_SOURCE_$(1)_$(2))/final.odb || \
	  { echo "handoff: no final database in $$(HANDOFF_SOURCE_$(1)_$(2))" >&2; exit 1; }
	@flow/stage_inputs.sh $$@ 'source=$$(HANDOFF_SOURCE_$(1)_$(2))' -- \
	  $$(HANDOFF_SOURCE_$(1)_$(2))/final.odb $$(HANDOFF_SOURCE_$(1)_$(2))/final.gds

$$(HANDOFF_DIR_$(1)_$(2))/$(2).gds: $$(HANDOFF_WORK_$(1)_$(2))/source.inputs
	@mkdir -p $$(@D)
	cp $$(HANDOFF_SOURCE_$(1)_$(2))/final.gds $$@.partial
	mv -f $$@.partial $$@

# Abstract and netlists
$$(HANDOFF_WORK_$(1)_$(2))/views.inputs: $$(HANDOFF_WORK_$(1)_$(2))/source.inputs \
  flow/scripts/handoff_views.tcl flow/$(2).tcl $$(HANDOFF_SCRIPTS) flow-force
	@flow/stage_inputs.sh $$@ threads=$$(HANDOFF_THREADS) -- $$(filter-out flow-force,$$^)

$$(addprefix $$(HANDOFF_DIR_$(1)_$(2))/,$(2).lef $(2).v $(2)_physical.v) &: \
  $$(HANDOFF_WORK_$(1)_$(2))/views.inputs
	@$$(handoff_session) $$(HANDOFF_WORK_$(1)_$(2)) views $$(handoff_env_$(1)_$(2)) \
	  $$(FLOW_OPENROAD) flow/scripts/handoff_views.tcl

$$(foreach corner,$$(HANDOFF_CORNERS),$$(eval $$(call handoff_corner,$(1),$(2),$$(corner))))
$$(foreach mode,$$(HANDOFF_MODES),$$(foreach corner,$$(HANDOFF_CORNERS),\
  $$(eval $$(call handoff_sdc,$(1),$(2),$$(mode),$$(corner)))))

HANDOFF_FILES_$(1)_$(2) := $$(addprefix $$(HANDOFF_DIR_$(1)_$(2))/,$(2).gds $(2).lef $(2).v \
  $(2)_physical.v $$(foreach corner,$$(HANDOFF_CORNERS),$(2)_$$(corner).lib $(2)_$$(corner).spef) \
  $$(foreach mode,$$(HANDOFF_MODES),$$(foreach corner,$$(HANDOFF_CORNERS),$(2)_$$(mode)_$$(corner).sdc)))
HANDOFF_CHECKS_$(1)_$(2) := $$(foreach mode,$$(HANDOFF_MODES),$$(foreach corner,$$(HANDOFF_CORNERS),\
  $$(HANDOFF_WORK_$(1)_$(2))/reports/sdc_check_$$(mode)_$$(corner).txt))

# Manifest and checksums
$$(HANDOFF_DIR_$(1)_$(2))/SHA256SUMS: $$(HANDOFF_FILES_$(1)_$(2)) $$(HANDOFF_CHECKS_$(1)_$(2)) \
  flow/scripts/handoff_manifest.tcl
	@env DESIGN=$(2) REVISION=$(1) HANDOFF_DIR=$$(HANDOFF_DIR_$(1)_$(2)) \
	  HANDOFF_WORK=$$(HANDOFF_WORK_$(1)_$(2)) HANDOFF_SOURCE=$$(HANDOFF_SOURCE_$(1)_$(2)) \
	  HANDOFF_RUN='$$(HANDOFF_RUN)' HANDOFF_SDC_func='$$(HANDOFF_SDC_$(1)_$(2)_func)' \
	  HANDOFF_SDC_shift='$$(HANDOFF_SDC_$(1)_$(2)_shift)' tclsh flow/scripts/handoff_manifest.tcl
	cd $$(HANDOFF_DIR_$(1)_$(2)) && sha256sum $$(notdir $$(HANDOFF_FILES_$(1)_$(2))) MANIFEST \
	  > SHA256SUMS.partial && mv -f SHA256SUMS.partial SHA256SUMS
endef

# Timing model and parasitics at one corner. A hardened block's timing
# model comes from the same revision's hand-off.
#
# $(1) revision, $(2) level, $(3) corner
define handoff_corner
$$(HANDOFF_WORK_$(1)_$(2))/corner_$(3).inputs: $$(HANDOFF_WORK_$(1)_$(2))/source.inputs \
  flow/scripts/handoff_corner.tcl flow/$(2).tcl $$(HANDOFF_SCRIPTS) $$(HANDOFF_HELPER) \
  $$(HANDOFF_SDC_$(1)_$(2)_func) \
  $$(if $$(filter qinling_sxr,$(2)),$$(HANDOFF_DIR_$(1)_sxr_slice)/sxr_slice_$(3).lib) flow-force
	@flow/stage_inputs.sh $$@ threads=$$(HANDOFF_THREADS) -- $$(filter-out flow-force,$$^)

$$(HANDOFF_DIR_$(1)_$(2))/$(2)_$(3).lib $$(HANDOFF_DIR_$(1)_$(2))/$(2)_$(3).spef &: \
  $$(HANDOFF_WORK_$(1)_$(2))/corner_$(3).inputs
	@$$(handoff_session) $$(HANDOFF_WORK_$(1)_$(2)) corner_$(3) $$(handoff_env_$(1)_$(2)) \
	  CORNER=$(3) HANDOFF_SDC='$$(HANDOFF_SDC_$(1)_$(2)_func)' \
	  $$(FLOW_OPENROAD) flow/scripts/handoff_corner.tcl
endef

# Stand-alone constraints of one mode at one corner, and their check
# against the committed constraints
#
# $(1) revision, $(2) level, $(3) mode, $(4) corner
define handoff_sdc
$$(HANDOFF_WORK_$(1)_$(2))/sdc_$(3)_$(4).inputs: $$(HANDOFF_WORK_$(1)_$(2))/source.inputs \
  $$(HANDOFF_DIR_$(1)_$(2))/$(2)_$(4).spef flow/scripts/handoff_sdc.tcl flow/$(2).tcl \
  $$(HANDOFF_SCRIPTS) $$(HANDOFF_HELPER) $$(HANDOFF_SDC_$(1)_$(2)_$(3)) \
  $$(if $$(filter qinling_sxr,$(2)),$$(HANDOFF_DIR_$(1)_sxr_slice)/sxr_slice_$(4).lib) flow-force
	@flow/stage_inputs.sh $$@ threads=$$(HANDOFF_THREADS) -- $$(filter-out flow-force,$$^)

$$(HANDOFF_DIR_$(1)_$(2))/$(2)_$(3)_$(4).sdc: $$(HANDOFF_WORK_$(1)_$(2))/sdc_$(3)_$(4).inputs
	@$$(handoff_session) $$(HANDOFF_WORK_$(1)_$(2)) sdc_$(3)_$(4) $$(handoff_env_$(1)_$(2)) \
	  CORNER=$(4) MODE=$(3) HANDOFF_SDC='$$(HANDOFF_SDC_$(1)_$(2)_$(3))' \
	  $$(FLOW_OPENROAD) flow/scripts/handoff_sdc.tcl

$$(HANDOFF_WORK_$(1)_$(2))/reports/sdc_check_$(3)_$(4).txt: \
  $$(HANDOFF_DIR_$(1)_$(2))/$(2)_$(3)_$(4).sdc flow/scripts/handoff_sdc_check.tcl
	@$$(handoff_session) $$(HANDOFF_WORK_$(1)_$(2)) sdc_check_$(3)_$(4) $$(handoff_env_$(1)_$(2)) \
	  CORNER=$(4) MODE=$(3) $$(FLOW_OPENROAD) flow/scripts/handoff_sdc_check.tcl
endef

$(foreach revision,base eco,$(foreach level,$(HANDOFF_LEVELS),\
  $(eval $(call handoff_level,$(revision),$(level)))))

# ----------------------------------------------------------------------------
# Pin tables of the top
# ----------------------------------------------------------------------------

# The feed points must come from the grid of the databases tabled
PIN_FEED ?= signoff/qinling_sxr.feed.toml

# $(1) revision
define pin_tables
$$(HANDOFF_WORK)/$(1)/pins.inputs: $$(HANDOFF_WORK_$(1)_qinling_sxr)/source.inputs \
  flow/scripts/pin_table.tcl flow/qinling_sxr.tcl flow/asap7.tcl $$(PIN_FEED) flow-force
	@mkdir -p $$(@D)
	@flow/stage_inputs.sh $$@ 'run=$$(HANDOFF_RUN)' -- $$(filter-out flow-force,$$^)

$$(HANDOFF)/$(1)/pins/supply.rst: $$(HANDOFF_WORK)/$(1)/pins.inputs
	@$$(handoff_session) $$(HANDOFF_WORK)/$(1) pins env FLOW_SETTINGS=flow/qinling_sxr.tcl \
	  PIN_SOURCE=$$(HANDOFF_SOURCE_$(1)_qinling_sxr)/final.odb PIN_REVISION=$(1) \
	  PIN_DIR=$$(@D) PIN_FEED=$$(PIN_FEED) RUN='$$(HANDOFF_RUN)' \
	  $$(FLOW_OPENROAD) flow/scripts/pin_table.tcl
endef

$(foreach revision,base eco,$(eval $(call pin_tables,$(revision))))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# The ECO revision is written once its final database exists, and make
# handoff says so when it leaves it out
HANDOFF_ECO_DB = $(HANDOFF_SOURCE_eco_qinling_sxr)/final.odb

handoff_revision_files = $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR_$(1)_$(level))/SHA256SUMS) \
  $(HANDOFF)/$(1)/pins/supply.rst

.PHONY: handoff handoff-base handoff-eco handoff-eco-absent pin-tables
handoff: $(if $(filter base,$(REVISIONS)),handoff-base) \
         $(if $(filter eco,$(REVISIONS)),$(if $(wildcard $(HANDOFF_ECO_DB)),handoff-eco,handoff-eco-absent))
handoff-base: $(call handoff_revision_files,base)
handoff-eco:  $(call handoff_revision_files,eco)

handoff-eco-absent:
	@echo "handoff: $(HANDOFF_ECO_DB) does not exist, so the ECO revision is left out"

# Each revision's tables, with a copy of the RST tables into the documents
PIN_REVISIONS = $(foreach revision,$(REVISIONS),\
                  $(if $(or $(filter base,$(revision)),$(wildcard $(HANDOFF_ECO_DB))),$(revision)))

pin-tables: $(foreach revision,$(PIN_REVISIONS),$(HANDOFF)/$(revision)/pins/supply.rst)
	@mkdir -p $(PIN_DOC)
	@for revision in $(PIN_REVISIONS); do \
	  for file in $(HANDOFF)/$$revision/pins/*.rst; do \
	    cp $$file $(PIN_DOC)/$${revision}_$$(basename $$file); \
	  done; \
	done
	@echo "pin-tables: $(strip $(PIN_REVISIONS)) written to $(PIN_DOC)"
