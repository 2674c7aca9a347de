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
stage_file     = $(BUILD)/$(1)/pnr/$(2).odb
stage_id       = $(word $(1),1_floorplan 2_pdn 3_scan_swap 4_place 5_scan_stitch 6_detail_place \
                            7_cts 8_global_route 9_detail_route 10_finish)

.PHONY: layout layout-part layout-top check-floorplan check-floorplan-part check-floorplan-top FORCE

layout: layout-part layout-top
layout-part: $(BUILD)/sce_part/final/sce_part.gds $(foreach corner,SS TT FF,$(BUILD)/sce_part/views/sce_part_$(corner).lib \
               $(BUILD)/sce_part/views/sce_part_$(corner).latency) \
             $(foreach stage,2_pdn 6_detail_place 10_finish,$(BUILD)/sce_part/images/$(stage).png)
layout-top: $(BUILD)/sce_top/final/sce_top.gds $(foreach stage,2_pdn 6_detail_place 10_finish,$(BUILD)/sce_top/images/$(stage).png)
placed-part: $(BUILD)/sce_part/pnr/6_detail_place.def
placed-top: $(BUILD)/sce_top/pnr/6_detail_place.def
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
COMMON_SCRIPTS := $(addprefix $(FLOW_DIR)/common/,platform.tcl scan_swap.tcl scan_stitch.tcl) $(wildcard $(FLOW_DIR)/../tools/pnr*)

sce_part_NETLIST := $(BUILD)/sce_part/synth/sce_part.v
sce_part_SDC     := constraints/sce_part.func.sdc
sce_part_SCAN    := constraints/sce_part.scan.sdc
sce_part_SHIFT   := constraints/sce_part.shift.sdc
sce_part_ENV      =

# The top is laid out from its base netlist and takes on the current RTL's
# netlist by an ECO on its routed stage (the stage after detailed routing,
# below).
sce_top_NETLIST  := $(BUILD)/sce_top/synth_base/sce_top.v
sce_top_SDC      := constraints/sce_top.func.sdc
sce_top_SCAN     := constraints/sce_top.scan.sdc
sce_top_SHIFT    := constraints/sce_top.shift.sdc
sce_top_CAPTURE  := constraints/sce_top.capture.sdc
sce_top_ENV       = PART_VIEWS=$(BUILD)/sce_part/views PART_CHAINS=$(BUILD)/sce_part/scan/chains.txt \
                    CAPTURE_SDC=$(sce_top_CAPTURE)
part_views        = $(BUILD)/sce_part/$(1)/sce_part.lef $(foreach corner,SS TT FF,$(BUILD)/sce_part/$(1)/sce_part_$(corner).lib \
                    $(BUILD)/sce_part/$(1)/sce_part_$(corner).latency) $(FLOW_DIR)/common/partition_clocks.tcl
sce_top_VIEWS    := $(call part_views,views)

# The top is laid out up to detailed routing against the partition's views
# of its routed stage, ahead of the partition's ECO, and takes the final
# views from its own ECO stage on. Repairs inside the partition then leave
# the top's layout as it was, and the top's ECO meets what they changed at
# the partition's pins.
ROUTE_VIEWS := views_9_detail_route
sce_top_STAGE_VIEWS = $(if $(filter 10,$(1)),$(sce_top_VIEWS),$(call part_views,$(ROUTE_VIEWS)))
sce_top_STAGE_ENV   = $(if $(filter 10,$(1)),,PART_VIEWS=$(BUILD)/sce_part/$(ROUTE_VIEWS))
sce_top_CHAINS   := $(BUILD)/sce_part/scan/chains.txt

# The routed stage that the last stage starts from
sce_part_ROUTED := 9_detail_route
sce_top_ROUTED  := 9_rtl_eco

