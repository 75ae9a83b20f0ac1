#!/usr/bin/env bash
# ============================================================================
# scan_cases.sh : check_scan.tcl against good and faulty netlists
# ============================================================================

set -u

build=${BUILD:-build}
stage=${SCAN_STAGE:-3_place}
cases=tests/cases/scan
out=$build/checks/scan_cases
rm -rf "$out"
mkdir -p "$out"

lane_netlist=$build/rdc_lane/$stage.v
lane_chains=$build/rdc_lane/scan_chains.txt
top_netlist=$build/rdc_top/$stage.v
top_chains=$build/rdc_top/scan_chains.txt

passed=0
failed=0

note() {
    if [ "$1" = pass ]; then
        passed=$((passed + 1))
        echo "PASS $2"
    else
        failed=$((failed + 1))
        echo "FAIL $2"
    fi
}

# $1 case name, $2 level, $3 netlist, $4 chain record. The top runs with lane
# stubs, so each case takes a few minutes, and all run at once.
check() {
    SCAN_LEVEL=$2 SCAN_NETLIST=$3 SCAN_CHAINS=$4 SCAN_LANE_MODE=stub \
    SCAN_LANE_NETLIST=$lane_netlist SCAN_LANE_CHAINS=$lane_chains SCAN_WORK=$out/$1 \
        tclsh scripts/check_scan.tcl > $out/$1.log 2>&1
    echo $? > $out/$1.status
}

for path in $lane_netlist $lane_chains $top_netlist $top_chains; do
    if [ ! -f "$path" ]; then
        note fail "inputs: no file $path"
        echo "scan cases: $passed passed, $failed failed"
        exit 1
    fi
done

# ----------------------------------------------------------------------------
# Faults applied to copies
# ----------------------------------------------------------------------------

faults=()
for script in $cases/lane_*.tcl $cases/top_*.tcl; do
    name=$(basename "$script" .tcl)
    level=${name%%_*}
    if [ "$level" = lane ]; then
        netlist=$lane_netlist chains=$lane_chains
    else
        netlist=$top_netlist chains=$top_chains
    fi
    if ! CASE_IN=$netlist CASE_CHAINS=$chains CASE_OUT=$out/$name.v tclsh "$script" > $out/$name.edit.log 2>&1; then
        note fail "$name: the fault was not applied, see $out/$name.edit.log"
        continue
    fi
    faults+=("$name")
    check "$name" "$level" $out/$name.v "$chains" &
done

check lane lane "$lane_netlist" "$lane_chains" &
check top top "$top_netlist" "$top_chains" &
wait

# ----------------------------------------------------------------------------
# Good netlists pass
# ----------------------------------------------------------------------------

for level in lane top; do
    if [ "$(cat $out/$level.status)" = 0 ]; then
        note pass "$level: $(tail -1 $out/$level.log)"
    else
        note fail "$level: $(grep '^FAIL' $out/$level.log | head -3 | tr '\n' ' ')"
    fi
done

# ----------------------------------------------------------------------------
# Each fault fails its item
# ----------------------------------------------------------------------------

for name in "${faults[@]}"; do
    item=$(sed -n 's/^# expect: //p' $cases/$name.tcl)
    if [ -z "$item" ]; then
        note fail "$name: no expect line"
    elif [ "$(cat $out/$name.status)" = 0 ]; then
        note fail "$name: check_scan passed a faulty netlist"
    elif grep -q "^FAIL $item:" $out/$name.log; then
        note pass "$name: $(grep "^FAIL $item:" $out/$name.log)"
    else
        note fail "$name: $item did not fail, see $out/$name.log"
    fi
done

echo "scan cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
