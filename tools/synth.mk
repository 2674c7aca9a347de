# ===========================================================================
# synth.mk : synthesis and equivalence rules for both levels
# ===========================================================================

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
ifndef SYN
include $(TOOLS_DIR)/tools.mk
endif

BUILD   ?= build
PYTHON  ?= python3
SIGNOFF ?= signoff

design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

PART_SOURCES := $(call design_files,sce_part)
TOP_SOURCES  := $(call design_files,sce_top)

# Liberty view of the laid-out partition, given on the command line once the
# partition has been laid out (build/sce_part/views/sce_part_SS.lib). Without
# it the top takes the partition as a black box without timing.
PART_LIB ?=

.PHONY: synth synth-part synth-top synth-lanes eqcheck eqcheck-part eqcheck-top eqcheck-final eqcheck-final-part eqcheck-final-top eqcheck-capture eqcheck-capture-part eqcheck-capture-top early-part early-top

synth: synth-part synth-top
synth-part: $(BUILD)/sce_part/synth/sce_part.v
synth-top: $(BUILD)/sce_top/synth/sce_top.v

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# $(1) top, $(2) output folder, $(3) further words, $(4) sources
define synthesize
	@mkdir -p $(2)
	@echo "synthesis: $(1) $(3) -> $(2)"
	@$(SYN) tools/synth.tcl top=$(1) out=$(2) sdc=constraints/$(1).func.sdc threads=$(THREADS) $(3) \
	    $(4) > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
	@grep 'FLOW-040' $(2)/synth.log
endef

$(BUILD)/sce_part/synth/sce_part.v: $(PART_SOURCES) constraints/sce_part.func.sdc tools/synth.tcl designs/sce_part.json
	$(call synthesize,sce_part,$(@D),,$(PART_SOURCES))
	@cat $(@D)/sce_part.cells.txt

$(BUILD)/sce_top/synth/sce_top.v: $(TOP_SOURCES) constraints/sce_top.func.sdc tools/synth.tcl designs/sce_top.json $(PART_LIB)
	$(call synthesize,sce_top,$(@D),blackbox=sce_part $(if $(PART_LIB),extra_lib=$(PART_LIB)),$(TOP_SOURCES))
	@cat $(@D)/sce_top.cells.txt

# The top's layout starts from its base netlist, which takes release 1.3's
# TAP (flow/sce_top/base/sce_tap.sv), and takes on the netlist above by an
# ECO on its routed stage (flow/sce_top/rtl_eco.tcl).
TOP_BASE_SOURCES := $(patsubst rtl/sce_tap.sv,flow/sce_top/base/sce_tap.sv,$(TOP_SOURCES))

$(BUILD)/sce_top/synth_base/sce_top.v: $(TOP_BASE_SOURCES) constraints/sce_top.func.sdc tools/synth.tcl designs/sce_top.json $(PART_LIB)
	$(call synthesize,sce_top,$(@D),blackbox=sce_part $(if $(PART_LIB),extra_lib=$(PART_LIB)),$(TOP_BASE_SOURCES))

# Trial builds of the partition over LANES, for counting cells only
LANES_TRIED ?= 22 24 26 28 30 32

synth-lanes: $(foreach lanes,$(LANES_TRIED),$(BUILD)/syn/lanes/$(lanes)/sce_part.cells.txt)
	@for lanes in $(LANES_TRIED); do \
	    printf '%4s lanes: ' $$lanes; grep '^cells' $(BUILD)/syn/lanes/$$lanes/sce_part.cells.txt; \
	done

$(BUILD)/syn/lanes/%/sce_part.cells.txt: $(PART_SOURCES) constraints/sce_part.func.sdc tools/synth.tcl
	$(call synthesize,sce_part,$(@D),lanes=$*,$(PART_SOURCES))

# ---------------------------------------------------------------------------
# Equivalence of each synthesized netlist with its RTL
# ---------------------------------------------------------------------------

# eqcheck refuses paths through links (build/ may be one) and inputs in its
# working folder, so each job runs in the real folder with its inputs in in/.
REAL_BUILD  = $(shell realpath -m $(BUILD))
EQUIV_WALL ?= 3600

synth_comma := ,
synth_space := $(subst ,, )
quoted_list = [$(subst $(synth_space),$(synth_comma)$(synth_space),$(foreach word,$(1),'$(word)'))]

