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

# The windowed crosstalk check runs in the layout tool's timer ($(PNR)).
include $(dir $(CHECKS_MK))../tools/tools.mk

CHECKS_OUT   := $(BUILD)/checks
CHECKS_FLOW  := flow
CHECKS_TOOL   = $(OPENROAD) -exit -no_init -no_splash -threads 1

.PHONY: flat-timing flat-timing-sessions flat-timing-report check-layout ir-sum channel-cells checks-placed flat-timing-placed check-layout-placed checks-test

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
# Cells in the channels between the partitions
# ---------------------------------------------------------------------------
# A report without a limit: the cells that stand in each channel, by kind,
# and the masters of any logic there.
CHANNEL_DEF ?= $(BUILD)/sce_top/final/sce_top.def
CHANNEL_LEF ?= $(BUILD)/sce_part/views/sce_part.lef

channel-cells:
	@$(PYTHON) scripts/channel_cells.py $(CHANNEL_DEF) --lef $(CHANNEL_LEF) --partitions $(XTALK_PARTITIONS)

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
# CHECKS_ONLY=crosstalk runs the crosstalk cases alone (bound and windows),
# on a routed build without the placed views.
CHECKS_ONLY ?=

checks-test: $(if $(CHECKS_ONLY),,checks-placed)
	@$(PYTHON) tests/checks/bad_inputs.py --build $(BUILD) --out $(CHECKS_BAD) $(addprefix --only ,$(CHECKS_ONLY))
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

# ---------------------------------------------------------------------------
# Crosstalk bound
# ---------------------------------------------------------------------------
.PHONY: crosstalk crosstalk-bound crosstalk-windows crosstalk-sessions crosstalk-flat-sessions crosstalk-report \
        crosstalk-window-sessions crosstalk-window-flat-sessions crosstalk-window-report

XTALK_LEVELS        ?= sce_part sce_top flat
XTALK_MODES         ?= func shift capture bist
XTALK_CORNERS       ?= SS FF
XTALK_SETUP_FACTOR  ?= 2.0
XTALK_HOLD_FACTOR   ?= 0.0
XTALK_NOMINAL       ?= yes
XTALK_PARTITIONS    ?= u_part0 u_part1 u_part2 u_part3
XTALK_TOP_NETS      ?= 20
XTALK_PART_NETLIST  ?= $(PART_SIGNOFF_RUN)/layout/final.v
XTALK_TOP_NETLIST   ?= $(TOP_SIGNOFF_RUN)/layout/final.v
XTALK_PART_SPEF_DIR ?= $(PART_SIGNOFF_RUN)/parasitics
XTALK_TOP_SPEF_DIR  ?= $(TOP_SIGNOFF_RUN)/parasitics
XTALK_PART_VIEWS    ?= $(BUILD)/sce_part/views
XTALK_PART_CONFIG   ?= signoff/sce_part.toml
XTALK_TOP_CONFIG    ?= signoff/sce_top.toml
XTALK_OUT           ?= $(CHECKS_OUT)/crosstalk

# The constraints of a mode, $(2), as the sign-off configuration $(1) lists them
xtalk_sdc = $(shell $(PYTHON) -c 'import sys, tomllib; \
    modes = {m["name"]: m["sdc"] for m in tomllib.load(open(sys.argv[1], "rb"))["mode"]}; \
    print(" ".join(modes.get(sys.argv[2], ["no-constraints-for-" + sys.argv[2]])))' $(1) $(2))

xtalk_config = $(if $(filter sce_part,$(1)),$(XTALK_PART_CONFIG),$(XTALK_TOP_CONFIG))
xtalk_tables = $(if $(filter flat,$(1)),sce_top sce_part,$(1))
xtalk_table_args = $(if $(filter flat,$(1)),--table $(XTALK_OUT)/sce_top.$(2).tsv \
    $(foreach name,$(XTALK_PARTITIONS),--table $(name)=$(XTALK_OUT)/sce_part.$(2).tsv),--table $(XTALK_OUT)/$(1).$(2).tsv)

