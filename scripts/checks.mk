# ===========================================================================
# checks.mk : project layout checks beside sign-off
# ===========================================================================

CHECKS_MK    := $(lastword $(MAKEFILE_LIST))

BUILD        ?= build
PYTHON       ?= python3
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD     ?= openroad
STA          ?= sta

CHECKS_OUT   := $(BUILD)/checks
CHECKS_FLOW  := flow
CHECKS_TOOL   = $(OPENROAD) -exit -no_init -no_splash -threads 1

.PHONY: flat-timing flat-timing-sessions flat-timing-report check-layout ir-sum checks-placed flat-timing-placed check-layout-placed checks-test

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
# Output folders of the whole sign-off run of each level
PART_SIGNOFF_RUN ?= $(BUILD)/signoff/sce_part
TOP_SIGNOFF_RUN  ?= $(BUILD)/signoff/sce_top

CHECKS_TECH_LEF  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CHECKS_CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECKS_PART_LEFS ?= $(CHECKS_TECH_LEF) $(CHECKS_CELL_LEFS) \
                    $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
CHECKS_TOP_LEFS  ?= $(CHECKS_TECH_LEF) $(CHECKS_CELL_LEFS) \
                    $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                    $(BUILD)/sce_part/views/sce_part.lef

# ---------------------------------------------------------------------------
# Flat timing
# ---------------------------------------------------------------------------
FLAT_TOP_NETLIST   ?= $(TOP_SIGNOFF_RUN)/layout/final.v
FLAT_PART_NETLIST  ?= $(PART_SIGNOFF_RUN)/layout/final.v
FLAT_TOP_SPEF_DIR  ?= $(TOP_SIGNOFF_RUN)/parasitics
FLAT_PART_SPEF_DIR ?= $(PART_SIGNOFF_RUN)/parasitics
FLAT_MODES         ?= func shift capture bist
FLAT_CORNERS       ?= SS FF
FLAT_CLOCKS        ?= propagated
FLAT_PARASITICS    ?= spef
FLAT_CONFIG        ?= signoff/sce_top.toml
FLAT_OUT           ?= $(CHECKS_OUT)/flat

# The constraints of each mode, as the top's sign-off configuration lists them
flat_sdc = $(shell $(PYTHON) -c 'import sys, tomllib; \
    modes = {m["name"]: m["sdc"] for m in tomllib.load(open(sys.argv[1], "rb"))["mode"]}; \
    print(" ".join(modes.get(sys.argv[2], ["no-constraints-for-" + sys.argv[2]])))' $(FLAT_CONFIG) $(1))

# $(1) mode, $(2) corner. A session never stops make: its exit code is kept
# and judged with the others, so that every mode and corner is reported.
define flat_session
$(FLAT_OUT)/$(1).$(2).rc: FORCE_CHECKS
	@mkdir -p $$(@D)
	@rm -f $(FLAT_OUT)/$(1).$(2).sum
	@PLATFORM_DIR=$(PLATFORM_DIR) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(FLAT_OUT) \
	  FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_PARASITICS=$(FLAT_PARASITICS) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PART_NETLIST=$(FLAT_PART_NETLIST) \
	  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_DIR)/$(2).spef FLAT_PART_SPEF=$(FLAT_PART_SPEF_DIR)/$(2).spef \
	  FLAT_SDC="$(call flat_sdc,$(1))" \
	  $(STA) -no_init -no_splash -exit scripts/flat_timing.tcl > $(FLAT_OUT)/$(1).$(2).log 2>&1; \
	 echo $$$$? > $$@
endef

FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode).$(corner)))
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_session,$(mode),$(corner)))))

# The sessions are independent, each a single-threaded timer with the whole
# design loaded (3.5 GB, 7 minutes at FF and 15 at SS), and all run side by
# side.
FLAT_JOBS ?= 8

flat-timing-sessions: $(foreach run,$(FLAT_RUNS),$(FLAT_OUT)/$(run).rc)

# A session that misses setup alone counts as open, not failed, while the
# project's own row flat-setup stands in the pending list (FLAT_PENDING),
# with the miss and its reason, as the sign-off run counts its own. Hold
# misses and errors always fail.
FLAT_PENDING     ?= signoff/pending
FLAT_PENDING_ROW ?= flat-setup

flat-timing:
	@$(MAKE) --no-print-directory -f $(CHECKS_MK) -j$(FLAT_JOBS) flat-timing-sessions
	@$(MAKE) --no-print-directory -f $(CHECKS_MK) flat-timing-report

