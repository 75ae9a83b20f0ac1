#!/usr/bin/env bash
# ============================================================================
# targets_cases.sh : check_targets.tcl against good and faulty inputs
# ============================================================================

set -u

build=${BUILD:-build}
stage=${TARGETS_CASE_STAGE:-3_place}
cases=tests/cases/targets
out=$build/checks/targets_cases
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

# $1 case, $2 level, $3 build folder, $4 stage, $5 revision, $6 lane report,
# $7 top report, $8 mode (func unless given)
check() {
    TARGETS_LEVEL=$2 TARGETS_BUILD=$3 TARGETS_STAGE=$4 TARGETS_REVISION=$5 \
    TARGETS_IR_LANE=$6 TARGETS_IR_TOP=$7 TARGETS_MODE=${8:-func} \
        openroad -no_init -no_splash -threads 4 -exit scripts/check_targets.tcl > $out/$1.log 2>&1
}

# $1 case, $2 item that must fail
expect() {
    if [ "$(tail -1 $out/$1.log | grep -c ', 0 failed$')" = 1 ]; then
        note fail "$1: check_targets passed a faulty input"
    elif grep -q "^FAIL $2:" $out/$1.log; then
        note pass "$1: $(grep "^FAIL $2:" $out/$1.log)"
    else
        note fail "$1: $2 did not fail, see $out/$1.log"
    fi
}

# $1 case, $2 fault script: the placed lane with the fault, in a build folder
# of its own. A B0 case ($3 = B0) puts it in the B0 folder, beside a link to
# the lane as A0 reference.
fault() {
    local folder=rdc_lane
    if [ "${3:-A0}" = B0 ]; then
        folder=rdc_lane_b0
        mkdir -p $out/$1/rdc_lane
        ln -sf "$(realpath $build/rdc_lane/$stage.odb)" $out/$1/rdc_lane/$stage.odb
    fi
    mkdir -p $out/$1/$folder
    CASE_IN=$build/rdc_lane/$stage.odb CASE_DB=$out/$1/$folder/$stage.odb \
        openroad -no_init -no_splash -exit $cases/$2 > $out/$1.build.log 2>&1
}

# ----------------------------------------------------------------------------
# Good lane passes all but the clock items
# ----------------------------------------------------------------------------

# A placed database has no clock tree, so its clock transition fails; that
# item is left out here.
check lane lane $build $stage A0 $cases/lane_ir.json none
bad=$(grep '^FAIL' $out/lane.log | grep -v '^FAIL clock/transition/')
if [ -z "$bad" ] && grep -q '^PASS ir/lane:' $out/lane.log; then
    note pass "lane: $(grep -c '^PASS' $out/lane.log) items pass, clock transition left out"
else
    note fail "lane: $(echo "$bad" | head -3 | tr '\n' ' ')"
fi

# ----------------------------------------------------------------------------
# Each fault fails its item
# ----------------------------------------------------------------------------

if fault lane_slvt lane_slvt.tcl; then
    check lane_slvt lane $out/lane_slvt $stage A0 $cases/lane_ir.json none
    expect lane_slvt vt/slvt
else
    note fail "lane_slvt: the fault was not applied, see $out/lane_slvt.build.log"
fi

if fault lane_hold lane_hold.tcl B0; then
    check lane_hold lane $out/lane_hold $stage B0 $cases/lane_ir.json none
    expect lane_hold hold/area
else
    note fail "lane_hold: the fault was not applied, see $out/lane_hold.build.log"
fi

if fault lane_disturbed lane_disturbed.tcl B0; then
    check lane_disturbed lane $out/lane_disturbed $stage B0 $cases/lane_ir.json none
    expect lane_disturbed disturbance
else
    note fail "lane_disturbed: the fault was not applied, see $out/lane_disturbed.build.log"
fi

# The lane unchanged, judged as B0, disturbs nothing.
if fault lane_same lane_same.tcl B0; then
    check lane_same lane $out/lane_same $stage B0 $cases/lane_ir.json none
    if grep -q '^PASS disturbance: 0 of' $out/lane_same.log; then
        note pass "lane_same: $(grep '^PASS disturbance:' $out/lane_same.log)"
    else
        note fail "lane_same: $(grep 'disturbance' $out/lane_same.log | head -1)"
    fi
else
    note fail "lane_same: the database was not written, see $out/lane_same.build.log"
fi

# Clock transition is read on the tree stage's database, with its placement
# estimate: the SRAM clock buffers made weak must fail it at one of their
# own output pins, which is where the SDC's clock-path limit is missed
# first (a macro's clock pin reads its slew on its library's thresholds),
# under the SDC of each mode.
if [ -f $build/rdc_lane/4_cts.odb ]; then
    if stage=4_cts fault lane_sram_clock lane_sram_clock.tcl; then
        check lane_sram_clock lane $out/lane_sram_clock 4_cts A0 $cases/lane_ir.json none
        if grep -Eq '^FAIL clock/transition/ss: worst [0-9.]+ ps at clkbuf_sram_[0-9]+/Y' $out/lane_sram_clock.log; then
            note pass "lane_sram_clock: $(grep '^FAIL clock/transition/ss:' $out/lane_sram_clock.log)"
        else
            note fail "lane_sram_clock: $(grep 'clock/transition/ss' $out/lane_sram_clock.log | head -1)"
        fi
        check lane_sram_clock_shift lane $out/lane_sram_clock 4_cts A0 $cases/lane_ir.json none shift
        if grep -Eq '^FAIL clock/transition/shift/ss: worst [0-9.]+ ps at clkbuf_sram_[0-9]+/Y' $out/lane_sram_clock_shift.log; then
            note pass "lane_sram_clock_shift: $(grep '^FAIL clock/transition/shift/ss:' $out/lane_sram_clock_shift.log)"
        else
            note fail "lane_sram_clock_shift: $(grep 'clock/transition/shift/ss' $out/lane_sram_clock_shift.log | head -1)"
        fi
    else
        note fail "lane_sram_clock: the fault was not applied, see $out/lane_sram_clock.build.log"
    fi
else
    note fail "lane_sram_clock: no tree stage database at $build/rdc_lane/4_cts.odb"
fi

check lane_ir_high lane $build $stage A0 $cases/lane_ir_high.json none
expect lane_ir_high ir/lane

check top_ir_high top $build $stage A0 $cases/lane_ir.json $cases/top_ir_high.json
expect top_ir_high ir/top
expect top_ir_high ir/total

check top_ir_other top $build $stage A0 $cases/lane_ir.json $cases/top_ir_other.json
expect top_ir_other ir/top

check lane_no_report lane $build $stage A0 $out/none.json none
expect lane_no_report ir/lane

check lane_no_stage lane $build 6_missing A0 $cases/lane_ir.json none
expect lane_no_stage run

check lane_bad_mode lane $build $stage A0 $cases/lane_ir.json none test
expect lane_bad_mode run

echo "targets cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