# Coupling share of one level's SPEF: $(1) level, $(2) corner, $(3) SPEF folder
define xtalk_share
$(XTALK_OUT)/$(1).$(2).share.rc: FORCE_CHECKS
	@mkdir -p $$(@D)
	@rm -f $(XTALK_OUT)/$(1).$(2).tsv
	@$(PYTHON) scripts/coupling_share.py report $(3)/$(2).spef --top $(XTALK_TOP_NETS) \
	  --table $(XTALK_OUT)/$(1).$(2).tsv --report $(XTALK_OUT)/$(1).$(2).share.rpt \
	  > $(XTALK_OUT)/$(1).$(2).share.log 2>&1; \
	 echo $$$$? > $$@
endef

# $(1) level, $(2) mode, $(3) corner. As in flat timing, a session keeps its
# exit code for the report and never stops make. Its run time in seconds
# goes beside it, and the share script then reads the nets of its worst path.
# The flat sessions find both levels' share tables made by the level phase.
define xtalk_session
$(XTALK_OUT)/$(1).$(2).$(3).rc: $(if $(filter flat,$(1)),,$(XTALK_OUT)/$(1).$(3).share.rc) FORCE_CHECKS
	@mkdir -p $$(@D)
	@rm -f $(XTALK_OUT)/$(1).$(2).$(3).sum $(XTALK_OUT)/$(1).$(2).$(3).nets $(XTALK_OUT)/$(1).$(2).$(3).path.rpt
	@start=$$$$(date +%s); \
	 PLATFORM_DIR=$(PLATFORM_DIR) XTALK_LEVEL=$(1) XTALK_MODE=$(2) XTALK_CORNER=$(3) XTALK_OUT=$(XTALK_OUT) \
	  XTALK_PYTHON=$(PYTHON) XTALK_NOMINAL=$(XTALK_NOMINAL) XTALK_PARTITIONS="$(XTALK_PARTITIONS)" \
	  XTALK_SETUP_FACTOR=$(XTALK_SETUP_FACTOR) XTALK_HOLD_FACTOR=$(XTALK_HOLD_FACTOR) \
	  XTALK_PART_NETLIST=$(XTALK_PART_NETLIST) XTALK_TOP_NETLIST=$(XTALK_TOP_NETLIST) \
	  XTALK_PART_SPEF=$(XTALK_PART_SPEF_DIR)/$(3).spef XTALK_TOP_SPEF=$(XTALK_TOP_SPEF_DIR)/$(3).spef \
	  XTALK_PART_VIEW=$(XTALK_PART_VIEWS)/sce_part_$(3).lib \
	  XTALK_SDC="$(call xtalk_sdc,$(call xtalk_config,$(1)),$(2))" \
	  $(STA) -no_init -no_splash -exit scripts/crosstalk.tcl > $(XTALK_OUT)/$(1).$(2).$(3).log 2>&1; \
	 rc=$$$$?; \
	 echo $$$$(( $$$$(date +%s) - start )) > $(XTALK_OUT)/$(1).$(2).$(3).time; \
	 if [ $$$$rc -le 1 ] && [ -s $(XTALK_OUT)/$(1).$(2).$(3).nets ]; then \
	    $(PYTHON) scripts/coupling_share.py path $(XTALK_OUT)/$(1).$(2).$(3).nets $(call xtalk_table_args,$(1),$(3)) \
	      --label "$(1) $(2) $(3)" --report $(XTALK_OUT)/$(1).$(2).$(3).path.rpt >> $(XTALK_OUT)/$(1).$(2).$(3).log 2>&1 || rc=2; \
	 fi; \
	 echo $$$$rc > $$@
endef

XTALK_SHARES := $(sort $(foreach level,$(XTALK_LEVELS),$(foreach corner,$(XTALK_CORNERS),\
    $(foreach table,$(call xtalk_tables,$(level)),$(table).$(corner)))))