level_env = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
            NETLIST=$($(1)_NETLIST) SDC=$($(1)_SDC) SCAN_SDC=$($(1)_SCAN) SHIFT_SDC=$($(1)_SHIFT) $($(1)_ENV) \
            ECO_SETTINGS=$(ECO_SETTINGS) ROUTED_STAGE=$($(1)_ROUTED)

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------
# $(1) level, $(2) stage number, $(3) script below flow/, $(4) further inputs
define layout_stage
$(BUILD)/$(1)/pnr/$(call stage_id,$(2)).odb: $(call sums,$(FLOW_DIR)/$(3).tcl $(FLOW_DIR)/$(1)/settings.tcl \
    $(COMMON_SCRIPTS) $($(1)_SDC) $(call $(1)_STAGE_VIEWS,$(2)) $(4))
	@mkdir -p $$(@D) $(BUILD)/$(1)/logs
	@echo "layout: $(1) $(notdir $(3))"
	@start=$$$$(date +%s); \
	 $(call level_env,$(1)) $(call $(1)_STAGE_ENV,$(2)) $$(call pnr_run,$(BUILD)/$(1)/logs/$(call stage_id,$(2)).log,$(FLOW_DIR)/$(3).tcl) \
	   || { tail -20 $(BUILD)/$(1)/logs/$(call stage_id,$(2)).log; exit 1; }; \
	 echo "layout: $(1) $(notdir $(3)) took $$$$(( $$$$(date +%s) - start )) s"
	@grep -h '^\[$(call stage_id,$(2))\]' $(BUILD)/$(1)/logs/$(call stage_id,$(2)).log || true
endef

# The ECO of the last stage reads the extraction rules, the options of its
# repairs kept with the tools, and a level's own edits if it has them.
ECO_SETTINGS := $(FLOW_DIR)/../tools/eco_settings.tcl
ECO_INPUTS   := $(PLATFORM_DIR)/rcx_patterns.rules $(ECO_SETTINGS) \
                $(addprefix $(FLOW_DIR)/../scripts/,timing_windows.tcl crosstalk_windows.py coupling_share.py)

define layout_level
$(eval $(call layout_stage,$(1),1,$(1)/floorplan,$($(1)_NETLIST)))
$(eval $(call layout_stage,$(1),2,$(1)/pdn,$(call stage_file,$(1),1_floorplan)))
$(eval $(call layout_stage,$(1),3,$(1)/scan_swap,$(call stage_file,$(1),2_pdn)))
$(eval $(call layout_stage,$(1),4,$(1)/place,$(call stage_file,$(1),3_scan_swap)))
$(eval $(call layout_stage,$(1),5,$(1)/scan_stitch,$(call stage_file,$(1),4_place) $($(1)_CHAINS)))
$(eval $(call layout_stage,$(1),6,$(1)/detail_place,$(call stage_file,$(1),5_scan_stitch) $($(1)_SCAN)))
$(eval $(call layout_stage,$(1),7,common/cts,$(call stage_file,$(1),6_detail_place) $($(1)_SCAN) $($(1)_SHIFT) $($(1)_CAPTURE)))
$(eval $(call layout_stage,$(1),8,common/global_route,$(call stage_file,$(1),7_cts) $($(1)_SCAN) $($(1)_SHIFT) $($(1)_CAPTURE) \
    $(wildcard $(FLOW_DIR)/$(1)/net_plan.tcl)))
$(eval $(call layout_stage,$(1),9,common/detail_route,$(call stage_file,$(1),8_global_route) $($(1)_SCAN) $($(1)_SHIFT) $($(1)_CAPTURE)))
$(eval $(call layout_stage,$(1),10,common/finish,$(call stage_file,$(1),$($(1)_ROUTED)) $($(1)_SCAN) $($(1)_SHIFT) $($(1)_CAPTURE) \
    $(ECO_INPUTS) $(wildcard $(FLOW_DIR)/$(1)/eco.tcl $(FLOW_DIR)/$(1)/eco_settings.tcl)))
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_level,$(level))))