flat-timing-report:
	@printf '%-8s %-3s %9s %10s %9s %9s %9s  %s\n' mode cor "setup WNS" "setup TNS" hold x-setup x-hold verdict
	@failed=0; open=0; \
	 listed=$$(grep -c '^$(FLAT_PENDING_ROW)[[:space:]]' $(FLAT_PENDING) 2>/dev/null); \
	 for run in $(FLAT_RUNS); do \
	    rc=$$(cat $(FLAT_OUT)/$$run.rc 2>/dev/null || echo missing); \
	    if [ -s $(FLAT_OUT)/$$run.sum ] && { [ "$$rc" = 0 ] || [ "$$rc" = 1 ]; }; then \
	        cat $(FLAT_OUT)/$$run.sum; \
	    else \
	        printf '%-12s ERROR  exit %s: %s\n' $$run "$$rc" "$$(grep -h 'FLAT ERROR' $(FLAT_OUT)/$$run.log 2>/dev/null | head -1)"; \
	    fi; \
	    [ "$$rc" = 0 ] && continue; \
	    misses=$$(grep -h '^FLAT FAILED:' $(FLAT_OUT)/$$run.log 2>/dev/null | head -1); \
	    if [ "$$rc" = 1 ] && [ "$${listed:-0}" -gt 0 ] && echo "$$misses" | grep -q 'setup WNS' && ! echo "$$misses" | grep -q 'hold'; then \
	        echo "  open: $${misses#FLAT FAILED: }, listed as $(FLAT_PENDING_ROW) in $(FLAT_PENDING)"; \
	        open=$$((open + 1)); \
	    else \
	        failed=$$((failed + 1)); \
	    fi; \
	 done; \
	 echo "flat timing: $$failed of $(words $(FLAT_RUNS)) sessions failed, $$open open on a listed miss, reports in $(FLAT_OUT)"; \
	 [ $$failed -eq 0 ]

FORCE_CHECKS:

# ---------------------------------------------------------------------------
# Cell mix, monitor corners, scan crossings and outline
# ---------------------------------------------------------------------------
CHECK_PART_DEF       ?= $(BUILD)/sce_part/final/sce_part.def
CHECK_TOP_DEF        ?= $(BUILD)/sce_top/final/sce_top.def
CHECK_PART_FLOORPLAN ?= $(BUILD)/sce_part/pnr/1_floorplan.def
CHECK_PART_CHAINS    ?= $(BUILD)/sce_part/scan/chains.txt
CHECK_TOP_CHAINS     ?= $(BUILD)/sce_top/scan/chains.txt

# $(1) level, $(2) LEFs, $(3) DEF, $(4) chain file, $(5) items
check_layout_run = LEVEL=$(1) FLOW_DIR=$(CHECKS_FLOW) PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(BUILD)/$(1) \
    PART_VIEWS=$(BUILD)/sce_part/views CHECK_LEFS="$(2)" CHECK_DEF=$(3) CHECK_CHAINS=$(4) \
    CHECK_PART_CHAINS=$(CHECK_PART_CHAINS) CHECK_ITEMS="$(5)" \
    $(CHECKS_TOOL) scripts/check_layout.tcl 2>&1 | grep -E '^(PASS|FAIL|note|CHECK)'; \
    rc=$$((rc | $${PIPESTATUS[0]}))

check-layout: SHELL := /bin/bash
check-layout:
	@rc=0; \
	 echo "sce_part $(CHECK_PART_DEF)"; \
	 $(call check_layout_run,sce_part,$(CHECKS_PART_LEFS),$(CHECK_PART_DEF),$(CHECK_PART_CHAINS),cells corners scan outline); \
	 echo "sce_part $(CHECK_PART_FLOORPLAN)"; \
	 $(call check_layout_run,sce_part,$(CHECKS_PART_LEFS),$(CHECK_PART_FLOORPLAN),$(CHECK_PART_CHAINS),start); \
	 echo "sce_top $(CHECK_TOP_DEF)"; \
	 $(call check_layout_run,sce_top,$(CHECKS_TOP_LEFS),$(CHECK_TOP_DEF),$(CHECK_TOP_CHAINS),cells corners scan); \
	 [ $$rc -eq 0 ] && echo "layout checks passed" || echo "layout checks failed"; \
	 [ $$rc -eq 0 ]

# ---------------------------------------------------------------------------
# IR drop of both levels
# ---------------------------------------------------------------------------
IR_PART_REPORT ?= $(PART_SIGNOFF_RUN)/report.json
IR_TOP_REPORT  ?= $(TOP_SIGNOFF_RUN)/report.json
IR_LIMIT       ?= 2.4