XTALK_RUNS   := $(foreach level,$(XTALK_LEVELS),$(foreach mode,$(XTALK_MODES),$(foreach corner,$(XTALK_CORNERS),$(level).$(mode).$(corner))))
XTALK_SPEF_DIR = $(if $(filter sce_part,$(1)),$(XTALK_PART_SPEF_DIR),$(XTALK_TOP_SPEF_DIR))

$(foreach share,$(XTALK_SHARES),$(eval $(call xtalk_share,$(basename $(share)),$(subst .,,$(suffix $(share))),$(call XTALK_SPEF_DIR,$(basename $(share))))))
$(foreach run,$(XTALK_RUNS),$(eval $(call xtalk_session,$(word 1,$(subst ., ,$(run))),$(word 2,$(subst ., ,$(run))),$(word 3,$(subst ., ,$(run))))))

# A level session takes 1.2 to 1.4 GB and about two minutes, a flat one
# 4.7 GB and five, so the flat sessions run apart, four at a time.
XTALK_JOBS      ?= 8
XTALK_FLAT_JOBS ?= 4

crosstalk-sessions: $(foreach run,$(filter-out flat.%,$(XTALK_RUNS)),$(XTALK_OUT)/$(run).rc) \
                    $(foreach share,$(XTALK_SHARES),$(XTALK_OUT)/$(share).share.rc)
crosstalk-flat-sessions: $(foreach run,$(filter flat.%,$(XTALK_RUNS)),$(XTALK_OUT)/$(run).rc)

# make crosstalk runs both analyses and fails if either fails.
crosstalk:
	@rc=0; $(MAKE) --no-print-directory -f $(CHECKS_MK) crosstalk-bound || rc=1; \
	 $(MAKE) --no-print-directory -f $(CHECKS_MK) crosstalk-windows || rc=1; \
	 exit $$rc

crosstalk-bound:
	@$(MAKE) --no-print-directory -f $(CHECKS_MK) -j$(XTALK_JOBS) crosstalk-sessions
	@$(MAKE) --no-print-directory -f $(CHECKS_MK) -j$(XTALK_FLAT_JOBS) crosstalk-flat-sessions
	@$(MAKE) --no-print-directory -f $(CHECKS_MK) crosstalk-report

crosstalk-windows:
	@$(MAKE) --no-print-directory -f $(CHECKS_MK) -j$(XTALK_JOBS) crosstalk-window-sessions
	@$(MAKE) --no-print-directory -f $(CHECKS_MK) -j$(XTALK_FLAT_JOBS) crosstalk-window-flat-sessions
	@$(MAKE) --no-print-directory -f $(CHECKS_MK) crosstalk-window-report

# A missed bound counts as open, not failed, while a row crosstalk-bound
# stands in the pending list with the miss and its reason. Errors always
# fail.
XTALK_PENDING     ?= signoff/pending
XTALK_PENDING_ROW ?= crosstalk-bound

# Shell steps shared by both crosstalk reports, inside the loop over the
# sessions (stem, run, rc, listed, open and failed set): an error line,
# and the tally of a miss, open while a pending row $(1) names it.
xtalk_error = reason=$$(grep -h -E '$(1)' $$stem.log 2>/dev/null | head -1); \
    printf '%-20s ERROR  exit %s: %s\n' $$run "$$rc" "$${reason:-no verdict in $$stem.log}"; \
    failed=$$((failed + 1)); continue;
xtalk_tally = [ "$$rc" = 0 ] && continue; \
    if [ "$${listed:-0}" -gt 0 ]; then \
        echo "  open: $$(grep -h '^XTALK MISSED:' $$stem.log | head -1 | sed 's/^XTALK MISSED: //'), listed as $(1) in $(XTALK_PENDING)"; \
        open=$$((open + 1)); \
    else failed=$$((failed + 1)); fi;

