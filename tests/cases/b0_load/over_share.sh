#!/usr/bin/env bash
# ============================================================================
# over_share.sh : session outputs of a lane over its 4% share
# ============================================================================

# A lane of 1,000 cells with 60 scan hops that miss hold by 3 ps at FF,
# each on its own net: 60 buffers and their neighbours, over the 40 cells
# that 4% allows. The top and the flat sessions are clean.

set -eu
dir=$1
mkdir -p "$dir"
tab=$'\t'

# Delay cells as the kit's Liberty gives them (cell, rise, fall, area)
cat > "$dir/cells_ff.tsv" <<END
BUFx2_ASAP7_75t_R${tab}14.09${tab}14.48${tab}0.0729
BUFx2_ASAP7_75t_L${tab}11.83${tab}12.14${tab}0.0729
BUFx2_ASAP7_75t_SL${tab}10.55${tab}10.78${tab}0.0729
END
cat > "$dir/cells_ss.tsv" <<END
BUFx2_ASAP7_75t_R${tab}29.15${tab}31.47${tab}0.0729
BUFx2_ASAP7_75t_L${tab}22.09${tab}23.53${tab}0.0729
BUFx2_ASAP7_75t_SL${tab}18.21${tab}19.25${tab}0.0729
END

for level in lane top flat; do
    for mode in func shift; do
        for corner in ss ff; do
            tag=${level}_${mode}_$corner
            {
                echo "a0_hold${tab}clk_core 5.0"
                echo "derate_early${tab}0.9500"
                echo "derate_late${tab}1.0500"
                echo "unannotated${tab}0"
                echo "cells${tab}1000"
                echo "cell_area${tab}150.00"
                echo "hold_buffers${tab}0"
                echo "hold_area${tab}0.00"
                echo "slew_pins${tab}0"
                echo "hold_tns${tab}0.00"
                echo "database${tab}tests/cases/b0_load/$level.odb"
            } > "$dir/$tag.info"
            : > "$dir/$tag.hold"
            : > "$dir/$tag.slew"
            if [ $level = lane ] && [ $corner = ff ]; then
                for index in $(seq 1 60); do
                    echo "scan hop${tab}chain/flop_$index/SI${tab}chain/flop_$((index - 1))/QN${tab}-3.00${tab}hop_$index${tab}10.00${tab}10.00${tab}0.700${tab}4000.00"
                done > "$dir/$tag.hold"
                echo "hold_misses${tab}60" >> "$dir/$tag.info"
                echo "hold_wns${tab}-3.00" >> "$dir/$tag.info"
            else
                echo "hold_misses${tab}0" >> "$dir/$tag.info"
                echo "hold_wns${tab}1.00" >> "$dir/$tag.info"
            fi
        done
        if [ $level = lane ]; then
            for index in $(seq 1 60); do
                echo "chain/flop_$index/SI${tab}4000.00"
            done > "$dir/${level}_${mode}_ss.setup"
        else
            : > "$dir/${level}_${mode}_ss.setup"
        fi
    done
    # Repeater samples on a straight line of 1 ps/um
    if [ $level != flat ]; then
        for length in 20 30 40 50 60 70 80 90 100 110; do
            echo "BUFx6f${tab}$length${tab}$((length - 10)).00${tab}20.00"
        done > "$dir/${level}_func_ss.reach"
    fi
done
