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

6. B0: the lane's route of the touched nets alone
=================================================

Run 34 had stopped B0's touched-net route on the lane at 832,365
violations. Its B0 edit database (``6_1_edits.odb``, 694 cells, 2,366
nets without wires) was routed again in scratch sessions with the
committed scripts, and then by the B0 stage (``make lane-b0-gds``,
commits ``f5c5cf9`` and ``45119fb``):

* Kept wires, router's own pin access (as in run 34), one iteration: the
  router printed ``Error2: bp.y() >= ep.y()`` on zero-length segments of
  the kept wires, counted 1,331,920 violations at the end of its first
  iteration and stopped on ``Error: checkConnectivity break, net
  rst_core_n``. The kept wires are misread, not the new ones.
* Every other net held: its wire detached, its shapes copied to special
  wires of the net, its route guides cleared (the router read a special
  net's guides as unconnected, ``DRT-0218``). The 2,366 nets routed from
  1,098 violations at 30% of the first iteration to 14 after the third,
  and then stood at 1 to 8 up to the 43rd (stubborn tiles); stopped there.
* The B0 stage with rounds of 16 iterations, 6 threads: 3,714 violations
  after the first iteration, then 468, 232, 27, 14, 14 and 1 from the
  seventh; 25.9 min for the route with its pin access (3,114 pins). The
  router then crashed at its end, before any report or database was
  written::

      Signal 11 received
       2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
       3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)
       4# drt::io::Writer::updateDb(...)
       5# drt::TritonRoute::endFR()

* ``pin_access`` on the unheld database, then the held route with
  ``-no_pin_access``: 525,997 violations at 30% of the first iteration,
  as with kept wires; stopped.

The B0 stage therefore fails in its route session. The held route is
correct up to the router's write-back; the ECO notes of ``signoff help
closing`` route such a hold in a scratch session read from DEF, where the
database's stored access points play no part, and splice the new wires
back. That is not yet written.

5. Sign-off and own checks
==========================