crosstalk-report:
	@failed=0; open=0; \
	 for share in $(XTALK_SHARES); do \
	    rc=$$(cat $(XTALK_OUT)/$$share.share.rc 2>/dev/null || echo missing); \
	    [ "$$rc" = 0 ] && [ -s $(XTALK_OUT)/$$share.tsv ] && continue; \
	    printf '%-16s ERROR  exit %s: %s\n' "$$share share" "$$rc" "$$(grep -h 'COUPLING ERROR' $(XTALK_OUT)/$$share.share.log 2>/dev/null | head -1)"; \
	    failed=$$((failed + 1)); \
	 done; \
	 printf '%-8s %-8s %-3s %-5s %4s %9s %10s %9s  %-7s %6s  %s\n' level mode cor check x "bound WNS" "bound TNS" nominal verdict "time s" "worst path: dominated nets, largest pair"; \
	 listed=$$(grep -c '^$(XTALK_PENDING_ROW)' $(XTALK_PENDING) 2>/dev/null); \
	 for run in $(XTALK_RUNS); do \
	    stem=$(XTALK_OUT)/$$run; \
	    rc=$$(cat $$stem.rc 2>/dev/null || echo missing); \
	    dominance=$$(grep -h '^dominance ' $$stem.log 2>/dev/null | tail -1); \
	    if [ -s $$stem.sum ] && [ -n "$$dominance" ] && { [ "$$rc" = 0 ] || { [ "$$rc" = 1 ] && grep -q '^XTALK MISSED:' $$stem.log; }; }; then \
	        set -- $$dominance; \
	        printf '%s %6s  %s nets, %s\n' "$$(head -1 $$stem.sum)" "$$(cat $$stem.time)" "$$2" "$$3"; \
	    else \
	        $(call xtalk_error,(XTALK|COUPLING) ERROR) \
	    fi; \
	    $(call xtalk_tally,$(XTALK_PENDING_ROW)) \
	 done; \
	 for level in $(XTALK_LEVELS); do \
	    worst=$$(for run in $(XTALK_RUNS); do case $$run in $$level.*) head -1 $(XTALK_OUT)/$$run.sum 2>/dev/null;; esac; done | sort -s -g -k6,6 | head -1); \
	    [ -n "$$worst" ] || continue; \
	    set -- $$worst; \
	    echo "$$level: worst bound $$6 ps in $$2 at $$3 ($$4)"; \
	    grep -h -E '^(path|largest pair):' $(XTALK_OUT)/$$level.$$2.$$3.path.rpt 2>/dev/null | sed 's/^/  /'; \
	 done; \
	 echo "crosstalk: $$failed failed among $(words $(XTALK_RUNS)) sessions and $(words $(XTALK_SHARES)) share reports, $$open open on a listed miss, reports in $(XTALK_OUT)"; \
	 [ $$failed -eq 0 ]

# ---------------------------------------------------------------------------
# Crosstalk delay with timing windows
# ---------------------------------------------------------------------------
# Each session times a level, or the flat engine, in the layout tool's timer
# (scripts/crosstalk_windows.tcl): nominal, then with each coupling
# capacitor grounded by XTALK_WINDOW_SETUP where the two nets' timing
# windows meet (SS) or by XTALK_WINDOW_HOLD (FF), and 1 where they do not.
# The top's wires over a partition add XTALK_COVER_FF fF a um of their
# length there, times the factor, for the partition's wires under them that
# neither extraction sees (crosstalk_windows.py, cover).
XTALK_WINDOW_SETUP ?= 2.0
XTALK_WINDOW_HOLD  ?= 0.0
XTALK_WINDOW_PATHS ?= 50
XTALK_PART_DEF     ?= $(PART_SIGNOFF_RUN)/layout/final.def
XTALK_TOP_DEF      ?= $(TOP_SIGNOFF_RUN)/layout/final.def
XTALK_WINDOW_TIMER ?= $(PNR) -exit -no_init -no_splash -threads 1
# The largest capacitance a um of an M7 wire over an M6 plane in the
# extraction rules (Metal 7 OVER 6, widest spacing: 6.39e-5 pF a um), taken
# whole as coupling to the partition's wires under it.
XTALK_COVER_FF     ?= 0.064

