# ===========================================================================
# flow.mk : layout stages of the partition and the top
# ===========================================================================

FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
ifndef pnr_run
include $(FLOW_DIR)/../tools/pnr.mk
endif

BUILD        ?= build
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD     ?= openroad

LAYOUT_LEVELS := sce_part sce_top
LAYOUT_STAGES := floorplan pdn scan_swap place scan_stitch detail_place
stage_file     = $(BUILD)/$(1)/pnr/$(2).odb
stage_id       = $(word $(1),1_floorplan 2_pdn 3_scan_swap 4_place 5_scan_stitch 6_detail_place)

.PHONY: layout layout-part layout-top check-floorplan check-floorplan-part check-floorplan-top FORCE

layout: layout-part layout-top
layout-part: $(BUILD)/sce_part/views/sce_part.lef $(foreach stage,2_pdn 6_detail_place,$(BUILD)/sce_part/images/$(stage).png)
layout-top: $(foreach stage,2_pdn 6_detail_place,$(BUILD)/sce_top/images/$(stage).png)
check-floorplan: check-floorplan-part check-floorplan-top

# ---------------------------------------------------------------------------
# Content checkpoints
# ---------------------------------------------------------------------------
# Each input has a checksum file that is rewritten only when the input's
# content changes. Stages depend on these, so a stage is redone when what it
# reads has changed, not when a file was merely touched or rewritten alike.
SUMS := $(BUILD)/layout-sums
sums  = $(addprefix $(SUMS)/,$(addsuffix .sum,$(1)))

$(SUMS)/%.sum: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

FORCE:

# ---------------------------------------------------------------------------
# Inputs of each level
# ---------------------------------------------------------------------------
COMMON_SCRIPTS := $(wildcard $(FLOW_DIR)/common/*.tcl $(FLOW_DIR)/../tools/pnr*)

sce_part_NETLIST := $(BUILD)/sce_part/synth/sce_part.v
sce_part_SDC     := constraints/sce_part.func.sdc
sce_part_SCAN    := constraints/sce_part.scan.sdc
sce_part_ENV      =

sce_top_NETLIST  := $(BUILD)/sce_top/synth/sce_top.v
sce_top_SDC      := constraints/sce_top.func.sdc
sce_top_SCAN     := constraints/sce_top.scan.sdc
sce_top_ENV       = PART_VIEWS=$(BUILD)/sce_part/views PART_CHAINS=$(BUILD)/sce_part/scan/chains.txt
sce_top_VIEWS    := $(BUILD)/sce_part/views/sce_part.lef $(BUILD)/sce_part/views/sce_part_SS.lib
sce_top_CHAINS   := $(BUILD)/sce_part/scan/chains.txt

level_env = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
            NETLIST=$($(1)_NETLIST) SDC=$($(1)_SDC) SCAN_SDC=$($(1)_SCAN) $($(1)_ENV)

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------
# $(1) level, $(2) stage number, $(3) script name, $(4) further inputs
define layout_stage
$(BUILD)/$(1)/pnr/$(call stage_id,$(2)).odb: $(call sums,$(FLOW_DIR)/$(1)/$(3).tcl $(FLOW_DIR)/$(1)/settings.tcl \
    $(COMMON_SCRIPTS) $($(1)_SDC) $($(1)_VIEWS) $(4))
	@mkdir -p $$(@D) $(BUILD)/$(1)/logs
	@echo "layout: $(1) $(3)"
	@start=$$$$(date +%s); \
	 $(call level_env,$(1)) $$(call pnr_run,$(BUILD)/$(1)/logs/$(call stage_id,$(2)).log,$(FLOW_DIR)/$(1)/$(3).tcl) \
	   || { tail -20 $(BUILD)/$(1)/logs/$(call stage_id,$(2)).log; exit 1; }; \
	 echo "layout: $(1) $(3) took $$$$(( $$$$(date +%s) - start )) s"
	@grep -h '^\[$(call stage_id,$(2))\]' $(BUILD)/$(1)/logs/$(call stage_id,$(2)).log || true
endef

define layout_level
$(eval $(call layout_stage,$(1),1,floorplan,$($(1)_NETLIST)))
$(eval $(call layout_stage,$(1),2,pdn,$(call stage_file,$(1),1_floorplan)))
$(eval $(call layout_stage,$(1),3,scan_swap,$(call stage_file,$(1),2_pdn)))
$(eval $(call layout_stage,$(1),4,place,$(call stage_file,$(1),3_scan_swap)))
$(eval $(call layout_stage,$(1),5,scan_stitch,$(call stage_file,$(1),4_place) $($(1)_CHAINS)))
$(eval $(call layout_stage,$(1),6,detail_place,$(call stage_file,$(1),5_scan_stitch) $($(1)_SCAN)))
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_level,$(level))))

# Side outputs of the stages
$(BUILD)/%/pnr/6_detail_place.def: $(BUILD)/%/pnr/6_detail_place.odb ;
$(BUILD)/%/pnr/2_pdn.def: $(BUILD)/%/pnr/2_pdn.odb ;
$(BUILD)/%/scan/chains.txt: $(BUILD)/%/pnr/5_scan_stitch.odb ;

# ---------------------------------------------------------------------------
# Partition views for the top
# ---------------------------------------------------------------------------
$(BUILD)/sce_part/views/sce_part.lef: $(call sums,$(FLOW_DIR)/sce_part/views.tcl $(FLOW_DIR)/sce_part/settings.tcl \
    $(COMMON_SCRIPTS) $(sce_part_SDC) $(call stage_file,sce_part,6_detail_place))
	@mkdir -p $(@D) $(BUILD)/sce_part/logs
	@echo "layout: sce_part views"
	@$(call level_env,sce_part) $(call pnr_run,$(BUILD)/sce_part/logs/views.log,$(FLOW_DIR)/sce_part/views.tcl) \
	   || { tail -20 $(BUILD)/sce_part/logs/views.log; exit 1; }

$(BUILD)/sce_part/views/sce_part_SS.lib: $(BUILD)/sce_part/views/sce_part.lef ;

# ---------------------------------------------------------------------------
# Pictures
# ---------------------------------------------------------------------------
TECH_LEF  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
sce_part_LEFS := $(TECH_LEF) $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
sce_top_LEFS  := $(TECH_LEF) $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef \
                 $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(BUILD)/sce_part/views/sce_part.lef

define layout_image
$(BUILD)/$(1)/images/$(2).png: $(BUILD)/$(1)/pnr/$(2).def scripts/layout_image.tcl
	@mkdir -p $$(@D)
	@QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$($(1)_LEFS)" IMAGE_DEF=$$< IMAGE_PNG=$$@ IMAGE_GRID=$(3) \
	  $(OPENROAD) -exit -no_init -no_splash scripts/layout_image.tcl > $$(@D)/$(2).log 2>&1 \
	  || { tail -20 $$(@D)/$(2).log; exit 1; }
	@echo "layout: picture $$@"
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_image,$(level),2_pdn,1)))
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_image,$(level),6_detail_place,0)))

# ---------------------------------------------------------------------------
# Floorplan and scan checks
# ---------------------------------------------------------------------------
# $(1) level, $(2) short name
define floorplan_check
check-floorplan-$(2): $(BUILD)/$(1)/pnr/6_detail_place.def $(BUILD)/$(1)/scan/chains.txt
	@LEVEL=$(1) FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(BUILD)/$(1) $($(1)_ENV) \
	  CHECK_LEFS="$($(1)_LEFS)" CHECK_DEF=$$< CHECK_CHAINS=$(BUILD)/$(1)/scan/chains.txt \
	  $(OPENROAD) -exit -no_init -no_splash scripts/check_floorplan.tcl
endef

$(eval $(call floorplan_check,sce_part,part))
$(eval $(call floorplan_check,sce_top,top))

# ---------------------------------------------------------------------------
# Gate of the placement reports
# ---------------------------------------------------------------------------
.PHONY: flow-gate

flow-gate:
	@tclsh scripts/flow_gate.tcl $(BUILD) signoff/pending $(LAYOUT_LEVELS)