# The top's RTL ECO: the netlist of the current RTL with the base layout's
# scan chains (eco_target.tcl), which the routed base then takes on
# (rtl_eco.tcl). Both run against the partition's views of its routed stage,
# as the stages before them.
sce_top_ECO_NETLIST := $(BUILD)/sce_top/synth/sce_top.v
sce_top_ECO_TARGET  := $(BUILD)/sce_top/pnr/eco_target.odb
sce_top_NETLIST_ECO := $(FLOW_DIR)/../tools/netlist_eco.tcl
sce_top_ECO_ENV      = ECO_NETLIST=$(sce_top_ECO_NETLIST) ECO_TARGET=$(sce_top_ECO_TARGET) \
                       BASE_CHAINS=$(BUILD)/sce_top/scan/chains.txt NETLIST_ECO=$(sce_top_NETLIST_ECO)

$(sce_top_ECO_TARGET): $(call sums,$(FLOW_DIR)/sce_top/eco_target.tcl $(FLOW_DIR)/sce_top/settings.tcl $(COMMON_SCRIPTS) \
    $(sce_top_ECO_NETLIST) $(BUILD)/sce_top/scan/chains.txt $(call part_views,$(ROUTE_VIEWS)))
	@mkdir -p $(@D) $(BUILD)/sce_top/logs
	@echo "layout: sce_top eco_target"
	@$(call level_env,sce_top) $(call sce_top_STAGE_ENV,9) $(sce_top_ECO_ENV) \
	   $(call pnr_run,$(BUILD)/sce_top/logs/eco_target.log,$(FLOW_DIR)/sce_top/eco_target.tcl) \
	   || { tail -20 $(BUILD)/sce_top/logs/eco_target.log; exit 1; }
	@grep -h '^eco target' $(BUILD)/sce_top/logs/eco_target.log || true

$(call stage_file,sce_top,9_rtl_eco): $(call sums,$(FLOW_DIR)/sce_top/rtl_eco.tcl $(FLOW_DIR)/sce_top/settings.tcl $(COMMON_SCRIPTS) \
    $(sce_top_SDC) $(sce_top_SCAN) $(sce_top_SHIFT) $(sce_top_CAPTURE) $(call part_views,$(ROUTE_VIEWS)) \
    $(sce_top_NETLIST_ECO) $(call stage_file,sce_top,9_detail_route) $(sce_top_ECO_TARGET))
	@mkdir -p $(@D) $(BUILD)/sce_top/logs
	@echo "layout: sce_top rtl_eco"
	@start=$$(date +%s); \
	 $(call level_env,sce_top) $(call sce_top_STAGE_ENV,9) $(sce_top_ECO_ENV) \
	   $(call pnr_run,$(BUILD)/sce_top/logs/9_rtl_eco.log,$(FLOW_DIR)/sce_top/rtl_eco.tcl) \
	   || { tail -20 $(BUILD)/sce_top/logs/9_rtl_eco.log; exit 1; }; \
	 echo "layout: sce_top rtl_eco took $$(( $$(date +%s) - start )) s"
	@grep -h '^\[9_rtl_eco\]' $(BUILD)/sce_top/logs/9_rtl_eco.log || true
$(BUILD)/sce_top/pnr/9_rtl_eco.def: $(call stage_file,sce_top,9_rtl_eco) ;

# Side outputs of the stages
$(BUILD)/%/pnr/6_detail_place.def: $(BUILD)/%/pnr/6_detail_place.odb ;
$(BUILD)/%/pnr/10_finish.def: $(BUILD)/%/pnr/10_finish.odb ;
$(BUILD)/sce_part/final/sce_part.def $(BUILD)/sce_part/final/sce_part.v: $(BUILD)/sce_part/pnr/10_finish.odb ;
$(BUILD)/sce_top/final/sce_top.def $(BUILD)/sce_top/final/sce_top.v: $(BUILD)/sce_top/pnr/10_finish.odb ;
$(BUILD)/%/pnr/2_pdn.def: $(BUILD)/%/pnr/2_pdn.odb ;
$(BUILD)/%/scan/chains.txt: $(BUILD)/%/pnr/5_scan_stitch.odb ;

