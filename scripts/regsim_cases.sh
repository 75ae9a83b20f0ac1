#!/usr/bin/env bash
# ============================================================================
# regsim_cases.sh : check_regsim.tcl against edited top netlists
# ============================================================================

set -u

build=${BUILD:-build}
stage=${REGSIM_STAGE:-6_final}
cases=tests/cases/regsim
out=$build/checks/regsim_cases
netlist=$build/rdc_top/$stage.v
rm -rf "$out"
mkdir -p "$out"

# --good also runs the unedited netlist, which must pass
good=0
for option in "$@"; do
    case $option in
        --good) good=1 ;;
        *) echo "FAIL options: unknown option $option"; exit 1 ;;
    esac
done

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

# $1 case name, $2 netlist. Each run takes one core for a few minutes.
check() {
    REGSIM_NETLIST=$2 REGSIM_WORK=$out/$1 tclsh scripts/check_regsim.tcl > $out/$1.log 2>&1
    echo $? > $out/$1.status
}

if [ ! -f "$netlist" ]; then
    note fail "inputs: no file $netlist"
    echo "regsim cases: $passed passed, $failed failed"
    exit 1
fi

# ----------------------------------------------------------------------------
# Edits applied to copies
# ----------------------------------------------------------------------------

# Two runs at a time at most
edits=()
for script in $cases/top_*.tcl; do
    name=$(basename "$script" .tcl)
    if ! CASE_IN=$netlist CASE_OUT=$out/$name.v tclsh "$script" > $out/$name.edit.log 2>&1; then
        note fail "$name: the edit was not applied, see $out/$name.edit.log"
        continue
    fi
    edits+=("$name")
done
if [ ${#edits[@]} -eq 0 ]; then
    note fail "cases: no edit in $cases"
fi

runs=()
if [ $good = 1 ]; then
    runs+=(good)
fi
runs+=("${edits[@]}")
for ((index = 0; index < ${#runs[@]}; index += 2)); do
    for name in "${runs[@]:index:2}"; do
        if [ "$name" = good ]; then
            check good "$netlist" &
        else
            check "$name" "$out/$name.v" &
        fi
    done
    wait
done

# ----------------------------------------------------------------------------
# The unedited netlist passes
# ----------------------------------------------------------------------------

if [ $good = 1 ]; then
    if [ "$(cat $out/good.status)" = 0 ]; then
        note pass "good: $(tail -1 $out/good.log)"
    else
        note fail "good: $(grep '^FAIL' $out/good.log | head -3 | tr '\n' ' ')"
    fi
fi

# ----------------------------------------------------------------------------
# Each edit fails its item
# ----------------------------------------------------------------------------

for name in "${edits[@]}"; do
    item=$(sed -n 's/^# expect: //p' $cases/$name.tcl)
    if [ -z "$item" ]; then
        note fail "$name: no expect line"
    elif [ "$(cat $out/$name.status)" = 0 ]; then
        note fail "$name: check_regsim passed an edited netlist"
    elif grep -q "^FAIL $item:" $out/$name.log; then
        note pass "$name: $(grep "^FAIL $item:" $out/$name.log | cut -c1-240)"
    else
        note fail "$name: $item did not fail, see $out/$name.log"
    fi
done

echo "regsim cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
