# ===========================================================================
# Makefile : Coney-SCE build, test and sign-off
# ===========================================================================

BUILD   ?= build
PYTHON  ?= python3
SIGNOFF ?= signoff
LANES   ?= 24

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
# is open. The closing line counts the steps.
CI_STEPS ?= model-test unit ci-bench-part ci-bench-top xcheck-rtl synth eqcheck layout \
            ci-early-part ci-early-top check-floorplan flow-gate $(SIGNOFF_STEPS)

.PHONY: ci ci-bench-part ci-bench-top ci-early-part ci-early-top

ci:
	@mkdir -p $(BUILD)/ci
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step > $(BUILD)/ci/$$step.log 2>&1; then \
	        passed=$$((passed + 1)); verdict=PASS; \
	    else \
	        failed=$$((failed + 1)); verdict=FAIL; \
	    fi; \
	    printf '%-4s %-16s %5d s\n' $$verdict $$step $$(( $$(date +%s) - start )); \
	    [ $$verdict = PASS ] || tail -25 $(BUILD)/ci/$$step.log; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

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
SIGNOFF_STEPS ?= signoff-part signoff-top flat-timing check-layout ir-sum scan-flush \
                 netlist-bist netlist-bist-fault netlist-xcheck eqcheck-final

.PHONY: signoff signoff-part signoff-top

signoff-part: layout-part
	$(SIGNOFF) run signoff/sce_part.toml --out $(BUILD)/signoff/sce_part

signoff-top: layout-top
	$(SIGNOFF) run signoff/sce_top.toml --out $(BUILD)/signoff/sce_top

signoff:
	@$(MAKE) --no-print-directory ci CI_STEPS="layout $(SIGNOFF_STEPS)"