# $(1) job name, $(2) top, $(3) further words of the reference, $(4) sources,
# $(5) clocks, $(6) further keys of the job, $(7) netlist, $(8) job folder,
# $(9) a command run on the candidate's copy in/net.v, $(10) the inputs held,
# scan_en low by default.
# The synthesis hints serve the layout's netlist too, where names still match.
define eqcheck_job
eqcheck-$(1): JOB = $(REAL_BUILD)/$(2)/$(8)
eqcheck-$(1): LIBRARIES = $$(shell cat $(BUILD)/$(2)/synth/libraries.txt)
eqcheck-$(1): $(7) $(BUILD)/$(2)/synth/$(2).v
	@rm -rf $$(JOB)
	@mkdir -p $$(JOB)/in
	@echo "reference: $(2) -> $$(JOB)/in/ref.v"
	@$(SYN) ref --top $(2) $$(addprefix --lib ,$$(LIBRARIES)) $(3) --remove-port scan_out \
	    --findings $$(JOB)/in/ref.findings -o $$(JOB)/in/ref.v $(4) \
	    > $$(JOB)/ref.log 2>&1 || { tail -20 $$(JOB)/ref.log; exit 1; }
	@perl -0pe 's/(module\s+\w+\s*\([^;]*?),\s*scan_out\b/$$$$1/s; s/^(\s*)output(\s.*\bscan_out;)/$$$${1}wire$$$$2/m' \
	    $$< > $$(JOB)/in/net.v
	@grep -q '^\s*wire\s.*\bscan_out;' $$(JOB)/in/net.v
	@$(9)
	@cp -r $(BUILD)/$(2)/synth/stages $$(JOB)/in/stages
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(2)'"; \
	   echo "verilog_design2_top: '$(2)'"; \
	   echo "liberty_files: $$(call quoted_list,$$(LIBRARIES))"; \
	   echo "mode: replace"; \
	   echo "golden_x: dont_care"; \
	   echo "coarse_cells: true"; \
	   echo "clock: $$(call quoted_list,$(5))"; \
	   echo "constants: {$(or $(10),scan_en: 0)}"; \
	   $(6) \
	   echo "hints: ['in/stages']"; \
	   echo "threads: $(THREADS)"; \
	   echo "budget_wall_s: $(EQUIV_WALL)"; \
	   echo "report_json: 'report.json'"; } > $$(JOB)/job.yaml
	@echo "eqcheck: $$(JOB)/job.yaml"
	@cd $$(JOB) && $(EQUIV) --config job.yaml > eqcheck.log 2>&1; status=$$$$?; \
	    grep 'Verdict' eqcheck.log || tail -5 eqcheck.log; exit $$$$status
endef

$(eval $(call eqcheck_job,part,sce_part,,$(PART_SOURCES),core_clk,,$(BUILD)/sce_part/synth/sce_part.v,eqcheck))
$(eval $(call eqcheck_job,top,sce_top,--blackbox sce_part,$(TOP_SOURCES),core_clk fab_clk tap_tck,echo "control_rule: off";,$(BUILD)/sce_top/synth/sce_top.v,eqcheck))
$(eval $(call eqcheck_job,final-part,sce_part,,$(PART_SOURCES),core_clk,,$(BUILD)/sce_part/final/sce_part.v,eqcheck_final))
# The stitching drives the partitions' scan_in pins from the top's chains,
# which the RTL does not have, and the black-boxed partitions show them as
# outputs that differ. The final top is compared with these pins wired as in
# the RTL; the scan flush covers the stitched chains.
$(eval $(call eqcheck_job,final-top,sce_top,--blackbox sce_part,$(TOP_SOURCES),core_clk fab_clk tap_tck,echo "control_rule: off";,$(BUILD)/sce_top/final/sce_top.v,eqcheck_final,$(PYTHON) scripts/part_scan_rtl.py $$(JOB)/in/net.v))

# Capture mode: the routed netlists with scan_mode high and scan_en low, to
# prove the cut of the shift paths in that mode.
$(eval $(call eqcheck_job,capture-part,sce_part,,$(PART_SOURCES),core_clk,,$(BUILD)/sce_part/final/sce_part.v,eqcheck_capture,,scan_en: 0$(synth_comma) scan_mode: 1))
$(eval $(call eqcheck_job,capture-top,sce_top,--blackbox sce_part,$(TOP_SOURCES),core_clk fab_clk tap_tck,echo "control_rule: off";,$(BUILD)/sce_top/final/sce_top.v,eqcheck_capture,$(PYTHON) scripts/part_scan_rtl.py $$(JOB)/in/net.v,scan_en: 0$(synth_comma) scan_mode: 1))

eqcheck: eqcheck-part eqcheck-top
eqcheck-final: eqcheck-final-part eqcheck-final-top
eqcheck-capture: eqcheck-capture-part eqcheck-capture-top

# ---------------------------------------------------------------------------
# Early sign-off of the constraints on the synthesized netlists
# ---------------------------------------------------------------------------

early-part: $(BUILD)/sce_part/synth/sce_part.v
	$(SIGNOFF) run signoff/sce_part.toml -j $(THREADS) --early $< --out $(BUILD)/syn/early_sce_part

early-top: $(BUILD)/sce_top/synth/sce_top.v
	$(SIGNOFF) run signoff/sce_top.toml -j $(THREADS) --early $< --out $(BUILD)/syn/early_sce_top