# ---------------------------------------------------------------------------
# Views: the partition's for the top, the top's for hand-off
# ---------------------------------------------------------------------------
# One session a corner; the LEF comes with the slow view.
VIEW_CORNERS := SS TT FF

# The partition's model reads its functional constraints alone, as the top's
# layout and sign-off were built on it; the top's reads the scan cuts too.
sce_part_MODEL_EXTRA :=
sce_top_MODEL_EXTRA  := $(sce_top_SCAN)

# The top's views, the engine's hand-off, are timed with sign-off's
# extraction (scripts/extract_signoff.tcl, in OpenROAD), one file for all
# corners as the rules hold one model; the partition's with the flow's own,
# as the top's layout was built on them.
sce_top_VIEW_SPEF := $(BUILD)/sce_top/views/sce_top.signoff.spef
SIGNOFF_EXTRACT_LEFS = $($(1)_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef

$(sce_top_VIEW_SPEF): $(BUILD)/sce_top/final/sce_top.def scripts/extract_signoff.tcl $(BUILD)/sce_part/views/sce_part.lef
	@mkdir -p $(@D) $(BUILD)/sce_top/logs
	@echo "layout: sce_top sign-off extraction for the views"
	@EXTRACT_LEFS="$(call SIGNOFF_EXTRACT_LEFS,sce_top)" EXTRACT_DEF=$< EXTRACT_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  EXTRACT_SPEF=$@.part $(OPENROAD) -exit -no_init -no_splash -threads $(PNR_THREADS) scripts/extract_signoff.tcl \
	  > $(BUILD)/sce_top/logs/views_extract.log 2>&1 || { tail -20 $(BUILD)/sce_top/logs/views_extract.log; exit 1; }
	@mv $@.part $@

# $(1) level, $(2) corner
define level_view
$(BUILD)/$(1)/views/$(1)_$(2).lib: $(call sums,$(FLOW_DIR)/common/views.tcl $(FLOW_DIR)/$(1)/settings.tcl \
    $(COMMON_SCRIPTS) $($(1)_SDC) $($(1)_VIEWS) $($(1)_MODEL_EXTRA)) $(call stage_file,$(1),10_finish) $($(1)_VIEW_SPEF)
	@mkdir -p $$(@D) $(BUILD)/$(1)/logs
	@echo "layout: $(1) view $(2)"
	@VIEW_CORNER=$(2) VIEW_SPEF="$($(1)_VIEW_SPEF)" MODEL_EXTRA_SDC="$($(1)_MODEL_EXTRA)" $(call level_env,$(1)) $$(call pnr_run,$(BUILD)/$(1)/logs/views_$(2).log,$(FLOW_DIR)/common/views.tcl) \
	   || { tail -20 $(BUILD)/$(1)/logs/views_$(2).log; exit 1; }
$(BUILD)/$(1)/views/$(1)_$(2).spef $(BUILD)/$(1)/views/$(1)_$(2).latency: $(BUILD)/$(1)/views/$(1)_$(2).lib ;
endef

$(foreach level,$(LAYOUT_LEVELS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call level_view,$(level),$(corner)))))
$(BUILD)/sce_part/views/sce_part.lef: $(BUILD)/sce_part/views/sce_part_SS.lib ;

