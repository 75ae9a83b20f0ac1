#!/usr/bin/env bash
# ============================================================================
# b0_load_cases.sh : the B0 load summary on faulty session outputs
# ============================================================================

set -u

build=${BUILD:-build}
cases=tests/cases/b0_load
out=$build/checks/b0_load_cases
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

# $1 case, $2 text of the FAIL line that the summary must give
expect() {
    B0_STEP=summary B0_OUT=$out/$1 tclsh scripts/b0_load.tcl > $out/$1.log 2>&1
    status=$?
    if [ $status = 0 ]; then
        note fail "$1: the summary passed a faulty input"
    elif grep -q "^FAIL b0/$2" $out/$1.log; then
        note pass "$1: $(grep -m1 "^FAIL b0/$2" $out/$1.log)"
    else
        note fail "$1: no FAIL b0/$2, see $out/$1.log"
    fi
}

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

bash $cases/over_share.sh $out/over_share
expect over_share "lane/load"

# A session that left no output
bash $cases/over_share.sh $out/missing_session
rm $out/missing_session/flat_shift_ff.hold
expect missing_session "summary: no session output"

echo "b0 load cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
