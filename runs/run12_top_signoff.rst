.. ==========================================================================
.. run12_top_signoff.rst : routed top, GDS and its first whole sign-off run
.. ==========================================================================

=================================================
Run 12: routed top, GDS and first sign-off run
=================================================

The run 10 top (tree stage and global route, commit ``6ac8543``) was
detail-routed again from its global-route database (``make top-route``, 8
threads; the earlier attempt of run 10 ended with its session). The router
reached no violation in its sixth iteration, after 5 h 22 min and a peak of
20.4 GB::

    [INFO DRT-0199]   Number of violations = 18452.
    [INFO DRT-0199]   Number of violations = 2567.
    [INFO DRT-0199]   Number of violations = 1434.
    [INFO DRT-0199]   Number of violations = 48.
    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 33:21:59, elapsed time = 05:22:14, memory = 18172.33 (MB), peak = 20357.41 (MB)

The final stage (``6_1_fill``, then ``6_final``, which has no edits of its
own at the top) and the GDS merge with the run 11 lane followed. The routed
top's picture is ``runs/top_routed.png`` (``make top-routed-image``).

Figures of the flow's own extraction (``build/rdc_top/reports/6_final.figures``),
against the tree stage's placement estimate of run 10:

==================== ============== ==============
Figure               Run 10a (tree) Run 12 (routed)
==================== ============== ==============
Setup WNS at SS      -170.6 ps      -400.2 ps
Setup TNS at SS      -2,253 ps      -30,756 ps
Hold WNS at FF       -90.7 ps       -318.9 ps
Latest clk_core leaf 762.0 ps       981.2 ps
Worst clock slew     51.2 ps        84.3 ps
Router violations    n/a            0
Cells                60,044         60,044
==================== ============== ==============

Read from the reports:

* The worst setup path runs from ``rst_core_n`` through the core reset
  synchronizer's gate to the merge links; one net on it, from
  ``load_slew22030`` to ``place17866`` (56 fF), has 137 ps of wire delay and
  409 ps of transition once routed, against the placement estimate.
* The latest ``clk_core`` register is still in ``u_halo`` (954.6 ps of
  source latency in ``reports/6_final.skew``), the group of registers behind
  the distant data buffer of run 10, now 190 ps later than at the tree
  stage; the hold misses follow from it.
* The routed top's timing is therefore far from its estimate, and the cause
  is in placement and the tree stage (long transport nets, the ``u_halo``
  leaf), not in routing; it stays open.

Sign-off
========

``signoff run -j 12 signoff/rdc_top.toml`` on this database. Size, design,
bench, coverage and mutants passed, and equivalence, antenna, crossings,
placement, gate-level simulation, grid, macros, RTL, LVS, power, parasitics
and corners ended with nothing failing under the rows that
``signoff/pending`` still held for them; those rows are removed. The
structure check found two constant outputs, ``axi_bresp[0]`` and
``axi_rresp[0]``, which the interface defines as 0 (the slave answers OKAY
or SLVERR only); they are now listed under ``[[allow]]`` in
``signoff/rdc_top.toml``. The misses, in sign-off's own words::

    fail setup/func/SS: -0.40023 ns (at least 0), u_core_reset/_7_/QN to u_sequencer/g_lane[0].u_lane_gate/u_icg/ENA; 416 of 26190 endpoints miss, by 31.54 ns in all
    fail output_setup/func/SS: -0.098772 ns (at least 0), u_ingress/u_img_port/_432_/QN to img_ready; 1 of 162 endpoints miss
    fail hold/func/FF: -0.34577 ns (at least 0), g_lane[6].u_lane/halo_ref_out[2] to u_halo/_2623_/D; 1500 of 26186 endpoints miss, by 104.6 ns in all
    fail slew/func/SS: 131 pins over; worst wire28159/A 1.313 ns (at most 0.15), g_lane[0].u_lane/halo_gain_west_in[14] 0.9541 ns (at most 0.15)
    fail drop/VDD: 2.7997 % (at most 1.5), 19.6 mV at g_lane[3].u_lane (417.834, 104.589)
    fail drop/VSS: 7.4399 % (at most 1.5), 52.1 mV at wire22900 (291.6, 186.84)

The setup miss starts where the tree stage's did (the core reset
synchronizer's output gating the sequencer's lane clock gates, -170.6 ps in
run 10). The hold misses end in ``u_halo``, whose registers have the latest
``clk_core`` arrival (above); whether each endpoint sits on that leaf was
not read. The worst transitions are on the halo inputs of the lanes and
the ``wire*`` buffers of long nets. The cause of the VSS drop in the north
strip was not read in this run.

