.. ==========================================================================
.. run36_top_closure.rst : the top's four sign-off misses of run 35, traced
.. and repaired ahead of the route
.. ==========================================================================

=====================================================================
Run 36: the causes of run 35's top misses, and a top rebuilt on them
=====================================================================

Run 35's top ended ``SIGNOFF FAIL`` on hold at FF (-7.8 ps), one data
transition (152.5 ps), clock transitions at nine register pins (67.0 ps at
SS) and one M3 spacing violation (``runs/run35_top_route.rst``). Each of
the first three was read on run 35's databases, the placement estimate of
its repair stage (``4_cts.odb``) against the routed extraction of its fill
stage (``6_1_fill.odb``, before the final stage's swaps), with the scratch
scripts of this run; the fixes went into one rebuild of the top from its
tree stage (commit ``4d603b0``), on run 34's lane.

1. Causes on run 35
===================

Hold at FF into lane 2
----------------------

``u_halo/_2428_`` to ``g_lane[2].u_lane/halo_diff_in[7]``: +17.2 ps at FF
on the repair stage's estimate, -10.2 ps routed before the final stage's
swaps. The data path matches within a picosecond; the clocks do not. Over
the 11,484 ``clk_core`` register pins the estimate reads the clock 25.4 ps
later than the routed extraction at FF (rms 26.5 ps), the halo registers
35.4 ps later, and the lanes' clock pins, behind their feeds, only::

    lane        0      1      2      3      4      5      6      7
    routed - estimate at FF (ps)
              -6.3   -7.5   +1.2   -0.5  -15.5  -16.8  -25.7  -20.5

A top register's path into a lane therefore loses the difference once
routed: about 27 ps into lanes 2 and 3, 36 ps from the halo registers. The
repair stage's 10 ps margin and the final stage's threshold swaps (about
10 ps) cover lanes 4 to 7 and not lanes 0 to 3.

Clock transition at nine register pins
--------------------------------------

All nine lie on one leaf, ``clknet_leaf_28_clk_core_regs``: a BUFx16f at
(968.1, 135.0) um driving 33 halo registers around it and five more 28 to
53 um away (``u_core_reset/_6_`` at (985.2, 99.6), four ``u_boundary``
registers near (973, 159)). The estimate read 43.2 to 48.0 ps on it, the
routed extraction 56 to 67 ps, with 116 um of wire, 59 um of it on M7 up
and down via stacks. Over every other register clock pin the routed figure
stayed within 6 ps of the estimate's, and only 131 of 11,792 register
clock pins lie over 25 um from their leaf buffer.

Data transition on lane 7's merge link
--------------------------------------

``u_merge/g_link[7].u_link/net21258``: one BUFx24 at (900.3, 25.9) um to 48
OA21x2 inputs within 19 by 8 um. The global route's parasitics read its
loads at 74.3 ps, below any repair limit; routed it took 77 um of M2 to M5
wire with 231 vias and read 153.4 ps. 41 data nets of the top have more
than 32 loads.

M3 spacing
----------

One Corner_Spacing violation that the router's own check did not report;
no cause was read, and the rebuild routes anew.

2. Fixes (commit ``4d603b0``)
=============================

* Tree stage (``flow/rdc_top/cts.tcl``, ``split_far_sinks``): a register
  clock pin over ``clock_sink_reach`` (25 um) from its leaf buffer gets a
  BUFx8 of its own beside it, shared with the leaf's other far pins within
  30 um, ahead of the leaf balancing.
* Repair stage (``flow/rdc_top/repair.tcl``): for the hold repair alone,
  each lane's clock pin carries a hold uncertainty raised by
  ``lane_hold_extra`` over the SDC's 5 ps: 22, 22, 30, 30, 15, 15, 15 and
  15 ps for lanes 0 to 7, from the table above. It is taken off after the
  repair, so that every later stage reads the SDC alone.
* Repair stage: ``set_max_fanout 32`` ahead of ``repair_design``.
* Global-route slew session (``flow/rdc_top/grt_slew.tcl``): the limit is
  115 ps (was 130), and a net's slow loads are grouped into clusters of at
  most 30 um, one repeater a cluster (half-way for a lone load, at the
  centre for several), where run 35 gave each load one of its own.

3. Stages
=========

``make top-gds`` from the tree stage on, at commit ``4d603b0`` (4 threads;
detailed route 12 threads), then the final stage again at commit
``b5cd361`` (section 4), from ``logs/stages.txt``::

    4_1_tree of rdc_top: 13.1 min, 1.4 GB peak
    4_cts of rdc_top: 15.8 min, 1.7 GB peak
    5_1_grt of rdc_top: 14.2 min, 3.2 GB peak
    5_2_route of rdc_top: 79.9 min, 18.9 GB peak
    5_3_eco of rdc_top: 1.8 min, 1.8 GB peak
    6_1_fill of rdc_top: 1.3 min, 3.3 GB peak
    6_final of rdc_top: 8.6 min, 4.3 GB peak     (commit 4d603b0)
    6_final of rdc_top: 8.2 min, 4.3 GB peak     (commit fa0c2d4)
    6_gds of rdc_top: 0.5 min, 1.8 GB peak

The global-route stage's wall time includes its slew session. The
repair stage's figures stay on the placement estimate, as in run 35
(setup -105.1 ps at SS, hold -20.4 ps at FF there; run 35: -96.9 and
-15.6 ps), and are not the routed figures.

Tree stage::

    Far sinks: 30 buffers for register clock pins over 25.0 um from their driver

Repair stage: 51 nets over 32 loads were split by ``repair_design``
(``RSZ-0035 Found 51 fanout violations``).

Global-route slew session::

    GRT slew: 94 data loads over 115.0 ps on the global route's parasitics
    GRT slew: 24 buffers inserted, 0 data loads left over 115.0 ps

Detailed route: 20,391 violations after the first iteration, then 2,619,
1,727, 103, 19, 3, and 0 in the 17th, 79.9 min at 12 threads; the routed
ECO stage found nothing to mend::

    ECO: nothing to mend

4. Final stage
==============

The final stage's threshold swaps at commit ``4d603b0`` met setup and left
one hold endpoint at FF, inside ``u_ingress/u_img_port``, whose data cells
had gone to SLVT in the setup passes::

    ECO hold ff: 177 endpoints under 2.0 ps, worst -20.7 ps
    ECO hold ff: 176 of 177 endpoints mended, worst -0.4 ps
    ECO hold ff left: -0.4 ps from u_ingress/u_img_port/_432_/QN to u_ingress/u_img_port/_425_/D

The cells of that path (the launching flop, ``_228_`` INVx5 and
``rebuffer22078`` BUFx12f, all SLVT) had 8.3 ps of setup room, under the
10 ps that a swap to RVT needs. Commit ``b5cd361`` lets an SLVT data cell
go back to LVT where 4 ps of room is left and 3 ps stays after the swap;
the final stage then read::

    ECO hold ff: 177 endpoints under 2.0 ps, worst -20.7 ps
    ECO hold ff: 176 of 177 endpoints mended, worst 0.3 ps
    ECO hold ss: 7 of 7 endpoints mended, worst 2.0 ps
    ECO hold ff: 1 of 2 endpoints mended, worst 0.6 ps
    ECO setup last pass 1: 0 gates, 0 launching and 0 capturing flops to SLVT, setup ss 8.1 ps

The final database's figures, each corner read in a session of its own
(``reports/6_final.figures``):

================================= ====================== ======================
Figure                            Run 36                 Run 35
================================= ====================== ======================
Setup worst at SS                 +5.7 ps                +3.8 ps
Hold worst at SS                  +2.0 ps                +2.3 ps
Hold worst at FF                  +0.3 ps                -7.8 ps
Data transition over 150 ps       none                   152.5 ps (6 pins)
clk_core clock pins, worst slew   52.6 ps at SS          67.2 ps at SS
Cells / cell area                 55,046 / 8,799.5 um2   53,633 / 8,688.0 um2
SLVT share of cells               6.0%                   6.9%
================================= ====================== ======================