# The partition's views of its routed stage, for the top's layout
define route_view
$(BUILD)/sce_part/$(ROUTE_VIEWS)/sce_part_$(1).lib: $(call sums,$(FLOW_DIR)/common/views.tcl $(FLOW_DIR)/sce_part/settings.tcl \
    $(COMMON_SCRIPTS) $(sce_part_SDC)) $(call stage_file,sce_part,9_detail_route)
	@mkdir -p $$(@D) $(BUILD)/sce_part/logs
	@echo "layout: sce_part view $(1) of the routed stage"
	@VIEW_STAGE=9_detail_route VIEW_CORNER=$(1) $(call level_env,sce_part) \
	   $$(call pnr_run,$(BUILD)/sce_part/logs/route_views_$(1).log,$(FLOW_DIR)/common/views.tcl) \
	   || { tail -20 $(BUILD)/sce_part/logs/route_views_$(1).log; exit 1; }
$(BUILD)/sce_part/$(ROUTE_VIEWS)/sce_part_$(1).spef $(BUILD)/sce_part/$(ROUTE_VIEWS)/sce_part_$(1).latency: \
    $(BUILD)/sce_part/$(ROUTE_VIEWS)/sce_part_$(1).lib ;
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call route_view,$(corner))))
$(BUILD)/sce_part/$(ROUTE_VIEWS)/sce_part.lef: $(BUILD)/sce_part/$(ROUTE_VIEWS)/sce_part_SS.lib ;
$(BUILD)/sce_top/views/sce_top.lef: $(BUILD)/sce_top/views/sce_top_SS.lib ;

# Hand-off of each level: GDS, netlist, LEF with the monitor corners open, a
# Liberty and a SPEF of each corner, stand-alone constraints of each mode,
# scan chain definitions and the pin order, listed with their checksums
HANDOFF := $(BUILD)/handoff
HANDOFF_MODES := func shift capture bist

# The files of a mode, as sign-off reads them
mode_sdcs = constraints/$(1).$(2).sdc $(if $(filter shift,$(2)),,constraints/$(1).scan.sdc)

# $(1) level, $(2) mode
define handoff_sdc
$(BUILD)/$(1)/handoff/$(1).$(2).sdc: $(call mode_sdcs,$(1),$(2)) $(FLOW_DIR)/common/handoff_sdc.tcl \
    $(call stage_file,$(1),10_finish) $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).spef) $($(1)_VIEWS)
	@mkdir -p $$(@D) $(BUILD)/$(1)/logs
	@for pass in select ideal; do \
	   HANDOFF_PASS=$$$$pass HANDOFF_MODE=$(2) HANDOFF_SDCS="$(call mode_sdcs,$(1),$(2))" HANDOFF_OUT=$$@ \
	     $(call level_env,$(1)) $$(call pnr_run,$(BUILD)/$(1)/logs/handoff_$(2)_$$$$pass.log,$(FLOW_DIR)/common/handoff_sdc.tcl) \
	     || { rm -f $$@; tail -20 $(BUILD)/$(1)/logs/handoff_$(2)_$$$$pass.log; exit 1; }; \
	   grep -h '^handoff sdc' $(BUILD)/$(1)/logs/handoff_$(2)_$$$$pass.log; \
	 done
endef

$(foreach level,$(LAYOUT_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(level),$(mode)))))

sce_part_LEF_ARGS :=
sce_top_LEF_ARGS   = --def $(BUILD)/sce_top/final/sce_top.def --part-lef $(BUILD)/sce_part/views/sce_part.lef

define handoff_lef
$(BUILD)/$(1)/handoff/$(1).lef: $(BUILD)/$(1)/views/$(1).lef $(BUILD)/$(1)/final/$(1).gds $(BUILD)/$(1)/final/$(1).def \
    scripts/handoff_lef.py
	@mkdir -p $$(@D)
	@$$(KLAYOUT_PYTHON) scripts/handoff_lef.py --lef $$< --gds $(BUILD)/$(1)/final/$(1).gds --top $(1) \
	  $($(1)_LEF_ARGS) --out $$@ --report $(BUILD)/$(1)/handoff/monitor_corners.txt
$(BUILD)/$(1)/handoff/monitor_corners.txt: $(BUILD)/$(1)/handoff/$(1).lef ;
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call handoff_lef,$(level))))

