.. ==========================================================================
.. run33_top_rc.rst : the top's estimate against its global route, and the
.. core reset's launch
.. ==========================================================================

===========================================================
Run 33: the top's estimate against its global route
===========================================================

Review finding 3 asks the placement estimate, on which the top's tree stage
repairs, to track the routed parasitics. This run compares the two on the
same netlist and reads the core reset path that run 31 left at -78.4 ps.

The top was placed by the flow of commit ``604ed0c`` in a new build folder.
Its tree and repair stages were then run in a scratch folder on views that
``flow/abstract.tcl`` wrote from the lane's tree stage of the same build
(insertion 317.3 ps at SS), one corner a session, 4 threads. These figures
repeat run 31's section 2 exactly (4_cts: setup -226.2 ps, hold at FF
-13.0 ps, 53,521 cells).

1. Estimate against global route
================================

``scripts/rc_calibrate.tcl`` routes a stage's database globally with the
top's settings, records each register data pin's latest arrival (SS) and
earliest arrival (FF) on the global route's parasitics, and then estimates
the same netlist from placement with each candidate signal wire RC of the
platform's table. Scan enables are left out (their tree is not built at
placement). "Setup side" is the 20% of pins that the latest arrivals
reach; a positive mean means that the estimate reads late.

================== ======================== ======================== ========================
Signal wire RC     3_place, setup side      4_1_tree, setup side     4_cts, setup side
                   mean / rms (ps)          mean / rms (ps)          mean / rms (ps)
================== ======================== ======================== ========================
platform average   -9.9 / 26.5              +9.6 / 27.7              +5.9 / 20.6
M3                 -18.8 / 32.3             +0.3 / 27.0              -2.9 / 21.3
M4                 -18.9 / 31.7             -0.2 / 22.5              -0.6 / 19.2
M5                 -33.4 / 45.4             -15.5 / 30.9             -14.2 / 27.4
M6                 -42.7 / 56.5             -25.4 / 40.9             -22.0 / 35.5
M7                 -61.2 / 76.3             -44.8 / 60.9             -39.8 / 53.3
M4 to M7 mean      -39.4 / 52.1             -21.8 / 36.8             -19.4 / 32.4
================== ======================== ======================== ========================

