#!/usr/bin/env bash
# ============================================================================
# handoff_cases.sh : hand-off SDC checks on good and faulty files
# ============================================================================

set -u

build=${BUILD:-build}
sta=${STA:-sta}
cases=tests/cases/handoff
out=$build/checks/handoff_cases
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

# $1 case, $2 exit status, $3 text of the FAIL line that the check must give
expect_fail() {
    if [ "$2" = 0 ]; then
        note fail "$1: the check passed a faulty input, see $out/$1.log"
    elif grep -q "^FAIL .*$3" "$out/$1.log"; then
        note pass "$1: $(grep -m1 "^FAIL .*$3" "$out/$1.log")"
    else
        note fail "$1: no FAIL line with '$3', see $out/$1.log"
    fi
}

# $1 case, $2 exit status
expect_pass() {
    if [ "$2" = 0 ] && grep -q '^PASS ' "$out/$1.log"; then
        note pass "$1: $(grep -m1 '^PASS ' "$out/$1.log")"
    else
        note fail "$1: the check failed a good input, see $out/$1.log"
    fi
}

# $1 case, $2 SDC file, $3 constraints to compare with (or empty)
read_sdc() {
    env READ_NETLIST=$cases/block.v READ_DESIGN=block READ_CORNER=ss READ_VIEWS= READ_SDC="$2" \
        READ_WRITTEN="$out/$1.sdc" READ_COMPARE="$3" \
        "$sta" -no_init -no_splash -exit scripts/handoff_read_sdc.tcl > "$out/$1.log" 2>&1
}

# ----------------------------------------------------------------------------
# Sourced files
# ----------------------------------------------------------------------------

# The flow's own files source the sign-off installation's sdc.tcl
cp -r $cases/constraints "$out/helper"
tclsh scripts/check_sdc_sources.tcl "$out/helper" > "$out/helper.log" 2>&1
expect_fail helper $? "block_ports.sdc sources /opt/signoff/sdc.tcl, which lies outside the hand-off"

cp -r $cases/constraints "$out/relative"
cp $cases/ports_relative.sdc "$out/relative/block_ports.sdc"
tclsh scripts/check_sdc_sources.tcl "$out/relative" > "$out/relative.log" 2>&1
expect_fail relative $? "block_ports.sdc sources .*/relative/clock_helpers.tcl, which the hand-off lacks"

cp -r $cases/constraints "$out/branch"
cp $cases/ports_branch.sdc "$out/branch/block_ports.sdc"
tclsh scripts/check_sdc_sources.tcl "$out/branch" > "$out/branch.log" 2>&1
expect_fail branch $? "block_ports.sdc holds 1 source commands, and no read reaches more than 0"

# ----------------------------------------------------------------------------
# Stand-alone files
# ----------------------------------------------------------------------------

# References as the reference sessions write them, one a mode
first='u_core/g_stage[0].u_stage/_10_/CLK'
second='u_core/g_stage[1].u_stage/_11_/CLK'
mkdir -p "$out/references" "$out/differ"
cp -r $cases/constraints "$out/source"
for mode in func shift; do
    printf 'sdc\t%s\nreference\tclk_core\t%s\n' "$out/source/block_$mode.sdc" "$first" \
        > "$out/references/block_${mode}_ss.txt"
done
files="$out/source/block_func.sdc $out/source/block_shift.sdc $out/source/block_common.sdc $out/source/block_ports.sdc"

tclsh scripts/handoff_sdc.tcl "$out/references" "$out/written" A0 $files > "$out/write.log" 2>&1
expect_pass write $?

tclsh scripts/check_sdc_sources.tcl "$out/written/ss" > "$out/written.log" 2>&1
expect_pass written $?

# A port file that no mode with a reference reaches
rm "$out/references/block_func_ss.txt" "$out/references/block_shift_ss.txt"
printf 'sdc\t%s\nreference\tclk_core\t%s\n' "$out/source/block_common.sdc" "$first" > "$out/references/block_func_ss.txt"
tclsh scripts/handoff_sdc.tcl "$out/references" "$out/unreferenced" A0 $files > "$out/unreferenced.log" 2>&1
expect_fail unreferenced $? "takes clk_core from at_mean_arrival, and no mode file that reaches it has a reference at ss"

# Two modes that count the shared port file from different registers
printf 'sdc\t%s\nreference\tclk_core\t%s\n' "$out/source/block_func.sdc" "$first" > "$out/differ/block_func_ss.txt"
printf 'sdc\t%s\nreference\tclk_core\t%s\n' "$out/source/block_shift.sdc" "$second" > "$out/differ/block_shift_ss.txt"
tclsh scripts/handoff_sdc.tcl "$out/differ" "$out/differ_written" A0 $files > "$out/modes_differ.log" 2>&1
expect_fail modes_differ $? "counts clk_core from 2 registers at ss"

# ----------------------------------------------------------------------------
# Read in sta
# ----------------------------------------------------------------------------

read_sdc read "$out/written/ss/block_func.sdc" ""
expect_pass read $?

read_sdc same "$out/written/ss/block_func.sdc" "$out/read.sdc"
expect_pass same $?

# The same constraints counted from the other register
mkdir -p "$out/moved"
cp "$out"/written/ss/*.sdc "$out/moved/"
ports=$(< "$out/moved/block_ports.sdc")
printf '%s\n' "${ports//"$first"/"$second"}" > "$out/moved/block_ports.sdc"
read_sdc moved "$out/moved/block_func.sdc" "$out/read.sdc"
expect_fail moved $? "the constraints differ from sign-off's"

mkdir -p "$out/unknown"
cp "$out"/written/ss/*.sdc "$out/unknown/"
cp $cases/ports_unknown.sdc "$out/unknown/block_ports.sdc"
read_sdc unknown "$out/unknown/block_func.sdc" ""
expect_fail unknown $? "1 unknown objects, first: Warning .*port 'data_valid' not found"

echo "handoff cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
