.. ==========================================================================
.. run35_top_route.rst : the top routed by the current flow on run 34's lane
.. ==========================================================================

=========================================================
Run 35: the top routed by the current flow on run 34's lane
=========================================================

The top of run 33b (tree stage on the platform's RC, repair on M4's,
commit ``7d17114``) was taken through the global-route stage's slew
session (commit ``522090a``), the detailed route, the routed ECO stage
(commit ``193f6e1``), fill, the final stage and the stream, by
``make top-gds``, on run 34's routed lane views. The global-route stage's
slew session ran in a scratch folder with the committed script and was
taken in with ``RESTAMP=1``, as were the tree, repair and global-route
stages of run 33b.

1. Stages
=========

From ``logs/stages.txt`` (4 threads; detailed route 12 threads, beside
the B0 lane's route at 6 threads for its first 65 minutes)::

    4_1_tree of rdc_top: 14.6 min, 1.4 GB peak
    4_cts of rdc_top: 12.3 min, 1.7 GB peak
    5_1_grt of rdc_top: 10.2 min, 3.1 GB peak
    5_1_grt slew session of rdc_top: 6.8 min, 3.1 GB peak
    5_2_route of rdc_top: 80.4 min, 19.3 GB peak
    5_3_eco of rdc_top: 1.7 min, 1.7 GB peak
    6_1_fill of rdc_top: 1.1 min, 3.3 GB peak
    6_final of rdc_top: 13.7 min, 4.2 GB peak
    6_gds of rdc_top: 0.5 min, 1.8 GB peak

Global-route slew session (``flow/rdc_top/grt_slew.tcl``): 42 data loads
over 130 ps on the global route's parasitics, the worst four on
repeater-to-repeater nets in the north strip at 156 to 180 ps (98 to
107 ps on the estimate); each got a buffer half-way to its load::

    GRT slew: 42 buffers inserted, 4 data loads left over 130.0 ps

The loads left read 130.3 to 131.1 ps. The buffers are placed one a load,
so a net with several slow loads (``u_ingress/g_slice[1].u_img_skid/place13274``)
got one each; one buffer for all of a net's slow loads would be fewer.

Detailed route: violations 20,024 after the first iteration, 2,581,
1,530, 98, then 0 in the 19th (stubborn tiles), 80.4 min at 12 threads.

2. Routed ECO stage
===================

On the routed extraction one data net read over 150 ps::

    ECO: data net u_merge/g_link[7].u_link/net21258, 29 far loads, worst 153.4 ps

Its buffer would have sent 54,770 nets to the router again (stopped after
the stage's first reading). Commit ``193f6e1`` leaves a net whose driver
has a faster threshold twin (here a ``BUFx24_ASAP7_75t_L``) to the final
stage's swap::

    ECO: data net u_merge/g_link[7].u_link/net21258 at 153.4 ps left to the final stage's swap of BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL
    ECO port registers: 890, mean clock arrival 604.0 ps, latest 31.9 ps after it
    ECO: nothing to mend

3. Final stage
==============

The final stage's threshold swaps on the routed extraction, read with one
SPEF a corner::

    ECO setup pass 1: 267 gates, 93 launching and 0 capturing flops to SLVT, setup ss -72.2 ps
    ECO setup pass 9: 0 gates, 0 launching and 0 capturing flops to SLVT, setup ss -6.9 ps
    ECO hold ff: 447 endpoints under 2.0 ps, worst -23.2 ps
    ECO hold ff: 404 of 447 endpoints mended, worst -10.4 ps
    ECO hold ss: 17 of 17 endpoints mended, worst 2.3 ps
    ECO hold ff: 62 endpoints under 2.0 ps, worst -10.4 ps
    ECO hold ff: 18 of 62 endpoints mended, worst -10.2 ps
    ECO setup again pass 1: 9 gates, 0 launching and 0 capturing flops to SLVT, setup ss 0.8 ps

(The first line is read after the first pass; the routed database before
any swap was not timed on its own.) The final database's figures
(``reports/6_final.figures``, the flow's extraction):

================================= ====================== ======================
Figure                            Run 35                 Run 22 (sign-off)
================================= ====================== ======================
Setup WNS at SS                   +3.8 ps                +0.8 ps
Hold WNS at SS                    +2.3 ps                +1.3 ps
Hold WNS / TNS at FF              -7.8 / -103.8 ps       -0.9 ps (2 endpoints)
Data transition, worst            152.5 ps (6 pins)      152.3 ps (1 pin)
Clock transition at SS            67.2 ps                45.7 ps (register pins)
clk_core mean register arrival    653.2 ps               not read
Cells / cell area                 53,633 / 8,688.0 um2   9,091 um2
SLVT share of cells               6.9%                   not read
================================= ====================== ======================

The hold misses at FF lie on ``u_halo``'s registers into lane 2's
``halo_diff_in`` and ``halo_gain_west_in`` pins (-10.2 ps to -5.9 ps),
where the swaps ran out. The data transition misses are on
``u_merge/g_link[7]``'s loads of ``net21258`` (152.5 ps at worst after the
driver went to SLVT), the lane-7 merge link of review finding 5. The
clock transition figure is the flow's over all clock pins.

4. Sign-off
===========

``make signoff-top SIGNOFF_JOBS=12`` (``signoff run signoff/rdc_top.toml
-j 12``) on this database, 58 minutes (drc 41 min, routing 58 min of
wall time from the start)::

    PASS  rtl          7 of 7 items passed, 767 s
    PASS  lvs          7 of 7 items passed, 1014 s
    OPEN  electrical   11 of 13 items passed, 1517 s
            fail slew/func/FF: 6 pins over; worst u_merge/g_link[7].u_link/_0769_/B 0.1525 ns (at most 0.15)
    OPEN  slack        28 of 30 items passed, 1520 s
            fail hold/func/FF: -0.007769 ns (at least 0), u_halo/_2428_/QN to g_lane[2].u_lane/halo_diff_in[7]; 34 of 26186 endpoints miss, by 0.1009 ns in all
    PASS  drc          3 of 3 items passed, 2458 s
    FAIL  clocks       14 of 16 items passed, 2736 s
            fail slew/func/TT: 62.884 ps (at most 60), u_core_reset/_6_/CLK; 5 of 11784 pins over
    PASS  ir           2 of 2 items passed, 2982 s
    FAIL  routing      5 of 6 items passed, 3486 s
            fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: net13953 and scan_en_tree_1_749 at 874.935 188.127 um
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... cell_area_um2=8688 wire_length_um=7.863e+05 power_mw=392.41 period_ns=0.941
      setup_slack_ns=0.003732 hold_slack_ns=-0.007769 timed_endpoints=64676 exceptions=7
      excepted_endpoints=1304 max_delays_ns=5.823 throughput_gpixel_s=34.006
    SIGNOFF FAIL rdc_top (not signed off): 25 passed; failed: routing, clocks; open: slack, electrical, record; not applicable: frozen, antenna, rebuilt, faults

IR drop: VDD 1.380%, VSS 1.387% (at most 1.5%), at lane 6. The open items
were matched against run 22's pending rows, which this run's rows have
since replaced.

Against the flow: setup at SS +3.7 ps against the final stage's +3.8 ps,
hold at FF -7.77 ps against -7.8 ps, and the same six transition pins, so
the final stage's session, with one SPEF a corner, reads as sign-off does
(review finding 4). The clock transition misses lie on register clock pins
in sign-off's TT table (62.9 ps) and SS table (67.0 ps); the flow reads SS
and FF only, and its 67.2 ps at SS is the same miss.

The sign-off RTL check, which failed at the top from the setup-repair
stage on in runs 16 to 22 (a ``tool:`` row), passes on this database: the
top's setup repair swaps no pins since commit ``f18f28b``, and this is the
first top built to sign-off since. ``make check-regsim`` passes on it too
(5 passed: 216 lane inputs, 2,528 bits, compared at every ``clk_core``
edge).

5. Left open
============

* hold at FF on ``u_halo`` into lane 2's halo inputs (-7.8 ps, 34
  endpoints): the final stage's threshold swaps ran out there;
* data transition on the lane-7 merge link's ``net21258`` (152.5 ps);
* clock transition on five register clock pins (62.9 ps at TT);
* one M3 corner-spacing violation that the router did not report;
* own checks on this database: ``check-regsim`` (5 passed) and the top's
  scan shift with netlist lanes (``check_scan top: 114 passed, 0 failed``)
  pass; the targets check fails on the clock transition pins of sign-off's
  clocks row (``FAIL clock/transition/ss: worst 67.2 ps at
  u_core_reset/_6_/CLK, 8 of 16199 clock pins over 60 ps``) and passes
  SLVT share, channels and IR (1.39%, 2.47% with the lane's);
* flat timing with run 34's lanes (``make check-flat``): ``check_flat: 6
  passed, 4 failed``; setup met at SS (+1.4 ps in func, 637.7 ps in
  shift), annotation passes in every mode and corner, hold -1.7 ps at SS
  and -5.9 ps at FF (TNS -47.6 ps) in both modes;
* the B0 load on this top was not counted.
