#!/usr/bin/env bash
# ============================================================================
# fourstate_cases.sh : check_fourstate.tcl on the RTL and on patched copies
# ============================================================================

set -u

build=${BUILD:-build}
cases=tests/cases/fourstate
out=$build/checks/fourstate_cases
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

# ----------------------------------------------------------------------------
# The RTL passes
# ----------------------------------------------------------------------------

if FOURSTATE_WORK=$out/rtl tclsh scripts/check_fourstate.tcl > $out/rtl.log 2>&1; then
    note pass "rtl: $(grep '^PASS' $out/rtl.log)"
else
    note fail "rtl: $(grep '^FAIL' $out/rtl.log | head -3 | tr '\n' ' ')"
fi

# ----------------------------------------------------------------------------
# Each patch leaves an output unknown
# ----------------------------------------------------------------------------

for patch in $cases/*.patch; do
    name=$(basename "$patch" .patch)
    signal=$(sed -n 's/^# expect: //p' "$patch")
    FOURSTATE_WORK=$out/$name FOURSTATE_PATCH=$patch tclsh scripts/check_fourstate.tcl > $out/$name.log 2>&1
    status=$?
    if [ -z "$signal" ]; then
        note fail "$name: no expect line"
    elif [ $status = 0 ]; then
        note fail "$name: check_fourstate passed a design with an unreset flop"
    elif grep -q "^FAIL fourstate: $signal " $out/$name.log; then
        note pass "$name: $(grep "^FAIL fourstate: $signal " $out/$name.log)"
    else
        note fail "$name: $signal was not reported, see $out/$name.log"
    fi
done

echo "fourstate cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
