#!/usr/bin/env bash
# ============================================================================
# b0_load.sh : B0 ECO load sessions and their summary
# ============================================================================

set -u

build=${BUILD:-build}
export B0_OUT=${B0_OUT:-$build/b0_load}
export B0_LANE_DB=${B0_LANE_DB:-$build/rdc_lane/6_final.odb}
export B0_LANE_NETLIST=${B0_LANE_NETLIST:-$build/rdc_lane/6_final.v}
export B0_LANE_SPEF=${B0_LANE_SPEF:-$build/signoff/rdc_lane/parasitics}
export B0_LANE_VIEWS=${B0_LANE_VIEWS:-$build/rdc_lane}
export B0_TOP_DB=${B0_TOP_DB:-$build/rdc_top/6_final.odb}
export B0_TOP_NETLIST=${B0_TOP_NETLIST:-$build/rdc_top/6_final.v}
export B0_TOP_SPEF=${B0_TOP_SPEF:-$build/signoff/rdc_top/parasitics}
threads=${B0_THREADS:-3}
memory_gb=${B0_MEMORY_GB:-0}
mkdir -p "$B0_OUT"

fail() {
    echo "FAIL b0/$1"
    exit 1
}

for tool in openroad sta tclsh; do
    command -v $tool > /dev/null || fail "run: $tool is not installed"
done

# The flat sessions take about 6.5 GB each. On a shared machine
# B0_MEMORY_GB holds each session back until that much is free.
wait_for_memory() {
    while [ "$memory_gb" -gt 0 ] && \
          [ "$(awk '/MemAvailable/ { print int($2 / 1048576) }' /proc/meminfo)" -lt "$memory_gb" ]; do
        sleep 60
    done
}

# $1 log name, then the tool and its arguments
session() {
    local log=$B0_OUT/$1.log
    shift
    wait_for_memory
    if ! "$@" scripts/b0_load.tcl > "$log" 2>&1; then
        fail "$(basename "$log" .log): $(grep -m1 '^FAIL' "$log" | sed 's/^FAIL [^:]*: //') (see $log)"
    fi
    grep '^B0 ' "$log"
}

# ----------------------------------------------------------------------------
# Delay cells
# ----------------------------------------------------------------------------

for corner in ff ss; do
    B0_STEP=cells B0_CORNER=$corner session cells_$corner sta -no_init -no_splash -threads 1 -exit
done

# ----------------------------------------------------------------------------
# Levels and flat timing
# ----------------------------------------------------------------------------

# FF before SS, since the SS session reads the setup slack of the endpoints
# that miss hold at FF.
for mode in func shift; do
    for corner in ff ss; do
        for level in lane top; do
            B0_STEP=level B0_LEVEL=$level B0_MODE=$mode B0_CORNER=$corner \
                session ${level}_${mode}_$corner openroad -no_init -no_splash -threads "$threads" -exit
        done
        B0_STEP=flat B0_MODE=$mode B0_CORNER=$corner \
            session flat_${mode}_$corner sta -no_init -no_splash -threads "$threads" -exit
    done
done

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

B0_STEP=summary tclsh scripts/b0_load.tcl
