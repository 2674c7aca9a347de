# ===========================================================================
# netsim.mk : BIST and unknown-value runs on the layout netlists
# ===========================================================================

NETSIM_TOOLS := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
ifndef SIM
include $(NETSIM_TOOLS)/tools.mk
endif

BUILD     ?= build
FLOW_HOME ?= /opt/orfs/flow

NETSIM_OUT          ?= $(BUILD)/netsim
NETSIM_PART_NETLIST ?= $(BUILD)/sce_part/final/sce_part.v
NETSIM_TOP_NETLIST  ?= $(BUILD)/sce_top/final/sce_top.v
NETSIM_PART_CHAINS  ?= $(BUILD)/sce_part/scan/chains.txt
NETSIM_TOP_CHAINS   ?= $(BUILD)/sce_top/scan/chains.txt
NETSIM_STDCELL      ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
NETSIM_THREADS      ?= 2
NETSIM_SEED         ?= 1
NETSIM_TIMEOUT      ?= 1800
NETSIM_FLAGS        ?=

# Faulty macro of the fault run and its bit in BIST_STATUS
NETSIM_FAULT_MACRO  ?= u_part2.u_img1
NETSIM_FAULT_BIT    ?= 19
NETSIM_STUCK_BIT    ?= 17

.PHONY: netlist-bist netlist-bist-fault netlist-xcheck

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