xtalk_def_args = $(if $(filter sce_part,$(1)),--def $(XTALK_PART_DEF),--def $(XTALK_TOP_DEF) \
    $(if $(filter flat,$(1)),$(foreach name,$(XTALK_PARTITIONS),--def $(name)=$(XTALK_PART_DEF))))

# $(1) level, $(2) mode, $(3) corner
define xtalk_window_session
$(XTALK_OUT)/windows.$(1).$(2).$(3).rc: FORCE_CHECKS
	@mkdir -p $$(@D)
	@rm -rf $(XTALK_OUT)/windows.$(1).$(2).$(3).sum $(XTALK_OUT)/windows.$(1).$(2).$(3).victims \
	   $(XTALK_OUT)/windows.$(1).$(2).$(3).victims.rpt $(XTALK_OUT)/windows.$(1).$(2).$(3).work \
	   $(XTALK_OUT)/windows.$(1).$(2).$(3).paths $(XTALK_OUT)/windows.$(1).$(2).$(3).classes
	@start=$$$$(date +%s); \
	 PLATFORM_DIR=$(PLATFORM_DIR) XTALK_LEVEL=$(1) XTALK_MODE=$(2) XTALK_CORNER=$(3) XTALK_OUT=$(XTALK_OUT) \
	  XTALK_PYTHON=$(PYTHON) XTALK_PARTITIONS="$(XTALK_PARTITIONS)" XTALK_VICTIM_PATHS=$(XTALK_WINDOW_PATHS) \
	  XTALK_SETUP_FACTOR=$(XTALK_WINDOW_SETUP) XTALK_HOLD_FACTOR=$(XTALK_WINDOW_HOLD) \
	  XTALK_PART_NETLIST=$(XTALK_PART_NETLIST) XTALK_TOP_NETLIST=$(XTALK_TOP_NETLIST) \
	  XTALK_PART_SPEF=$(XTALK_PART_SPEF_DIR)/$(3).spef XTALK_TOP_SPEF=$(XTALK_TOP_SPEF_DIR)/$(3).spef \
	  XTALK_PART_VIEW=$(XTALK_PART_VIEWS)/sce_part_$(3).lib \
	  XTALK_TOP_DEF=$(XTALK_TOP_DEF) XTALK_PART_LEF=$(XTALK_PART_VIEWS)/sce_part.lef XTALK_COVER_FF=$(XTALK_COVER_FF) \
	  XTALK_SDC="$(call xtalk_sdc,$(call xtalk_config,$(1)),$(2))" \
	  $(XTALK_WINDOW_TIMER) scripts/crosstalk_windows.tcl > $(XTALK_OUT)/windows.$(1).$(2).$(3).log 2>&1; \
	 rc=$$$$?; \
	 echo $$$$(( $$$$(date +%s) - start )) > $(XTALK_OUT)/windows.$(1).$(2).$(3).time; \
	 if [ $$$$rc -le 1 ] && [ -s $(XTALK_OUT)/windows.$(1).$(2).$(3).victims ]; then \
	    $(PYTHON) scripts/crosstalk_classes.py $(XTALK_OUT)/windows.$(1).$(2).$(3).paths --level $(1) \
	      $(call xtalk_def_args,$(1)) --lef $(XTALK_PART_VIEWS)/sce_part.lef --partitions $(XTALK_PARTITIONS) \
	      --label "$(1) $(2) $(3)" --report $(XTALK_OUT)/windows.$(1).$(2).$(3).classes \
	      >> $(XTALK_OUT)/windows.$(1).$(2).$(3).log 2>&1 || rc=2; \
	    $(PYTHON) scripts/crosstalk_windows.py victims $(XTALK_OUT)/windows.$(1).$(2).$(3).victims \
	      $(call xtalk_def_args,$(1)) --pairs-dir $(XTALK_OUT)/windows.$(1).$(2).$(3).work \
	      --label "$(1) $(2) $(3)" --report $(XTALK_OUT)/windows.$(1).$(2).$(3).victims.rpt \
	      >> $(XTALK_OUT)/windows.$(1).$(2).$(3).log 2>&1 || rc=2; \
	 fi; \
	 echo $$$$rc > $$@