ir-sum:
	@$(PYTHON) scripts/ir_sum.py --part $(IR_PART_REPORT) --top $(IR_TOP_REPORT) --limit $(IR_LIMIT)

# ---------------------------------------------------------------------------
# Placed layouts
# ---------------------------------------------------------------------------
# Netlists and estimated parasitics of the placed levels, laid out as a
# sign-off run lays out its own, so that the checks run before routing.
# One wire estimate serves both corners, as ASAP7 has one RC set.
PLACED_OUT := $(CHECKS_OUT)/placed
CHECKS_SS_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz \
    INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib \
    SIMPLE_$(vt)_SS_nldm_211120.lib.gz,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))

# $(1) level, $(2) LEFs, $(3) macro Liberty files
define placed_views
$(PLACED_OUT)/$(1)/layout/final.v: $(BUILD)/$(1)/pnr/6_detail_place.def tests/checks/placed_views.tcl
	@mkdir -p $(PLACED_OUT)/$(1)/parasitics
	@PLATFORM_DIR=$(PLATFORM_DIR) VIEW_LEFS="$(2)" VIEW_LIBS="$(CHECKS_SS_LIBS) $(3)" VIEW_DEF=$$< \
	  VIEW_NETLIST=$$@ VIEW_SPEF=$(PLACED_OUT)/$(1)/parasitics/SS.spef \
	  $(CHECKS_TOOL) tests/checks/placed_views.tcl > $(PLACED_OUT)/$(1)/views.log 2>&1 \
	  || { tail -5 $(PLACED_OUT)/$(1)/views.log; exit 1; }
	@cp $(PLACED_OUT)/$(1)/parasitics/SS.spef $(PLACED_OUT)/$(1)/parasitics/FF.spef
	@grep '^views:' $(PLACED_OUT)/$(1)/views.log
endef

$(eval $(call placed_views,sce_part,$(CHECKS_PART_LEFS),$(addprefix $(PLATFORM_DIR)/lib/NLDM/,fakeram_256x64.lib fakeram_256x128.lib)))
$(eval $(call placed_views,sce_top,$(CHECKS_TOP_LEFS),$(addprefix $(PLATFORM_DIR)/lib/NLDM/,fakeram7_2048x39.lib fakeram7_256x32.lib) \
    $(BUILD)/sce_part/views/sce_part_SS.lib))

checks-placed: $(PLACED_OUT)/sce_part/layout/final.v $(PLACED_OUT)/sce_top/layout/final.v

# Clocks stay ideal, as the placed levels have no tree.
flat-timing-placed: checks-placed
	@$(MAKE) --no-print-directory -f $(CHECKS_MK) flat-timing PART_SIGNOFF_RUN=$(PLACED_OUT)/sce_part TOP_SIGNOFF_RUN=$(PLACED_OUT)/sce_top \
	  FLAT_CLOCKS=ideal FLAT_OUT=$(CHECKS_OUT)/flat_placed

check-layout-placed:
	@$(MAKE) --no-print-directory -f $(CHECKS_MK) check-layout CHECK_PART_DEF=$(BUILD)/sce_part/pnr/6_detail_place.def \
	  CHECK_TOP_DEF=$(BUILD)/sce_top/pnr/6_detail_place.def

# ---------------------------------------------------------------------------
# Bad inputs
# ---------------------------------------------------------------------------
# Each case of the generator must fail in the way it names, or pass where
# it is a good pair. The verdicts go to the table; every log is kept.
CHECKS_BAD := $(CHECKS_OUT)/bad

checks-test: SHELL := /bin/bash
checks-test: checks-placed
	@$(PYTHON) tests/checks/bad_inputs.py --build $(BUILD) --out $(CHECKS_BAD)
	@failed=0; \
	 while IFS=$$'\t' read -r name target expect pattern variables; do \
	    log=$(CHECKS_BAD)/$$name.log; \
	    $(MAKE) --no-print-directory -f $(CHECKS_MK) $$target $$variables > $$log 2>&1; rc=$$?; \
	    if [ $$expect = pass ]; then ended=$$([ $$rc -eq 0 ] && echo yes); else ended=$$([ $$rc -ne 0 ] && echo yes); fi; \
	    if [ -n "$$ended" ] && grep -Eq "$$pattern" $$log; then verdict=PASS; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	    printf '%-4s  %-18s %-13s %-5s %s\n' $$verdict $$name $$target $$expect "$$(grep -Em1 "$$pattern" $$log | cut -c1-90)"; \
	 done < $(CHECKS_BAD)/cases.tsv; \
	 echo "check cases: $$failed failed"; \
	 [ $$failed -eq 0 ]
