#!/usr/bin/env bash
# ============================================================================
# frozen_cases.sh : check_frozen.tcl against good and faulty inputs
# ============================================================================

set -u

build=${BUILD:-build}
stage=${FROZEN_CASE_STAGE:-6_final}
start=$build/rdc_lane/$stage.odb
cases=tests/cases/frozen
out=$build/checks/frozen_cases
rm -rf "$out"
mkdir -p "$out"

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

# $1 case, $2 final database
check() {
    FROZEN_LEVEL=lane FROZEN_START=$start FROZEN_FINAL=$2 \
        openroad -no_init -no_splash -exit scripts/check_frozen.tcl > $out/$1.log 2>&1
}

# $1 case, $2 item that must fail
expect() {
    if [ "$(tail -1 $out/$1.log | grep -c ', 0 failed$')" = 1 ]; then
        note fail "$1: check_frozen passed a faulty input"
    elif grep -q "^FAIL $2:" $out/$1.log; then
        note pass "$1: $(grep "^FAIL $2:" $out/$1.log)"
    else
        note fail "$1: $2 did not fail, see $out/$1.log"
    fi
}

# ----------------------------------------------------------------------------
# The start database against itself passes
# ----------------------------------------------------------------------------

check same $start
if [ "$(tail -1 $out/same.log | grep -c ', 0 failed$')" = 1 ]; then
    note pass "same: $(grep -c '^PASS' $out/same.log) items pass"
else
    note fail "same: $(grep '^FAIL' $out/same.log | head -2 | tr '\n' ' ')"
fi

# ----------------------------------------------------------------------------
# Each fault fails its item
# ----------------------------------------------------------------------------

for fault in grid_strap macro_moved; do
    item=$(sed -n 's/^# expect: //p' $cases/$fault.tcl)
    if CASE_IN=$start CASE_DB=$out/$fault.odb \
        openroad -no_init -no_splash -exit $cases/$fault.tcl > $out/$fault.build.log 2>&1; then
        check $fault $out/$fault.odb
        expect $fault $item
    else
        note fail "$fault: the fault was not applied, see $out/$fault.build.log"
    fi
done

check no_final $out/none.odb
expect no_final run

echo "frozen cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