On the hold side (every pin's earliest arrival at FF) the estimate reads
+12 to +14 ps late at 4_1_tree and 4_cts whatever the signal RC (+11.8 ps
at M4, +13.0 ps for the platform, rms 14 to 16 ps), so that difference lies
in the clock wires, which are estimated on M5 for every signal setting; it
shifts launch and capture alike and was not changed here. The 3_place
reading has ideal clocks and no scan tree and is given for completeness.

With the platform's average the estimate reads +5.9 ps late after the tree
stage, and with M4 -0.6 ps, at a smaller spread. The pins that differ most
are the core reset's loads: u_flow's lane registers read +154 to +181 ps
late on the estimate at 4_cts (``u_flow/_58_/D`` 1,721 ps against 1,541 ps),
then the reference port registers of ``u_ingress/u_ref_port`` (+144 ps).
These are chains of about 20 repeaters across the die, which the global
router lays on the upper layers with ``-resistance_aware`` and
``-critical_nets_percentage 10``, where the estimate takes one RC for all.

Change (commit ``bb7d677``): the top's ``set_parasitics`` takes M4's
values for signal wires (``flow/rdc_top/closing.tcl``). The lane keeps the
platform's setting.

2. The core reset on the global route
=====================================

The worst setup path on the global route's parasitics after the tree stage
(scratch folder, lane tree-stage views) is the core reset, -70.9 ps::

    656.9 ^ u_core_reset/_7_/CLK (SDFHx1_ASAP7_75t_L)   behind 7 skew buffers
    732.6 ^ u_core_reset/_7_/QN
   1540.8 v u_flow/_58_/D                                about 20 repeaters
   1504.6 ^ u_flow/_58_/CLK (capture, 941.0 ps later)
    -70.9   slack (VIOLATED)

The synchronizer's output flop is clocked 93 ps after the capturing lane
register, because leaf balancing had delayed its leaf
(``clkbuf_leaf_28_clk_core_regs``) by seven ``skew_*`` buffers to the
registers' mean, while its data path crosses the die. Further misses on
that reading are ``u_flow/_68_`` (-30.2 ps), ``u_merge/_1569_`` (-24.7 ps),
the reference skid's entry gates and registers (-17.5 ps down) and three
lanes' ``scan_in[2]`` (-6.1 ps down). Hold at FF missed by -8.6 ps at
worst, in the image skid of slices 0 and 1.

Change (commit ``bb7d677``): ``early_launch`` in ``flow/rdc_top/repair.tcl``
clocks each flop of ``early_launch_flops`` (``u_core_reset/_7_``) from the
head of its leaf's skew chain, ahead of the leaf buffer, before any repair
of the stage. On the tree stage's database and the placement estimate::

    Early launch: u_core_reset/_7_ moved from ... to clkwire_88_net, 8 clock cells ahead
    u_flow/_58_/D   before -87.87 (VIOLATED)   after 83.14 (MET)
    scan_out[3]     hold at FF after the move -18.57 (VIOLATED), left to the stage's hold repair

3. The flow's build on the routed lane's views
==============================================

The top's tree, repair and global-route stages were then run on this
build's routed lane views (run 34; insertion 303.2 ps at SS), 4 threads,
twice. "Global route" figures are ``scripts/grt_timing.tcl``'s, on the
global route's own parasitics in a session of its own; the stages' own
figures are on the placement estimate.

* A (commit ``bb7d677``): M4's signal RC in every stage, the tree stage
  included.
* B (commit ``7d17114``): the tree stage on the platform's signal RC, M4's
  from the repair stage on. This is the flow's build: its databases were
  written by the committed scripts in a scratch folder and taken into the
  build folder with ``RESTAMP=1``.

================================= ==================== ==================== ====================
Figure                            Run 31 (``80511e1``) A                    B
================================= ==================== ==================== ====================
Tree stage: median leaf           not read             664.2 ps             551.6 ps
clk_core mean / latest register   694.9 / 862.1 ps     776.4 / 1,081.8 ps   686.3 / 857.0 ps
Early launch, clock cells skipped n/a                  4                    8
Hold buffers inserted, 4_cts      6,766                7,860                6,454
Setup WNS at SS, 4_cts estimate   -226.2 ps            -112.8 ps            -96.9 ps
Hold WNS at FF, 4_cts estimate    -13.0 ps             -25.7 ps             -15.6 ps
Worst clock pin, 4_cts            54.8 ps              54.3 ps              54.2 ps
Global route setup WNS / TNS      -78.4 / -389 ps      -27.3 / -1,742 ps    -37.4 / -1,676 ps
  endpoints below 0               25                   194                  194
Global route hold WNS at FF       -9.0 ps (32)         -21.7 ps (47)        +1.6 ps (0)
Global route transition misses    4                    0                    4
================================= ==================== ==================== ====================

With M4's RC in the tree stage the tree builder and the leaf balancing
gave a tree whose median leaf came 112 ps later and whose registers spread
over 607 ps against 477 ps, and hold at FF on the global route missed by
21.7 ps. The clock wire setting was the same in both (M5, read back with
``est::wire_clk_resistance``); the tree stage's use of the signal setting
was not traced further. B keeps the platform's RC for the tree stage
(``flow/rdc_top/cts.tcl`` clears ``signal_wire_layer``).

B meets hold at FF on the global route's parasitics, which run 31 missed
by 9.0 ps on 32 endpoints. The core reset into ``u_flow`` no longer limits
setup. The worst setup endpoints on B's global route are the image skid's
pin gate in slice 0 (``u_ingress/g_slice[0].u_img_skid/u_pin_gate/u_icg/ENA``,
-37.4 ps: its enable comes from ``u_ingress/u_img_port/_432_`` over a
787 ps data path to a gate clocked 211 ps before the launching register),
then ``u_merge/_1574_`` (-31.3 ps), ``_1564_`` (-28.8 ps), ``_1526_``
(-26.3 ps) and ``_1539_`` (-25.0 ps); 194 endpoints miss, -8.6 ps each on
average. B was routed (``make top-gds``) with these misses left to the
routed extraction and the final stage's threshold swaps.