endef

$(foreach run,$(XTALK_RUNS),$(eval $(call xtalk_window_session,$(word 1,$(subst ., ,$(run))),$(word 2,$(subst ., ,$(run))),$(word 3,$(subst ., ,$(run))))))

crosstalk-window-sessions: $(foreach run,$(filter-out flat.%,$(XTALK_RUNS)),$(XTALK_OUT)/windows.$(run).rc)
crosstalk-window-flat-sessions: $(foreach run,$(filter flat.%,$(XTALK_RUNS)),$(XTALK_OUT)/windows.$(run).rc)

# A windowed miss counts as open, not failed, while a row crosstalk-windows
# stands in the pending list. Errors always fail. Each line gives the
# nominal slack, the windowed one and the window-free bound of the same
# level, mode and corner.
XTALK_WINDOW_ROW ?= crosstalk-windows

crosstalk-window-report:
	@failed=0; open=0; \
	 listed=$$(grep -c '^$(XTALK_WINDOW_ROW)' $(XTALK_PENDING) 2>/dev/null); \
	 printf '%-8s %-8s %-3s %-5s %4s %9s %9s %10s  %-7s %9s %6s\n' level mode cor check x nominal windowed "win TNS" verdict "bound WNS" "time s"; \
	 for run in $(XTALK_RUNS); do \
	    stem=$(XTALK_OUT)/windows.$$run; \
	    rc=$$(cat $$stem.rc 2>/dev/null || echo missing); \
	    if [ -s $$stem.sum ] && [ -s $$stem.victims.rpt ] && [ -s $$stem.classes ] && { [ "$$rc" = 0 ] || { [ "$$rc" = 1 ] && grep -q '^XTALK MISSED:' $$stem.log; }; }; then \
	        bound=$$(head -1 $(XTALK_OUT)/$$run.sum 2>/dev/null | awk '{print $$6}'); \
	        printf '%s %9s %6s\n' "$$(head -1 $$stem.sum)" "$${bound:--}" "$$(cat $$stem.time)"; \
	    else \
	        $(call xtalk_error,XTALK ERROR) \
	    fi; \
	    $(call xtalk_tally,$(XTALK_WINDOW_ROW)) \
	 done; \
	 for level in $(XTALK_LEVELS); do \
	    for corner in $(XTALK_CORNERS); do \
	       worst=$$(for run in $(XTALK_RUNS); do case $$run in $$level.*.$$corner) head -1 $(XTALK_OUT)/windows.$$run.sum 2>/dev/null;; esac; done | sort -s -g -k7,7 | head -1); \
	       [ -n "$$worst" ] || continue; \
	       set -- $$worst; \
	       echo "$$level $$corner: worst windowed $$4 $$7 ps in $$2; victims:"; \
	       sed -n '4,8p' $(XTALK_OUT)/windows.$$level.$$2.$$corner.victims.rpt | cut -c1-150 | sed 's/^/  /'; \
	       sed 's/^/  /' $(XTALK_OUT)/windows.$$level.$$2.$$corner.classes; \
	    done; \
	 done; \
	 echo "crosstalk windows: $$failed failed among $(words $(XTALK_RUNS)) sessions, $$open open on a listed miss, reports in $(XTALK_OUT)"; \
	 [ $$failed -eq 0 ]
