# ===========================================================================
# Makefile : Coney-SCE build, test and sign-off
# ===========================================================================

BUILD   ?= build
PYTHON  ?= python3
SIGNOFF ?= signoff
LANES   ?= 32

include tools/tools.mk
include tools/synth.mk
-include tools/pnr.mk
-include flow/flow.mk
include tools/unit.mk
include tools/xcheck.mk
include tools/scan.mk
include tools/netsim.mk
-include scripts/checks.mk

.PHONY: all cases model-test bench bench-part bench-top unit part-regress ci signoff clean

all: bench

# ---------------------------------------------------------------------------
# Reference model and cases
# ---------------------------------------------------------------------------

cases:
	$(PYTHON) model/gen_cases.py --lanes $(LANES)

model-test:
	$(PYTHON) model/test_model.py

# ---------------------------------------------------------------------------
# Testbenches through the sign-off command
# ---------------------------------------------------------------------------

bench: bench-part bench-top

bench-part:
	$(SIGNOFF) run signoff/sce_part.toml --only lock,design,bench --out $(BUILD)/signoff/bench_sce_part

bench-top:
	$(SIGNOFF) run signoff/sce_top.toml --only lock,design,bench --out $(BUILD)/signoff/bench_sce_top

part-regress:
	bash scripts/part_regress.sh

clean:
	rm -rf $(BUILD)/*

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

# Every step runs, also after a failure, so that one landing shows all that
# is open. The steps that need no layout run in a lane of their own beside
# the layout, and print once the main lane ends. The closing line counts the
# steps of both.
#
# CI checks what each landing must keep: the testbenches with coverage and
# mutants at both levels, and the flow at full size through detailed routing
# at both levels, gated on its placed and routed reports, with the early
# sign-off of each placed level, the floorplan, the scan chains, and the
# equivalence of the last netlist of the flow with the RTL. The whole
# sign-off run of each level and the project's own sign-off scripts run in
# make signoff alone.
CI_SIDE_STEPS ?= model-test unit ci-bench-part ci-bench-top xcheck-rtl flow-gate-test
CI_STEPS      ?= synth eqcheck layout ci-early-part ci-early-top check-floorplan flow-gate scan-flush eqcheck-final

.PHONY: ci ci-lane ci-bench-part ci-bench-top ci-early-part ci-early-top

ci:
	@mkdir -p $(BUILD)/ci
	@rm -f $(BUILD)/ci/side.out $(BUILD)/ci/side.count $(BUILD)/ci/main.count
	@( $(MAKE) --no-print-directory ci-lane CI_LANE="$(CI_SIDE_STEPS)" CI_COUNT=$(BUILD)/ci/side.count \
	     > $(BUILD)/ci/side.out 2>&1 ) & side=$$!; \
	 $(MAKE) --no-print-directory ci-lane CI_LANE="$(CI_STEPS)" CI_COUNT=$(BUILD)/ci/main.count; \
	 wait $$side; \
	 echo "steps beside the layout:"; cat $(BUILD)/ci/side.out; \
	 passed=0; failed=0; \
	 for count in $(BUILD)/ci/main.count $(BUILD)/ci/side.count; do \
	    if [ -s $$count ]; then read p f < $$count; else p=0; f=1; echo "no count in $$count"; fi; \
	    passed=$$((passed + p)); failed=$$((failed + f)); \
	 done; \
	 echo "$$passed passed, $$failed failed"; \
	 [ $$failed -eq 0 ]

ci-lane:
	@passed=0; failed=0; \
	for step in $(CI_LANE); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step > $(BUILD)/ci/$$step.log 2>&1; then \
	        passed=$$((passed + 1)); verdict=PASS; \
	    else \
	        failed=$$((failed + 1)); verdict=FAIL; \
	    fi; \
	    printf '%-4s %-16s %5d s\n' $$verdict $$step $$(( $$(date +%s) - start )); \
	    [ $$verdict = PASS ] || tail -25 $(BUILD)/ci/$$step.log; \
	done; \
	echo "$$passed $$failed" > $(CI_COUNT)

ci-bench-part:
	$(SIGNOFF) run signoff/sce_part.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_sce_part

ci-bench-top:
	$(SIGNOFF) run signoff/sce_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_sce_top

ci-early-part: layout-part
	$(SIGNOFF) run signoff/sce_part.toml --early $(BUILD)/sce_part/pnr/6_detail_place.def --out $(BUILD)/signoff/early_sce_part

ci-early-top: layout-top
	$(SIGNOFF) run signoff/sce_top.toml --early $(BUILD)/sce_top/pnr/6_detail_place.def --out $(BUILD)/signoff/early_sce_top

# ---------------------------------------------------------------------------
# Sign-off of the routed layouts
# ---------------------------------------------------------------------------

# The whole sign-off of each level, then the project's own checks of what it
# does not measure. The top's run reads the partition's, so the partition
# goes first, and signoff-top alone reads the last one. A level whose failing
# items all stand in signoff/pending ends OPEN, which exits 0.
SIGNOFF_STEPS ?= signoff-part signoff-top flat-timing crosstalk check-layout ir-sum scan-flush \
                 netlist-bist netlist-bist-fault netlist-xcheck eqcheck-final eqcheck-capture handoff \
                 integration-trial

.PHONY: signoff signoff-part signoff-top

# SIGNOFF_FLAGS=--record writes the figures of both runs to runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff-part: layout-part
	$(SIGNOFF) run signoff/sce_part.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/sce_part

signoff-top: layout-top
	$(SIGNOFF) run signoff/sce_top.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/sce_top

signoff:
	@$(MAKE) --no-print-directory ci CI_STEPS="layout $(SIGNOFF_STEPS)" CI_SIDE_STEPS=

# The release bars of both levels, on the layouts and sign-off runs that
# make signoff left. Each run has a folder of its own, so the top's still
# reads the partition's sign-off run.
.PHONY: release-bars
release-bars:
	$(SIGNOFF) run signoff/sce_part.toml --release --out $(BUILD)/signoff/release_sce_part
	$(SIGNOFF) run signoff/sce_top.toml --release --out $(BUILD)/signoff/release_sce_top