sce_part_CHAIN_ARGS :=
sce_top_CHAIN_ARGS   = --part-chains $(BUILD)/sce_part/scan/chains.txt

define handoff_chains
$(BUILD)/$(1)/handoff/scan_chains.txt: $(BUILD)/$(1)/scan/chains.txt $(BUILD)/sce_part/scan/chains.txt scripts/chain_defs.py
	@mkdir -p $$(@D)
	@$$(PYTHON) scripts/chain_defs.py --level $(1) --chains $$< $($(1)_CHAIN_ARGS) --out $$@
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call handoff_chains,$(level))))

handoff_files = $(BUILD)/$(1)/final/$(1).gds $(BUILD)/$(1)/final/$(1).v \
    $(BUILD)/$(1)/handoff/$(1).lef $(BUILD)/$(1)/handoff/monitor_corners.txt $(BUILD)/$(1)/handoff/scan_chains.txt \
    $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib $(BUILD)/$(1)/views/$(1)_$(corner).spef \
      $(BUILD)/$(1)/views/$(1)_$(corner).latency)
handoff_sdcs = $(foreach mode,$(HANDOFF_MODES),$(BUILD)/$(1)/handoff/$(1).$(mode).sdc)

# The top's netlist instantiates the partition, whose views go with it.
sce_top_HANDOFF_EXTRA = $(BUILD)/sce_top/pdn/bumps.tsv
sce_top_HANDOFF_PART  = $(BUILD)/sce_part/handoff/sce_part.lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/sce_part/views/sce_part_$(corner).lib \
                          $(BUILD)/sce_part/views/sce_part_$(corner).latency)

define handoff_level
.PHONY: handoff-$(1)
handoff-$(1): $(call handoff_files,$(1)) $(call handoff_sdcs,$(1)) $(BUILD)/$(1)/final/$(1).def scripts/pin_order.py \
    $($(1)_HANDOFF_EXTRA) $($(1)_HANDOFF_PART)
	@rm -rf $(HANDOFF)/$(1)
	@mkdir -p $(HANDOFF)/$(1)/sdc
	@cp $(call handoff_files,$(1)) $($(1)_HANDOFF_EXTRA) $(HANDOFF)/$(1)/
	@cp $(call handoff_sdcs,$(1)) $(HANDOFF)/$(1)/sdc/
	$(if $($(1)_HANDOFF_PART),@mkdir -p $(HANDOFF)/$(1)/part && cp $($(1)_HANDOFF_PART) $(HANDOFF)/$(1)/part/)
	@$$(PYTHON) scripts/pin_order.py --def $(BUILD)/$(1)/final/$(1).def --out $(HANDOFF)/$(1)/pins.txt
	@commit="$$$$(git rev-parse HEAD 2>/dev/null || echo unknown)$$$$(git status --porcelain 2>/dev/null | grep -q . && echo ', with local changes')"; \
	 cd $(HANDOFF)/$(1) && { \
	   echo "# Hand-off of $(1), built by make handoff from commit $$$$commit"; \
	   echo "# Check with: grep -v '^#' MANIFEST | sha256sum -c"; \
	   find . -type f ! -name MANIFEST | sort | xargs sha256sum; } > MANIFEST
	@echo "handoff: $$$$(grep -vc '^#' $(HANDOFF)/$(1)/MANIFEST) files of $(1) in $(HANDOFF)/$(1)"
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call handoff_level,$(level))))
.PHONY: handoff
handoff: $(foreach level,$(LAYOUT_LEVELS),handoff-$(level))

# ---------------------------------------------------------------------------
# Integration trial
# ---------------------------------------------------------------------------
# Two engines on one outline, placed and timed from the top's hand-off alone
# (and the kit's cells), in every mode at SS and FF.
TRIAL := $(BUILD)/trial
TRIAL_CORNERS := SS FF
trial_env = HANDOFF_DIR=$(HANDOFF)/sce_top TRIAL_DIR=$(TRIAL) PLATFORM_DIR=$(PLATFORM_DIR)

