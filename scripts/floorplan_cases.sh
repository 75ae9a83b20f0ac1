#!/usr/bin/env bash
# ============================================================================
# floorplan_cases.sh : check_floorplan.tcl against good and faulty cases
# ============================================================================

set -u

cases=tests/cases/floorplan
out=${BUILD:-build}/signoff_cfg/floorplan_cases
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

check() {
    FLOORPLAN_LEVEL=$1 FLOORPLAN_DB=$2 openroad -no_init -exit scripts/check_floorplan.tcl > "$3" 2>&1
}

# ----------------------------------------------------------------------------
# Good cases pass
# ----------------------------------------------------------------------------

for level in lane top; do
    if ! CASE_DB=$out/$level.odb openroad -no_init -exit $cases/build_$level.tcl > $out/build_$level.log 2>&1; then
        note fail "$level case: build failed, see $out/build_$level.log"
        continue
    fi
    if check $level $out/$level.odb $out/$level.log; then
        note pass "$level case: $(tail -1 $out/$level.log)"
    else
        note fail "$level case: $(grep '^FAIL' $out/$level.log | head -3 | tr '\n' ' ')"
    fi
done

# ----------------------------------------------------------------------------
# Each fault fails its item
# ----------------------------------------------------------------------------

for script in $cases/lane_*.tcl $cases/top_*.tcl; do
    name=$(basename "$script" .tcl)
    level=${name%%_*}
    item=$(sed -n 's/^# expect: //p' "$script")
    if [ -z "$item" ]; then
        note fail "$name: no expect line"
        continue
    fi
    if ! CASE_IN=$out/$level.odb CASE_DB=$out/$name.odb openroad -no_init -exit "$script" > $out/$name.build.log 2>&1; then
        note fail "$name: the fault was not applied, see $out/$name.build.log"
        continue
    fi
    if check $level $out/$name.odb $out/$name.log; then
        note fail "$name: check_floorplan passed a faulty database"
    elif grep -q "^FAIL $item:" $out/$name.log; then
        note pass "$name: $(grep "^FAIL $item:" $out/$name.log)"
    else
        note fail "$name: $item did not fail, see $out/$name.log"
    fi
done

echo "floorplan cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
