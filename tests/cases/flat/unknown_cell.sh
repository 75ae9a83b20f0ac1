#!/usr/bin/env bash
# ============================================================================
# unknown_cell.sh : stand-in outputs whose top uses a cell of no view
# ============================================================================

out=$1
cat > $out/lane/layout/final.v <<'VERILOG'
module rdc_lane (a, y);
  input a;
  output y;
  BUFx2_ASAP7_75t_L u_buffer (.A(a), .Y(y));
endmodule
VERILOG
cat > $out/top/layout/final.v <<'VERILOG'
module rdc_top (a, y);
  input a;
  output y;
  wire n;
  rdc_lane u_lane (.a(a), .y(n));
  BUFx2_ASAP7_75t_Q u_buffer (.A(n), .Y(y));
endmodule
VERILOG
for level in top lane; do
    for corner in SS FF; do
        echo '*SPEF "IEEE 1481-1998"' > $out/$level/parasitics/$corner.spef
    done
done