``make signoff-top SIGNOFF_JOBS=9`` on this database, 66 minutes, with run
35's pending rows still in place::

    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row rdc_top:electrical: remove the row
    FAIL  slack        30 of 31 items passed
            fail pending/*: nothing fails under the pending row rdc_top:slack: remove the row
    FAIL  clocks       16 of 17 items passed
            fail pending/*: nothing fails under the pending row rdc_top:clocks: remove the row
    FAIL  routing      6 of 7 items passed
            fail pending/*: nothing fails under the pending row rdc_top:routing: remove the row
    OPEN  record       0 of 1 items passed
    figures: ... cell_area_um2=8799.5 wire_length_um=7.8914e+05 power_mw=392.77 period_ns=0.941
      setup_slack_ns=0.005748 hold_slack_ns=0.000261 timed_endpoints=64676 exceptions=7
      excepted_endpoints=1304 max_delays_ns=5.823 throughput_gpixel_s=34.006
    SIGNOFF FAIL rdc_top (not signed off): 25 passed; failed: routing, slack, clocks, electrical; open: record

Every other check passed (lock, size, design, structure, equiv, bench,
coverage, placement, gatesim, rtl, mutants, power, grid, parasitics,
corners, lvs, macros, crossings, ir, exceptions, constrained, sdc, drc,
levels, goals). The items behind the four rows, from ``report.json``::

    hold/func/FF     0.000261 ns, u_ingress/u_img_port/_432_/QN to u_ingress/u_img_port/_425_/D
    setup/func/SS    0.005748 ns, ref_data[124] to u_ingress/g_slice[3].u_ref_skid/_0848_/D
    slew/func/SS     0 pins over; worst u_merge/g_link[5].u_link/_1080_/D 0.1426 ns
    slew/func/TT     (clocks) 43.231 ps, u_halo/_2882_/CLK; 0 of 11784 pins over
    port_skew/func/SS/clk_core  0.036858 ns (at most 0.04705)
    drop/VDD 1.3803 %, drop/VSS 1.3876 %
    rules            0 violations

Against the flow's final figures: setup at SS +5.7 ps against +5.7 ps, hold
at FF +0.26 ps against +0.3 ps. The pending rows of the top were then
removed, and the run repeated with ``--record`` (section 7).

Own checks on this database, with the sign-off folder of the first run:

* ``make check-flat``: 10 passed, 0 failed; setup +5.7 ps at SS in func,
  hold +2.0 ps at SS and +0.3 ps at FF in both modes, annotation passes
  (3,688 outputs reach no load).
* ``make check-targets-top``: 7 passed, 0 failed; every clock pin under
  60 ps (55.6 ps at SS at ``lane_feed_0_rep1/A``, 16,338 pins), SLVT 6.0%,
  widest channel 8.03 um, IR 1.39% top and 2.47% with the lane. Its
  information line on hold buffers::

      INFO hold/area: 7329 buffers named hold*, 534.3 um2, 6.07% of 8799.5 um2 of cells (the 8.0% limit applies to B0)

  6.07% misses the A0 target of 6.0% (specification, section 13); run 35
  had 6,122 (5.14%). The lanes' raised hold uncertainty in the repair stage
  added about 1,200.
* ``make check-regsim``: 5 passed, 0 failed.

7. Sign-off with the record
===========================

With the top's rows gone from ``signoff/pending`` (commit ``2a27075``),
``signoff run signoff/rdc_top.toml -j 12 --record`` on the same database,
71 minutes::

    PASS  slack        30 of 30 items passed
    PASS  electrical   13 of 13 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=8799.5 wire_length_um=7.8914e+05 power_mw=392.77 period_ns=0.941
      setup_slack_ns=0.005748 hold_slack_ns=0.000261 timed_endpoints=64676 ...
    SIGNOFF PASS rdc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``runs/signoff.csv`` holds its rows. ``make check-scan-top`` with netlist
lanes on this database: 114 passed, 0 failed (56 of 56 chains simulated).

8. Review findings on this run
==============================

* Finding 3 (routed hold against the estimate): the gap was the clock, not
  the data wires; the estimate reads the top's registers 25.4 ps late at FF
  and the lanes' pins 0 to 26 ps late (section 1). It is covered by the
  repair stage's raised hold uncertainty at the lane pins, calibrated on run
  35, not by a new clock RC; the final stage had only swaps left to do, and
  the routed ECO stage nothing.
* Finding 5 (data transition on lane outputs): the lane-7 merge net was a
  48-load select net, split now above 32 loads; worst data transition
  142.6 ps at sign-off.
* Finding 6 (clock transition on every clock pin): 55.6 ps at SS worst over
  all 16,338 clock pins on the routed extraction (targets check), 43.2 ps
  at TT on register pins at sign-off.
* Finding 9 (runtime): one detailed route of the top, 79.9 min at 12
  threads; the routed ECO stage found nothing to mend.
* Finding 2 (hold buffers): 6.07% of the top's cell area, over the A0
  target of 6.0% (``signoff/pending``).

9. B0 load on the final A0 databases
====================================

``make b0-load`` on run 34's lane and run 36's top, with the sign-off
parasitics of run 36's first sign-off run (``build/b0_load/summary.txt``)::

    PASS b0/lane/load: 644 cells touched (186 added or resized, 458 displaced), 1.07% of 60266 (at most 4%)
    PASS b0/lane/setup_room: 0 hold endpoints without setup room at SS for their delay cells
    PASS b0/lane/clock: 0 clock nets over 60 ps, on the frozen tree
    PASS b0/top/load: 1238 cells touched (359 added or resized, 879 displaced), 2.25% of 55046 (at most 4%)
    FAIL b0/top/setup_room: 5 hold endpoints without setup room at SS for their delay cells
    PASS b0/top/clock: 0 clock nets over 60 ps, on the frozen tree

The five endpoints are port inputs of ``u_ingress`` (``g_slice[0].u_ref_skid``
``_0848_``, ``_0850_``, ``_0859_``, ``_0865_`` and ``u_ref_port/_407_``),
0 to 2.7 ps short of B0's hold at FF with 10.7 to 20.0 ps of setup at SS.
Flat timing over the eight placements: 323 hold misses at FF (worst
-4.74 ps) and 414 pins over 100 ps at FF, 11 nets over in some placements
only. This run's hold-area lines (lane 4.96%, top 4.68% after the ECO)
counted only hold buffers whose full name starts with ``hold``; the targets
check counts those in a module's scope too (6.07% on the top), and
``scripts/b0_load.tcl`` now counts as it does. Its rerun is section 10.

10. B0 load, counted again
==========================

``make b0-load`` again with ``scripts/b0_load.tcl`` counting hold buffers
in module scopes, on the same databases and parasitics: every figure of
section 9 repeated, and the hold-area lines read::

    PASS b0/lane/hold_area: hold buffers 488.3 um2 after the ECO, 5.49% of cell area (under 8%)
    PASS b0/top/hold_area: hold buffers 544.3 um2 after the ECO, 6.18% of cell area (under 8%)
    b0_load: 7 passed, 1 failed

The one failure is ``b0/top/setup_room`` of section 9.

11. B0 lane: the touched route with the access points destroyed
================================================================

The B0 stage's route and final sessions were run again by hand on the B0
edit database of section 6 (the edit session's script unchanged), at
commit ``9b4e1e6``, 6 threads for the route::

    ECO: 1111 touched nets without wires, 1255 more nets over 694 ECO cells lose theirs
    ECO: 12995 stored access points destroyed
    ECO: 58798 nets held with their wires
    ECO: round 1 left 1 violations; 1 held nets named in them are routed again
    ECO: detailed route of 2367 nets in 2 rounds, 58.0 min, 1 violations

58.8 min and 17.9 GB for the session. The router wrote its database back in
both rounds. One short stayed through the second round's 16 iterations::

    violation type: Short
        srcs: net:u_background/_00370_ net:u_background/net7133
        bbox = (71.9280, 96.9930) - (71.9460, 97.1020) on Layer M3

The final session extracted the result and stopped, as it must, on the
router's violation (``B0 detailed route left '1' violations``). Its figures
(``reports/6_final.b0_figures``), B0's SDC (10 ps hold uncertainty, 100 ps
data transition):

=============================== ============= ================ ==============
Figure                          A0 (run 34)   B0, whole route  B0, touched
=============================== ============= ================ ==============
Setup worst / TNS at SS         +3.5 / 0 ps   -18.8 / -144.9   -14.9 / -101.3
Hold worst at SS                +9.4 ps       +1.5 ps          +0.5 ps
Hold worst / TNS at FF          -3.4 / -42.8  -4.5 / -19.0     -4.7 / -19.0
Hold endpoints at FF            27            9                8
Pins over 100 ps                1,256         12               8
Hold buffers, share of area     n/a           5.52%            5.52%
Route                           n/a           129.4 min        58.0 min
=============================== ============= ================ ==============

Routing only the touched nets keeps 3.9 ps of the setup that the whole
route gave up, not the rest: most of B0's setup loss at SS comes with the
edits and their new wires, which the edit session read on A0's extraction
with estimates for the new wires (+3.5 ps there). The B0 lane stays open:
one short, setup -14.9 ps at SS, hold -4.7 ps at FF on 8 endpoints and 8
transition pins over 100 ps.
