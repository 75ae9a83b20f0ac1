#!/usr/bin/env bash
# ============================================================================
# flat_cases.sh : check_flat.sh on missing and stand-in sign-off outputs
# ============================================================================

set -u

build=${BUILD:-build}
cases=tests/cases/flat
out=$build/checks/flat_cases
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

# $1 case, $2 text that every session must fail with
expect() {
    if [ $status = 0 ]; then
        note fail "$1: check_flat passed without its inputs"
    elif [ "$(grep -c "^FAIL flat/[a-z]*/[a-z]*: .*$2" $out/$1.log)" = 4 ]; then
        note pass "$1: $(grep -m1 '^FAIL' $out/$1.log)"
    else
        note fail "$1: not every session failed on '$2', see $out/$1.log"
    fi
}

# ----------------------------------------------------------------------------
# Missing inputs fail every session
# ----------------------------------------------------------------------------

FLAT_REPORTS=$out/no_folder FLAT_TOP_OUT=$out/none FLAT_LANE_OUT=$out/none \
    bash scripts/check_flat.sh > $out/no_folder.log 2>&1
status=$?
expect no_folder "no sign-off output folder"

mkdir -p $out/netlist_only/top/layout $out/netlist_only/lane/layout
touch $out/netlist_only/top/layout/final.v $out/netlist_only/lane/layout/final.v
FLAT_REPORTS=$out/netlist_only FLAT_TOP_OUT=$out/netlist_only/top FLAT_LANE_OUT=$out/netlist_only/lane \
    bash scripts/check_flat.sh > $out/netlist_only.log 2>&1
status=$?
expect netlist_only "no file .*/parasitics/"

# A cell type with no view, which the linker would take as a black box
mkdir -p $out/unknown_cell/top/layout $out/unknown_cell/top/parasitics \
    $out/unknown_cell/lane/layout $out/unknown_cell/lane/parasitics
bash $cases/unknown_cell.sh $out/unknown_cell
FLAT_REPORTS=$out/unknown_cell FLAT_TOP_OUT=$out/unknown_cell/top FLAT_LANE_OUT=$out/unknown_cell/lane \
    bash scripts/check_flat.sh > $out/unknown_cell.log 2>&1
status=$?
expect unknown_cell "no view of 1 cell types"

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

# Stand-in outputs whose lanes hold a dummy clock load with an open output
# and a gate whose output net has no load.
# The annotation is judged before the constraints, which these netlists
# cannot meet, so every session still fails as a whole.
bash $cases/unannotated_net.sh $out/annotated complete
FLAT_REPORTS=$out/annotated FLAT_TOP_OUT=$out/annotated/top FLAT_LANE_OUT=$out/annotated/lane \
    bash scripts/check_flat.sh > $out/annotated.log 2>&1
if [ "$(grep -c '^PASS flat/annotation/[a-z]*/[a-z]*: .*(16 outputs reach no load)' $out/annotated.log)" = 4 ]; then
    note pass "annotated: $(grep -m1 '^PASS flat/annotation' $out/annotated.log)"
else
    note fail "annotated: the annotation item did not pass in every session, see $out/annotated.log"
fi

bash $cases/unannotated_net.sh $out/unannotated_net
FLAT_REPORTS=$out/unannotated_net FLAT_TOP_OUT=$out/unannotated_net/top FLAT_LANE_OUT=$out/unannotated_net/lane \
    bash scripts/check_flat.sh > $out/unannotated_net.log 2>&1
status=$?
if [ $status != 0 ] &&
   [ "$(grep -c '^FAIL flat/annotation/[a-z]*/[a-z]*: 1 drivers without parasitics, first u_repeater/Y' $out/unannotated_net.log)" = 4 ]; then
    note pass "unannotated_net: $(grep -m1 '^FAIL flat/annotation' $out/unannotated_net.log)"
else
    note fail "unannotated_net: the net left out did not fail the annotation item in every session, see $out/unannotated_net.log"
fi

# ----------------------------------------------------------------------------
# Placed stand-in, on request
# ----------------------------------------------------------------------------

# Placed netlists with parasitics estimated from placement run every session
# to its figures. Without a clock tree those figures fail, so only the run
# itself is judged. It takes about 15 minutes.
if [ "${FLAT_CASE_PLACED:-0}" = 1 ]; then
    for level in lane top; do
        env DESIGN_NAME=rdc_$level BUILD_DIR=$build/rdc_$level FLOW_SDC=constraints/rdc_${level}_flow.sdc \
            THREADS=4 CORNERS=ss LANE_DIR=$build/rdc_lane CASE_SETUP=flow/rdc_$level/setup.tcl \
            CASE_DB=$build/rdc_$level/3_place.odb CASE_OUT=$out/placed/$level \
            openroad -no_init -no_splash -threads 4 -exit $cases/placed_out.tcl > $out/placed_$level.log 2>&1
    done
    FLAT_REPORTS=$out/placed FLAT_TOP_OUT=$out/placed/top FLAT_LANE_OUT=$out/placed/lane \
        bash scripts/check_flat.sh > $out/placed.log 2>&1
    sessions=$(grep -c '^FLAT ' $out/placed/*.log 2>/dev/null | awk -F: '{s += $2} END {print s + 0}')
    if [ "$sessions" = 4 ]; then
        note pass "placed: 4 sessions timed, $(tail -1 $out/placed.log)"
    else
        note fail "placed: $sessions of 4 sessions timed, see $out/placed.log"
    fi
fi

echo "flat cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