NETSIM_BENCH  := tests/netlist/sce_top_bist.sv
NETSIM_MODELS := $(wildcard tb/macros/*.sv)
NETSIM_STUCK  := tests/netlist/fakeram_256x64_stuck.sv
NETSIM_RVT    := $(wildcard $(NETSIM_STDCELL)/asap7sc7p5t_*_RVT_*.v)
NETSIM_VT     := $(NETSIM_OUT)/cells/asap7_L.v $(NETSIM_OUT)/cells/asap7_SL.v
NETSIM_CELLS   = $(addprefix -v ,$(NETSIM_RVT) $(NETSIM_VT))

# The kit models its RVT cells only, so the LVT and SLVT cells take the RVT
# models under their own suffix.
$(NETSIM_OUT)/cells/asap7_%.v: $(NETSIM_RVT)
	@mkdir -p $(@D)
	@test -n "$(NETSIM_RVT)" || { echo "netsim: no cell models in $(NETSIM_STDCELL)"; exit 1; }
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(NETSIM_RVT) > $@

netsim_require = for file in $(1); do \
    test -s $$file || { echo "netsim: missing $$file"; exit 1; }; done

# ---------------------------------------------------------------------------
# BIST through the TAP
# ---------------------------------------------------------------------------

NETSIM_FAULT_MODELS = $(filter-out %/fakeram_256x64.sv,$(NETSIM_MODELS)) $(NETSIM_STUCK)
NETSIM_FAULT_ARGS   = +stuck_macro=$(NETSIM_FAULT_MACRO).u_mem +stuck_bit=$(NETSIM_STUCK_BIT)

# $(1) macro models, $(2) plusargs
NETSIM_BIST_SIM = $(SIM) sim --top sce_top_bist -nospecify --timescale 1ns/100fs --seed $(NETSIM_SEED) \
    --build-threads $(NETSIM_THREADS) --threads 1 --cache $(NETSIM_OUT)/cache \
    $(NETSIM_BENCH) $(NETSIM_TOP_NETLIST) $(NETSIM_PART_NETLIST) \
    $(addprefix -v ,$(1)) $(NETSIM_CELLS) $(2) $(NETSIM_FLAGS)

# $(1) log, $(2) macro models, $(3) plusargs. The exit code is left in the
# log's .rc file for the verdict.
define netsim_bist_run
	@mkdir -p $(NETSIM_OUT)
	@$(call netsim_require,$(NETSIM_TOP_NETLIST) $(NETSIM_PART_NETLIST) $(NETSIM_BENCH) $(2))
	@start=$$(date +%s); \
	timeout $(NETSIM_TIMEOUT) $(call NETSIM_BIST_SIM,$(2),$(3)) > $(1) 2>&1; rc=$$?; \
	echo $$rc > $(1).rc; \
	echo "netsim: $(notdir $(1)) exit $$rc after $$(( $$(date +%s) - start )) s"; \
	[ $$rc -ne 124 ] || echo "netsim: time-out after $(NETSIM_TIMEOUT) s"; \
	grep -E '^(FIGURE|NETSIM (BIST_STATUS|FAIL|PASS))|^NETSIM +[0-9]+ .* fail$$' $(1) | sed 's/^/    /' || true
endef

netlist-bist: $(NETSIM_VT)
	$(call netsim_bist_run,$(NETSIM_OUT)/bist.log,$(NETSIM_MODELS))
	@log=$(NETSIM_OUT)/bist.log; \
	if [ "$$(cat $$log.rc)" -eq 0 ] && grep -q '^NETSIM PASS' $$log && grep -q '^FIGURE bist_cycles' $$log \
	   && ! grep -q '^NETSIM FAIL' $$log; then \
	    echo "netlist-bist: PASS"; \
	else \
	    echo "netlist-bist: FAIL, see $$log"; tail -5 $$log | sed 's/^/    /'; exit 1; \
	fi

# One macro model is replaced by a copy with a stuck bit. The run must fail,
# with that macro's bit alone set in BIST_STATUS.
netlist-bist-fault: $(NETSIM_VT)
	$(call netsim_bist_run,$(NETSIM_OUT)/bist_fault.log,$(NETSIM_FAULT_MODELS),$(NETSIM_FAULT_ARGS))
	@log=$(NETSIM_OUT)/bist_fault.log; rc=$$(cat $$log.rc); \
	expected=$$(printf '%07x' $$(( 1 << $(NETSIM_FAULT_BIT) ))); \
	if [ $$rc -ne 0 ] && [ $$rc -ne 124 ] && grep -q '^MACRO .* stuck at' $$log \
	   && grep -q "^NETSIM BIST_STATUS .* FAIL $$expected\$$" $$log && ! grep -q '^NETSIM PASS' $$log; then \
	    echo "netlist-bist-fault: PASS, the run failed with FAIL bits $$expected alone"; \
	else \
	    echo "netlist-bist-fault: FAIL, expected a failing run with FAIL bits $$expected, see $$log"; \
	    tail -5 $$log | sed 's/^/    /'; exit 1; \
	fi

# ---------------------------------------------------------------------------
# Unknown-value runs
# ---------------------------------------------------------------------------

# Shift cycles that fill the longest chain. A block element counts with the
# length of the partition chain that it stands for, and a lockup latch adds
# no cycle.
netsim_scan_length = awk '/^chain/ {chain++; next} $$1 ~ /^[0-9]+$$/ {cells[chain] += $$3} \
    END {for (c in cells) if (cells[c] > longest) longest = cells[c]; print longest + 0}' $(1)

# The levels run one at a time, so that each gets its own chain length.
netlist-xcheck:
	@$(call netsim_require,$(NETSIM_PART_NETLIST) $(NETSIM_TOP_NETLIST) $(NETSIM_PART_CHAINS) $(NETSIM_TOP_CHAINS))
	@part_length=$$($(call netsim_scan_length,$(NETSIM_PART_CHAINS))); \
	top_length=$$($(call netsim_scan_length,$(NETSIM_TOP_CHAINS))); \
	[ "$$part_length" -gt 0 ] && [ "$$top_length" -gt 0 ] || { echo "netsim: no chains read"; exit 1; }; \
	echo "netsim: longest chains $$part_length (sce_part) and $$top_length (sce_top) shift cycles"; \
	start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory -f $(NETSIM_TOOLS)/xcheck.mk xcheck-netlist \
	    THREADS=$(NETSIM_THREADS) XCHECK_STDCELL=$(NETSIM_STDCELL) XCHECK_OUT=$(NETSIM_OUT)/xcheck \
	    XCHECK_LEVELS=sce_part XCHECK_PART_NETLIST=$(NETSIM_PART_NETLIST) \
	    XCHECK_FLAGS="+scan_length=$$part_length $(NETSIM_FLAGS)" || status=1; \
	$(MAKE) --no-print-directory -f $(NETSIM_TOOLS)/xcheck.mk xcheck-netlist \
	    THREADS=$(NETSIM_THREADS) XCHECK_STDCELL=$(NETSIM_STDCELL) XCHECK_OUT=$(NETSIM_OUT)/xcheck \
	    XCHECK_LEVELS=sce_top XCHECK_PART_NETLIST=$(NETSIM_PART_NETLIST) XCHECK_TOP_NETLIST=$(NETSIM_TOP_NETLIST) \
	    XCHECK_FLAGS="+scan_length=$$top_length $(NETSIM_FLAGS)" || status=1; \
	echo "netlist-xcheck: $$( [ $$status -eq 0 ] && echo PASS || echo FAIL ) after $$(( $$(date +%s) - start )) s"; \
	exit $$status
