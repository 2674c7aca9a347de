# ===========================================================================
# unit.mk : unit benches of the bus, TAP and memory BIST
# ===========================================================================

UNIT_BENCHES := ahb_cfg tap mbist bist_tap

.PHONY: unit

unit:
	@mkdir -p $(BUILD)/unit
	@status=0; \
	for bench in $(UNIT_BENCHES); do \
	    $(SIM) sim -f tests/unit/$$bench.f --timescale 1ns/1ps --top $${bench}_tb \
	        > $(BUILD)/unit/$$bench.log 2>&1; \
	    tail -1 $(BUILD)/unit/$$bench.log | grep -qx 'BENCH PASS' || status=1; \
	    printf '%-10s %s\n' $$bench "$$(tail -1 $(BUILD)/unit/$$bench.log)"; \
	done; \
	exit $$status