$(TRIAL)/pair.odb: $(FLOW_DIR)/trial/place.tcl $(HANDOFF)/sce_top/MANIFEST
	@mkdir -p $(@D)
	@$(trial_env) $(call pnr_run,$(TRIAL)/place.log,$(FLOW_DIR)/trial/place.tcl) \
	  || { grep -h '^trial' $(TRIAL)/place.log; tail -5 $(TRIAL)/place.log; exit 1; }
	@grep -h '^trial' $(TRIAL)/place.log

define trial_timing
$(TRIAL)/timing_$(1)_$(2).txt: $(TRIAL)/pair.odb $(FLOW_DIR)/trial/timing.tcl
	@TRIAL_MODE=$(1) TRIAL_CORNER=$(2) $(trial_env) \
	  $(call pnr_run,$(TRIAL)/timing_$(1)_$(2).log,$(FLOW_DIR)/trial/timing.tcl) \
	  || { grep -h '^trial' $(TRIAL)/timing_$(1)_$(2).log; tail -5 $(TRIAL)/timing_$(1)_$(2).log; exit 1; }
	@grep -h '^trial' $(TRIAL)/timing_$(1)_$(2).log
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(TRIAL_CORNERS),$(eval $(call trial_timing,$(mode),$(corner)))))

.PHONY: integration-trial
integration-trial: $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(TRIAL_CORNERS),$(TRIAL)/timing_$(mode)_$(corner).txt))
	@for report in $^; do \
	   printf '%-28s %s\n' $$(basename $$report .txt) "$$(grep -h '_slack_ps' $$report | tr '\n' ' ')"; done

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
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_image,$(level),10_finish,0)))

# Small pictures of the routed levels for the documents (make doc-images)
define doc_image
doc/images/$(1).png: $(BUILD)/$(1)/pnr/10_finish.def scripts/layout_image.tcl
	@QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$($(1)_LEFS)" IMAGE_DEF=$$< IMAGE_PNG=$$@ IMAGE_PIXELS=640 \
	  $(OPENROAD) -exit -no_init -no_splash scripts/layout_image.tcl > $(BUILD)/$(1)/images/doc.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/images/doc.log; exit 1; }
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call doc_image,$(level))))
.PHONY: doc-images
doc-images: $(foreach level,$(LAYOUT_LEVELS),doc/images/$(level).png)

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------
# The kit's SRAMs have no layout and stay empty cells, as their LEF abstracts.
KLAYOUT_PYTHON ?= python3
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
sce_part_GDS := $(CELL_GDS)
sce_top_GDS  := $(BUILD)/sce_part/final/sce_part.gds $(CELL_GDS)
sce_top_BLOCKS := --block sce_part

define gds_merge
$(BUILD)/$(1)/final/$(1).gds: $(BUILD)/$(1)/final/$(1).def scripts/gds_merge.py $(filter $(BUILD)/%,$($(1)_GDS))
	@$(KLAYOUT_PYTHON) scripts/gds_merge.py --def $$< --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --out $$@ --top $(1) \
	  $(addprefix --lef ,$($(1)_LEFS)) $(addprefix --gds ,$($(1)_GDS)) --allow-empty 'fakeram.*' $($(1)_BLOCKS)
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call gds_merge,$(level))))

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
# Gate of the placed and routed reports
# ---------------------------------------------------------------------------
.PHONY: flow-gate

flow-gate:
	@tclsh scripts/flow_gate.tcl $(BUILD) signoff/pending $(foreach level,$(LAYOUT_LEVELS),$(level):$($(level)_ROUTED))

# The gate's bars on good and faulty scratch reports
.PHONY: flow-gate-test
flow-gate-test:
	@bash tests/checks/flow_gate_cases.sh $(BUILD)/checks/flow_gate
