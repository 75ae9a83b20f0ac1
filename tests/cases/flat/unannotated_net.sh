#!/usr/bin/env bash
# ============================================================================
# unannotated_net.sh : stand-in outputs with one net left out of the SPEF
# ============================================================================

out=$1
variant=${2:-missing}
mkdir -p $out/top/layout $out/top/parasitics $out/lane/layout $out/lane/parasitics

# Lane and top netlists
# Each lane's clock drives only a dummy load whose output is left open, as
# the tree builder leaves them, and a spare gate drives a net with no load.
# Neither must count as unannotated.
cat > $out/lane/layout/final.v <<'VERILOG'
module rdc_lane (clk_core, a, y);
  input clk_core;
  input a;
  output y;
  wire n;
  wire spare;
  BUFx2_ASAP7_75t_L u_input (.A(a), .Y(n));
  INVx1_ASAP7_75t_L u_spare (.A(n), .Y(spare));
  BUFx2_ASAP7_75t_L u_output (.A(n), .Y(y));
  BUFx2_ASAP7_75t_L clkload0 (.A(clk_core));
endmodule
VERILOG

{
    echo 'module rdc_top (clk_core, a, y);'
    echo '  input clk_core;'
    echo '  input a;'
    echo '  output y;'
    echo '  wire n1, n2, n3, n4, n5, n6, n7, n8, m;'
    for lane in 0 1 2 3 4 5 6 7; do
        input=n$lane
        [ $lane = 0 ] && input=a
        echo "  rdc_lane \\g_lane[$lane].u_lane  (.clk_core(clk_core), .a($input), .y(n$((lane + 1))));"
    done
    echo '  BUFx2_ASAP7_75t_L u_repeater (.A(n8), .Y(m));'
    echo '  BUFx2_ASAP7_75t_L u_output (.A(m), .Y(y));'
    echo 'endmodule'
} > $out/top/layout/final.v

# Parasitics
header() {
    cat <<SPEF
*SPEF "ieee 1481-1999"
*DESIGN "$1"
*DATE "0"
*VENDOR "case"
*PROGRAM "case"
*VERSION "0"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

SPEF
}

# $1 net, $2 driver, then its loads, each as a port name or instance:pin
net() {
    name=$1
    shift
    echo "*D_NET $name 0.002"
    echo "*CONN"
    if [[ $1 == *:* ]]; then
        echo "*I $1 O"
    else
        echo "*P $1 I"
    fi
    for load in "${@:2}"; do
        if [[ $load == *:* ]]; then
            echo "*I $load I"
        else
            echo "*P $load O"
        fi
    done
    echo "*CAP"
    node=0
    for pin in "$@"; do
        node=$((node + 1))
        echo "$node $pin 0.0005"
    done
    echo "*RES"
    node=0
    for load in "${@:2}"; do
        node=$((node + 1))
        echo "$node $1 $load 20"
    done
    echo "*END"
    echo
}

{
    header rdc_lane
    net clk_core clk_core clkload0:A
    net a a u_input:A
    net n u_input:Y u_output:A u_spare:A
    net y u_output:Y y
} > $out/lane/parasitics/SS.spef

# Net m, from u_repeater to u_output, is left out unless the variant is
# complete.
{
    header rdc_top
    net clk_core clk_core $(for lane in 0 1 2 3 4 5 6 7; do echo "g_lane\\[$lane\\]\\.u_lane:clk_core"; done)
    net a a 'g_lane\[0\]\.u_lane:a'
    for lane in 1 2 3 4 5 6 7; do
        net n$lane "g_lane\\[$((lane - 1))\\]\\.u_lane:y" "g_lane\\[$lane\\]\\.u_lane:a"
    done
    net n8 'g_lane\[7\]\.u_lane:y' u_repeater:A
    if [ "$variant" = complete ]; then
        net m u_repeater:Y u_output:A
    fi
    net y u_output:Y y
} > $out/top/parasitics/SS.spef

for level in top lane; do
    cp $out/$level/parasitics/SS.spef $out/$level/parasitics/FF.spef
done
