#!/usr/bin/env bash
# ============================================================================
# check_flat.sh : flat timing of the top in every mode and corner
# ============================================================================

set -u

out=${FLAT_REPORTS:-build/checks/flat}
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

if ! command -v sta > /dev/null; then
    note fail "flat: sta is not installed"
    echo "check_flat: $passed passed, $failed failed"
    exit 1
fi

# One session for each mode and corner, as sign-off times them. Setup is
# judged at SS, hold at SS and FF.
# The four sessions run side by side; each is judged once all have ended.
threads=${FLAT_THREADS:-4}
pids=""
for mode in func shift; do
    for corner in ss ff; do
        log=$out/${mode}_$corner.log
        FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_REPORTS=$out \
            sta -no_init -no_splash -threads $threads -exit scripts/flat_timing.tcl > "$log" 2>&1 &
        pids="$pids $!"
    done
done
for pid in $pids; do
    wait "$pid"
done

for mode in func shift; do
    for corner in ss ff; do
        log=$out/${mode}_$corner.log

        # The annotation is read before the constraints, so it is judged even
        # when the session stops later.
        line=$(grep '^ANNOTATION ' "$log")
        if [ -n "$line" ]; then
            read -r _ _ _ _ missing _ open _ first <<< "$line"
            if [ "$missing" = 0 ]; then
                note pass "flat/annotation/$mode/$corner: every driver has parasitics ($open outputs reach no load)"
            else
                note fail "flat/annotation/$mode/$corner: $missing drivers without parasitics, first $first"
            fi
        fi

        line=$(grep '^FLAT ' "$log")
        if [ -z "$line" ]; then
            note fail "flat/$mode/$corner: $(grep -m1 '^FAIL' "$log" | sed 's/^FAIL [^:]*: //') (see $log)"
            continue
        fi
        read -r _ _ _ _ setup_wns _ setup_tns _ hold_wns _ hold_tns <<< "$line"
        if ! grep -q '^ANNOTATION ' "$log"; then
            note fail "flat/annotation/$mode/$corner: no annotation figures in $log"
        fi

        text="worst $setup_wns ps, TNS $setup_tns ps"
        if [ "$corner" = ss ]; then
            if awk "BEGIN { exit !($setup_wns >= 0) }"; then
                note pass "flat/setup/$mode/$corner: $text"
            else
                note fail "flat/setup/$mode/$corner: $text"
            fi
        else
            echo "INFO flat/setup/$mode/$corner: $text"
        fi

        text="worst $hold_wns ps, TNS $hold_tns ps"
        if awk "BEGIN { exit !($hold_wns >= 0) }"; then
            note pass "flat/hold/$mode/$corner: $text"
        else
            note fail "flat/hold/$mode/$corner: $text"
        fi
    done
done

echo "check_flat: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
