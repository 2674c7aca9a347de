# ===========================================================================
# scan.mk : scan flush of both levels in the simulator
# ===========================================================================

SCAN_TOOLS := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
ifndef SIM
include $(SCAN_TOOLS)/tools.mk
endif

BUILD     ?= build
PYTHON    ?= python3
FLOW_HOME ?= /opt/orfs/flow

SCAN_OUT          ?= $(BUILD)/scan
SCAN_PART_NETLIST ?= $(BUILD)/sce_part/final/sce_part.v
SCAN_TOP_NETLIST  ?= $(BUILD)/sce_top/final/sce_top.v
SCAN_PART_CHAINS  ?= $(BUILD)/sce_part/scan/chains.txt
SCAN_TOP_CHAINS   ?= $(BUILD)/sce_top/scan/chains.txt
SCAN_STDCELL      ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_TIMEOUT      ?= 300
SCAN_THREADS      ?= 2
SCAN_SEED         ?= 1
SCAN_FLAGS        ?=

.PHONY: scan-flush scan-flush-part scan-flush-top

# ---------------------------------------------------------------------------
# Cell and memory models
# ---------------------------------------------------------------------------

SCAN_MODELS := $(addprefix -v ,$(wildcard tb/macros/*.sv))
SCAN_RVT    := $(wildcard $(SCAN_STDCELL)/asap7sc7p5t_*_RVT_*.v)
SCAN_VT     := $(SCAN_OUT)/cells/asap7_L.v $(SCAN_OUT)/cells/asap7_SL.v
SCAN_CELLS   = $(addprefix -v ,$(SCAN_RVT) $(SCAN_VT))

# The kit models its RVT cells only. The LVT and SLVT cells behave alike, so
# their models are the RVT ones under the other suffix.
$(SCAN_OUT)/cells/asap7_%.v: $(SCAN_RVT)
	@mkdir -p $(@D)
	@test -n "$(SCAN_RVT)" || { echo "scan flush: no cell models in $(SCAN_STDCELL)"; exit 1; }
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(SCAN_RVT) > $@

# ---------------------------------------------------------------------------
# One level: $(1) level, $(2) netlists, $(3) chain files, $(4) label
# ---------------------------------------------------------------------------

# The cell models run without their specify blocks, so every cell switches
# in zero time and the clock reaches each flop within the same time step.
SCAN_SIM = $(SIM) sim --top $(1)_scan -nospecify --timescale 1ns/100fs --seed $(SCAN_SEED) \
    --build-threads $(SCAN_THREADS) --threads 1 --cache $(SCAN_OUT)/cache/$(1) \
    tests/scan/$(1)_scan.sv tests/scan/scan_flush.sv $(2) $(SCAN_MODELS) $(SCAN_CELLS) \
    +chains=$(SCAN_OUT)/$(1)/chains.expect +label=$(4) $(SCAN_FLAGS)

SCAN_EXPECT_sce_part = --chains $(SCAN_PART_CHAINS)
SCAN_EXPECT_sce_top  = --chains $(SCAN_TOP_CHAINS) --part-chains $(SCAN_PART_CHAINS)

define scan_flush_level
	dir=$(SCAN_OUT)/$(1); log=$$dir/flush.log; mkdir -p $$dir; rm -f $$log $$dir/chains.expect; \
	echo "$(1): $(3) on $(2)"; \
	missing=""; \
	for file in $(2) $(3) $(SCAN_RVT) $(SCAN_VT) tests/scan/$(1)_scan.sv; do \
	    test -f $$file || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then \
	    echo "$(1): missing$$missing"; \
	    echo "$(1): fail"; status=1; \
	elif ! $(PYTHON) scripts/scan_flush.py expect --level $(1) $(SCAN_EXPECT_$(1)) \
	        --out $$dir/chains.expect > $$dir/expect.log 2>&1; then \
	    sed 's/^/    /' $$dir/expect.log; \
	    echo "$(1): fail, chain files unusable"; status=1; \
	else \
	    head -1 $$dir/expect.log; \
	    start=$$(date +%s); \
	    timeout $(SCAN_TIMEOUT) $(call SCAN_SIM,$(1),$(2),$(3),$(4)) > $$log 2>&1; rc=$$?; \
	    grep '^SCAN $(4) ' $$log; \
	    if [ $$rc -eq 0 ] && grep -qx 'SCAN FLUSH PASS' $$log && ! grep -q '^SCAN FLUSH FAIL' $$log; then \
	        echo "$(1): pass in $$(( $$(date +%s) - start )) s"; \
	    else \
	        [ $$rc -eq 124 ] && echo "$(1): time-out after $(SCAN_TIMEOUT) s"; \
	        grep '^SCAN FLUSH FAIL' $$log | sed 's/^/    /'; \
	        grep -q '^SCAN $(4) ' $$log || tail -5 $$log | sed 's/^/    /'; \
	        echo "$(1): fail, exit $$rc, $$log"; status=1; \
	    fi; \
	fi;
endef

# The top netlist leaves the partitions as black boxes, so it runs with the
# partition netlist.
SCAN_LEVEL_sce_part = $(call scan_flush_level,sce_part,$(SCAN_PART_NETLIST),$(SCAN_PART_CHAINS),chain)
SCAN_LEVEL_sce_top  = $(call scan_flush_level,sce_top,$(SCAN_TOP_NETLIST) $(SCAN_PART_NETLIST),$(SCAN_TOP_CHAINS) $(SCAN_PART_CHAINS),channel)

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

scan_verdict = if [ $$status -eq 0 ]; then echo "SCAN FLUSH PASS"; else echo "SCAN FLUSH FAIL"; fi; exit $$status

scan-flush-part: $(SCAN_VT)
	@status=0; $(SCAN_LEVEL_sce_part) $(scan_verdict)

scan-flush-top: $(SCAN_VT)
	@status=0; $(SCAN_LEVEL_sce_top) $(scan_verdict)

scan-flush: $(SCAN_VT)
	@status=0; $(SCAN_LEVEL_sce_part) $(SCAN_LEVEL_sce_top) $(scan_verdict)
