.. ==========================================================================
.. run34_lane_rebuild_b0_route.rst : the lane rebuilt, and B0's route of
.. the touched nets alone
.. ==========================================================================

====================================================================
Run 34: the lane rebuilt from empty, and B0's touched-net route
====================================================================

1. The lane from an empty build folder
======================================

``make lane-gds lane-abstract`` rebuilt the lane from an empty build
folder; every lane stage input is the content of commit ``604ed0c``, which
equals that of run 30 (commit ``0c34084``) for every lane stage. The top's
synthesis, floorplan and placement ran beside it (``make -j 3``), and the
top's tree-stage trials of run 33 from the tree stage on. Stage times and
peak memory (``logs/stages.txt``)::

    1_synth of rdc_lane: 0.7 min, 0.3 GB peak
    2_floorplan of rdc_lane: 0.3 min, 0.6 GB peak
    3_1_global_place of rdc_lane: 2.8 min, 1.2 GB peak
    3_place of rdc_lane: 2.5 min, 1.4 GB peak
    abstract_placed of rdc_lane: 2.9 min, 0.7 GB peak
    4_cts of rdc_lane: 12.4 min, 1.3 GB peak
    5_1_grt of rdc_lane: 16.1 min, 2.2 GB peak
    5_2_route of rdc_lane: 80.5 min, 20.3 GB peak
    5_3_eco of rdc_lane: 1.8 min, 1.8 GB peak
    6_1_fill of rdc_lane: 0.9 min, 1.5 GB peak
    6_final of rdc_lane: 6.0 min, 2.8 GB peak
    6_gds of rdc_lane: 0.2 min, 0.8 GB peak
    abstract of rdc_lane: 4.6 min, 1.3 GB peak

The build took 2 h 02 min of wall time against run 30's 1 h 40 min; the
detailed route (8 threads) shared the machine with the top's stages and
ran 80.5 min against 62.7. The figures repeat run 30's exactly: setup
+3.5 ps at SS, hold +1.6 ps at FF, clock slew 52.1 ps at SS, mean register
insertion 303.2 ps (views, SS).

``make signoff-lane`` (``signoff run signoff/rdc_lane.toml -j 4``), 49 min::

    SIGNOFF PASS rdc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: bench_pixels_per_cycle=32 synth_cells=46998 die_area_um2=17754 core_area_um2=17463
      cell_area_um2=8895.8 wire_length_um=2.6182e+05 power_mw=46.088 period_ns=0.941
      setup_slack_ns=0.003453 hold_slack_ns=0.001585 timed_endpoints=56027 exceptions=1
      excepted_endpoints=0

The record item passes against ``runs/signoff.csv`` as written from run 30.

2. B0's route of the touched nets alone
=======================================

``flow/b0/route_touched.tcl`` (commit ``bb7d677``) routes only the nets
that the B0 edits touched, with the wires of every other net that has a
shape on M1 or M2 over an ECO cell taken up as well, and repeats the route
with the pin's net taken up where the router stops on DRT-1231. On this
build's A0 lane the edit session repeated run 32 exactly (678 cells added,
16 resized, 694 disturbed, 1,111 nets touched) and the route session read::

    ECO: 1111 touched nets without wires, 1255 more nets over 694 ECO cells lose theirs
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        Completing 20% with 0 violations.
        Completing 30% with 525989 violations.
        Completing 50% with 525989 violations.
        Completing 60% with 832365 violations.

Pin access took 9 minutes (6 threads) and the first iteration reached 60%
after about 20 more; the route was stopped there. The violation count rose
in two steps of the die rather than spreading with the touched nets, which
points at the kept wires rather than at the 2,366 routed nets; the router's
report is written only at the end of a route, so the rule and layer were
not read. The router printed ``Number of DEF vias: 0`` in this session,
against the generated vias that the kept wires use; whether the kept wires
lose their vias on reading was not established.

B0's route therefore stays the whole block on its guides
(``B0_ROUTE_MODE=whole``, the default in ``mk/b0.mk``), and routing only
the touched nets stays open.

3. B0 with the whole route
==========================

With ``B0_ROUTE_MODE=whole`` (commit ``809da7e``) the B0 stage ran again on
the same A0 lane: the same edits (694 cells), then every signal net routed
again on its guides at 6 threads beside the top's route::

    ECO: 60053 nets to be routed again on their guides
    [INFO DRT-0199]   Number of violations = 1160.     (after the 3rd iteration)
    [INFO DRT-0199]   Number of violations = 4.        (4th and 5th)
    [INFO DRT-0199]   Number of violations = 0.        (6th, stubborn tiles)
    ECO: detailed route of 60053 nets, 129.4 min, 0 violations

The extraction session's figures of the routed B0 lane, with B0's SDC
(10 ps of hold uncertainty, 100 ps data transition), against A0's:

=============================== ============= =============
Figure                          A0 (run 34)   B0 routed
=============================== ============= =============
Setup WNS / TNS at SS           +3.5 / 0 ps   -18.8 / -144.9 ps
Hold WNS at SS                  +9.4 ps       +1.5 ps
Hold WNS / TNS at FF            -3.4 / -42.8  -4.5 / -19.0 ps
Hold endpoints at FF            27            9
Pins over 100 ps                1,256         12
Hold buffers, share of area     n/a           5.52%
Standard cells                  60,266        60,944
=============================== ============= =============

The route of every net gave up 22.3 ps of setup at SS that the A0 route
had, and left 9 hold endpoints and 12 transition pins that the edits had
met on the A0 wires' extraction. The session then stopped, since the final
session's stage figures wrote ``6_final.figures`` anew and the check of the
router's violations found no line; the ECO's own figures now go to
``6_final.b0_figures`` (fixed after this run). The B0 lane was therefore
not streamed, and neither its views nor its sign-off (``signoff/rdc_lane_b0.toml``)
were run. B0's lane stays open: a route that keeps A0's wires is needed to
keep A0's setup, which is what the touched mode of section 2 aims at.
