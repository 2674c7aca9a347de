#!/usr/bin/env bash
# ===========================================================================
# flow_gate_cases.sh : the flow gate on good and faulty scratch reports
# ===========================================================================
#
# bash tests/checks/flow_gate_cases.sh OUT
#
# Writes a scratch build of one level with a clean placed and routed report
# and its logs, then one faulty copy for each bar of the gate. The clean
# copy must pass; each faulty one must fail on the key that it names. Exits
# 1 if any verdict is not the expected one.

set -u
out=${1:?usage: flow_gate_cases.sh OUT}
gate=$(dirname "$0")/../../scripts/flow_gate.tcl
rm -rf "$out"
mkdir -p "$out"

# $1 folder: a level 'blk' whose reports meet every bar
clean() {
    mkdir -p "$1/blk/reports" "$1/blk/logs"
    printf '%-24s %s\n' stage 6_detail_place setup_wns_ps 10.0 setup_tns_ps 0.0 \
        unconstrained_endpoints 0 illegal_macros 0 unconnected_supply_pins 0 > "$1/blk/reports/6_detail_place.gate"
    printf '%-24s %s\n' stage 9_detail_route setup_wns_ps 5.0 setup_tns_ps 0.0 hold_wns_ps 3.0 \
        unconstrained_endpoints 0 illegal_macros 0 unconnected_supply_pins 0 unrouted_nets 0 \
        router_drc_violations 0 > "$1/blk/reports/9_detail_route.gate"
    for stage in 6_detail_place 7_cts 8_global_route 9_detail_route; do
        echo "[INFO] $stage done" > "$1/blk/logs/$stage.log"
    done
    : > "$1/blk/pending"
}

# $1 folder: the clean level with a routed stage after detailed routing
# (the top's RTL ECO), whose report meets every bar
eco_stage() {
    sed 's/^stage .*/stage                    9_rtl_eco/' "$1/blk/reports/9_detail_route.gate" > "$1/blk/reports/9_rtl_eco.gate"
    echo "[INFO] 9_rtl_eco done" > "$1/blk/logs/9_rtl_eco.log"
}

# $1 case, $2 expected exit (0 or 1), $3 key that must FAIL (or - for none),
# $4 a command run in the case's folder to spoil it, $5 the level as the
# gate is told it (default blk)
failed=0
run_case() {
    local dir=$out/$1
    clean "$dir"
    (cd "$dir" && eval "$4")
    tclsh "$gate" "$dir" "$dir/blk/pending" "${5:-blk}" > "$dir/gate.log" 2>&1
    local rc=$?
    local verdict=PASS
    [ $rc -eq "$2" ] || verdict=FAIL
    if [ "$3" != - ]; then grep -q "^FAIL  $3 " "$dir/gate.log" || verdict=FAIL; fi
    [ $verdict = PASS ] || failed=$((failed + 1))
    printf '%-4s  %-20s exit %d  %s\n' $verdict "$1" $rc "$(grep -m1 '^FAIL' "$dir/gate.log" | cut -c1-90)"
}

r=blk/reports/9_detail_route.gate
run_case clean          0 -                            ':'
run_case placed-setup   1 flow-blk-setup               "sed -i 's/^setup_wns_ps .*/setup_wns_ps -1.5/' blk/reports/6_detail_place.gate"
run_case routed-setup   1 flow-blk-routed-setup        "sed -i 's/^setup_wns_ps .*/setup_wns_ps -0.2/' $r"
run_case routed-hold    1 flow-blk-routed-hold         "sed -i 's/^hold_wns_ps .*/hold_wns_ps -4.0/' $r"
run_case unconstrained  1 flow-blk-routed-unconstrained "sed -i 's/^unconstrained_endpoints .*/unconstrained_endpoints 2/' $r"
run_case unmatched      1 flow-blk-routed-unmatched    "echo '[WARNING STA-0366] port foo not found.' >> blk/logs/7_cts.log"
run_case macros         1 flow-blk-routed-macros       "sed -i 's/^illegal_macros .*/illegal_macros 1 u_ram:overlaps:u_rom/' $r"
run_case supply         1 flow-blk-routed-supply       "sed -i 's/^unconnected_supply_pins .*/unconnected_supply_pins 1 u_x\\/VDD/' $r"
run_case unrouted       1 flow-blk-routed-unrouted     "sed -i 's/^unrouted_nets .*/unrouted_nets 1 n42/' $r"
run_case router-drc     1 flow-blk-routed-drc          "sed -i 's/^router_drc_violations .*/router_drc_violations 3/' $r"
run_case no-drc-report  1 flow-blk-routed-report       "sed -i 's/^router_drc_violations .*/router_drc_violations -1/' $r"
run_case no-hold        1 flow-blk-routed-report       "sed -i '/^hold_wns_ps/d' $r"
run_case no-log         1 flow-blk-routed-report       "rm blk/logs/8_global_route.log"
run_case bad-number     1 flow-blk-routed-report       "sed -i 's/^setup_wns_ps .*/setup_wns_ps n\\/a/' $r"
run_case pending-hold   0 -                            "sed -i 's/^hold_wns_ps .*/hold_wns_ps -4.0/' $r; echo 'flow-blk-routed-hold  a listed miss' > blk/pending"
run_case stale-pending  1 flow-blk-routed-hold         "echo 'flow-blk-routed-hold  a listed miss' > blk/pending"

# A level whose last stage starts from the RTL ECO is gated on that stage.
e=blk/reports/9_rtl_eco.gate
run_case eco-clean      0 -                            "eco_stage ." blk:9_rtl_eco
run_case eco-setup      1 flow-blk-routed-setup        "eco_stage .; sed -i 's/^setup_wns_ps .*/setup_wns_ps -0.2/' $e" blk:9_rtl_eco
run_case eco-no-report  1 flow-blk-routed-report       ':' blk:9_rtl_eco
run_case eco-no-log     1 flow-blk-routed-report       "eco_stage .; rm blk/logs/9_rtl_eco.log" blk:9_rtl_eco

echo "flow gate cases: $failed failed"
[ $failed -eq 0 ]
