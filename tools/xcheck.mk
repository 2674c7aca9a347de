# ===========================================================================
# xcheck.mk : unknown-value runs of both levels in the simulator
# ===========================================================================

XCHECK_TOOLS := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
ifndef SIM
include $(XCHECK_TOOLS)/tools.mk
endif

BUILD  ?= build
PYTHON ?= python3

XCHECK_OUT     ?= $(BUILD)/xcheck
XCHECK_RTL     ?= rtl
XCHECK_MODES   ?= func shift capture bist
XCHECK_LEVELS  ?= sce_part sce_top
XCHECK_FLAGS   ?=
XCHECK_SEED    ?= 1
XCHECK_TIMEOUT ?= 600

XCHECK_PART_NETLIST ?= $(BUILD)/sce_part/synth/sce_part.v
XCHECK_TOP_NETLIST  ?= $(BUILD)/sce_top/synth/sce_top.v
XCHECK_STDCELL      ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

.PHONY: xcheck-rtl xcheck-netlist

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

xcheck_rtl_files = $(patsubst rtl/%,$(XCHECK_RTL)/%,$(shell $(PYTHON) -c \
    'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json))

XCHECK_MODELS := $(addprefix -v ,$(wildcard tb/macros/*.sv))
XCHECK_RVT    := $(wildcard $(XCHECK_STDCELL)/asap7sc7p5t_*_RVT_*.v)
XCHECK_ICG    := $(wildcard $(XCHECK_STDCELL)/asap7sc7p5t_SEQ_RVT_*.v)
XCHECK_VT     := $(XCHECK_OUT)/cells/asap7_L.v $(XCHECK_OUT)/cells/asap7_SL.v

# The kit has models of its RVT cells only. The LVT and SLVT cells behave
# alike, so their models are the RVT ones under the other suffix.
$(XCHECK_OUT)/cells/asap7_%.v: $(XCHECK_RVT)
	@mkdir -p $(@D)
	@test -n "$(XCHECK_RVT)" || { echo "xcheck: no cell models in $(XCHECK_STDCELL)"; exit 1; }
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(XCHECK_RVT) > $@

# ---------------------------------------------------------------------------
# One run: $(1) rtl or netlist, $(2) level, $(3) mode, $(4) sources
# ---------------------------------------------------------------------------

XCHECK_SIM = $(SIM) sim --top $(2)_xcheck -nospecify --timescale 1ns/100fs --seed $(XCHECK_SEED) \
    --build-threads $(THREADS) --threads 1 --cache $(XCHECK_OUT)/cache/$(1) \
    tests/xcheck/$(2)_xcheck.sv $(4) +mode=$(3) $(XCHECK_FLAGS)

define xcheck_run
	log=$(XCHECK_OUT)/$(1)/$(2).$(3).log; \
	timeout $(XCHECK_TIMEOUT) $(call XCHECK_SIM,$(1),$(2),$(3),$(4)) > $$log 2>&1; rc=$$?; \
	if [ $$rc -eq 0 ] && grep -q '^XCHECK PASS' $$log && ! grep -q '^XCHECK FAIL' $$log; then \
	    printf '%-8s %-9s %-8s PASS\n' $(1) $(2) $(3); \
	else \
	    printf '%-8s %-9s %-8s FAIL  exit %s, %s\n' $(1) $(2) $(3) $$rc $$log; \
	    grep '^XCHECK FAIL' $$log | head -5 | sed 's/^/    /'; \
	    grep -q '^XCHECK FAIL' $$log || tail -5 $$log | sed 's/^/    /'; \
	    status=1; \
	fi;
endef

# ---------------------------------------------------------------------------
# RTL
# ---------------------------------------------------------------------------

XCHECK_RTL_sce_part = $(call xcheck_rtl_files,sce_part) $(XCHECK_MODELS) $(addprefix -v ,$(XCHECK_ICG))
XCHECK_RTL_sce_top  = $(call xcheck_rtl_files,sce_top) $(XCHECK_MODELS) $(addprefix -v ,$(XCHECK_ICG))

xcheck-rtl:
	@mkdir -p $(XCHECK_OUT)/rtl
	@test -n "$(XCHECK_ICG)" || { echo "xcheck: no cell models in $(XCHECK_STDCELL)"; exit 1; }
	@for file in $(foreach level,$(XCHECK_LEVELS),$(call xcheck_rtl_files,$(level))); do \
	    test -f $$file || { echo "xcheck: missing $$file"; exit 1; }; done
	@status=0; \
	$(foreach level,$(XCHECK_LEVELS),$(foreach mode,$(XCHECK_MODES),\
	    $(call xcheck_run,rtl,$(level),$(mode),$(XCHECK_RTL_$(level))))) \
	exit $$status

# ---------------------------------------------------------------------------
# Synthesized netlists
# ---------------------------------------------------------------------------

# The top netlist leaves the partitions as black boxes, so it runs with the
# partition netlist.
XCHECK_CELLS            = $(addprefix -v ,$(XCHECK_RVT) $(XCHECK_VT))
XCHECK_NETLIST_sce_part = $(XCHECK_PART_NETLIST) $(XCHECK_MODELS) $(XCHECK_CELLS)
XCHECK_NETLIST_sce_top  = $(XCHECK_TOP_NETLIST) $(XCHECK_PART_NETLIST) $(XCHECK_MODELS) $(XCHECK_CELLS)

xcheck-netlist: $(XCHECK_VT)
	@mkdir -p $(XCHECK_OUT)/netlist
	@for file in $(XCHECK_PART_NETLIST) $(if $(filter sce_top,$(XCHECK_LEVELS)),$(XCHECK_TOP_NETLIST)); do \
	    test -f $$file || { echo "xcheck: missing netlist $$file"; exit 1; }; done
	@status=0; \
	$(foreach level,$(XCHECK_LEVELS),$(foreach mode,$(XCHECK_MODES),\
	    $(call xcheck_run,netlist,$(level),$(mode),$(XCHECK_NETLIST_$(level))))) \
	exit $$status