Own checks on the routed top: the scan shift check (``make check-scan-top
SCAN_TOP_LANES=stub``, each lane replaced by a shift register of its
recorded chain lengths) passes, 66 passed and 0 failed over 56 chains. The
targets check (``make check-targets-top``, with this run's extraction)
first failed to load the top, since it did not name the lane views that the
top's setup now reads; it names the hand-off views since, and reports::

    PASS vt/slvt: 2.8% of 60044 cells are SLVT (at most 35%)
    INFO hold/area: 13750 buffers named hold*, 1002.4 um2, 11.12% of 9017.1 um2 of cells (the 8.0% limit applies to B0)
    INFO cells: 60044 at 6_final, 4.29 times the estimate of 14000 and 2.15 times the planned 27945
    PASS channels: 8 lanes, widest channel 8.03 um (at most 10.0)
    FAIL clock/transition/ss: worst 560.4 ps at wire22967/A, 118 of 17201 clock pins over 60 ps (extracted parasitics)
    FAIL ir/top: 7.44% (at most 1.5%)
    FAIL ir/total: 1.08% lane and 7.44% top, 8.52% together (at most 3.0%)
    check_targets top: 2 passed, 5 failed

Flat timing across the hierarchy (``make check-flat``: the top's final
netlist with all 8 lane netlists, each copy with the lane's sign-off SPEF,
in sta) ran at SS and FF in both modes::

    FAIL flat/setup/func/ss: worst -400.2 ps, TNS -43628.0 ps
    FAIL flat/hold/func/ss: worst -355.8 ps, TNS -74308.6 ps
    INFO flat/setup/func/ff: worst -39.3 ps, TNS -103.6 ps
    FAIL flat/hold/func/ff: worst -357.2 ps, TNS -155262.7 ps
    PASS flat/setup/shift/ss: worst 2155.8 ps, TNS 0.0 ps
    FAIL flat/hold/shift/ss: worst -219.4 ps, TNS -4893.6 ps
    FAIL flat/hold/shift/ff: worst -219.5 ps, TNS -10623.6 ps
    FAIL flat/annotation/func/ss: 3670 drivers without parasitics
    check_flat: 1 passed, 9 failed

Flat setup at SS equals sign-off's at the top (-400.2 ps). The annotation
item fails in every session on 3,670 drivers. Of them, 3,494 are the tree
builder's ``clkload*`` dummy loads, whose outputs drive no net; of the rest,
the entries read (the top's ``_34_`` to ``_41_`` and lane 0's ``_408_`` to
``_413_``) are buffers whose input alone is connected, and lane 0's
``_137_`` drives ``setting_block_rows[6]``, which was not traced further;
the rest of the list was not read one by one. Counting outputs that drive
no net is a weakness of the check; it is left as it is and listed here.

The run then finished (51 min at 12 cores). Routing, DRC (396 of 1,980
windows), SDC, constrained endpoints and exceptions ended with nothing
failing under their rows, which are removed; goals passed. The clock check
adds two misses::

    fail port_skew/func/SS/clk_core: 0.30741 ns (at most 0.04705), u_core_reset/_7_/CLK at 0.8979, mean 0.5905; 176 of 888 port registers over
    fail slew/func/TT: 78.739 ps (at most 60), u_halo/_2213_/CLK; 28 of 11784 pins over
    figures: bench_pixels_per_cycle=32 synth_cells=27970 die_area_um2=1.9632e+05 ... power_mw=397.31 period_ns=0.941 setup_slack_ns=-0.40023 hold_slack_ns=-0.34577 ... throughput_gpixel_s=34.006
    SIGNOFF FAIL rdc_top (not signed off): 7 passed; failed: gatesim, equiv, rtl, crossings, placement, macros, grid, routing, antenna, power, drc, lvs, corners, parasitics, sdc, constrained, exceptions; open: structure, ir, slack, clocks, electrical, levels, record

Each "failed" item above failed only on its own stale pending row
("nothing fails under the pending row"), and those rows are removed. A
structure check alone on the same database (``signoff run --only
structure``) then passed with the two response bits listed, and its row is
removed too. The top's open items are slack, clocks, electrical, IR drop,
levels (the lane is not PASS) and the record.
