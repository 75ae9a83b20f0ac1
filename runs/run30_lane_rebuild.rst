.. ==========================================================================
.. run30_lane_rebuild.rst : the lane rebuilt with its clock slew repair
.. ==========================================================================

============================================================
Run 30: the lane rebuilt from empty with clock slew repair
============================================================

Run 28 ended ``SIGNOFF FAIL`` on port-register skew (61.2 ps against
47.05 ps). Its tree stage left ``u_packer/_10812_`` and ``_10813_`` on
level nets of the free tree, 106 and 125 um from their buffers (115.4 ps of
clock slew at SS on the estimate), and its routed ECO stage then put a
clock buffer ahead of one of them and routed the whole block a second time
(47 minutes). The lane's tree stage judged only register clock pins, and
its slews after an odb edit were those of the round before.

1. Changes
==========

Commit ``bae9f5f`` changes ``flow/common/clock.tcl`` and the lane's tree
and global-route stages.

* ``repair_clock_slew`` judges every pin of the clock network where the
  block sets ``clock_slew_all_pins`` (buffer, gate and SRAM clock pins as
  well as registers), splits a wire whose sinks lie beyond
  ``clock_split_reach`` half-way to them, times the design again in full
  each round, and names its buffers after those of earlier stages.
* ``advance_split_registers`` feeds a split that stands more than 20 ps
  after the mean from a nearby net of the same tree, behind skew buffers.
* The global-route stage repeats the clock slew repair on the global
  route's parasitics, with its edits routed incrementally.

2. Stages
=========

The lane was built from an empty build folder at 4 threads (detailed route
at 8) with ``make lane-gds lane-abstract``. Its stages are listed below from
``logs/stages.txt``. The tree stage was run three times while its script was
corrected, and the time of its last run is given.

=================== ========== ========= =============================================
Stage               Time (min) Peak (GB) Result
=================== ========== ========= =============================================
1_synth             0.5        0.3
2_floorplan         0.2        0.6
3_1_global_place    2.0        1.2
3_place             1.7        1.4
4_cts               9.5        1.3       register clock slew 49.3 ps (run 28: 115.4 ps)
5_1_grt             12.7       2.2       setup -17.5 ps, hold +8.3 ps at FF, estimate
5_2_route           62.7       20.0      0 violations, 8 threads
5_3_eco             1.4        1.8       nothing to mend (run 28: 47.0 min)
6_1_fill            0.7        1.5
6_final             4.6        2.8       setup +3.5 ps, hold met
6_gds               0.2        0.8
abstract            3.6        1.4       three corners side by side
=================== ========== ========= =============================================

The whole build takes 1 h 40 min without the placed lane's views (2.8 min,
which the top's floorplan needs), against 2 h 21 min in run 28. The tree
stage's lines::

    Clock slew round 1 (-placement): 7 nets over 54.0 ps, 0 resized, 7 split
    Split slew_5_buffer: 59.2 ps after the mean on clknet_4_15_0_clk_core_regs, -2.6 ps on u_packer/u_step_gate/skew_127_net9675
    Split slew_6_buffer: 52.8 ps after the mean on clknet_4_6_0_clk_core_regs, -0.7 ps on skew_363_net9911

and the global-route stage's, on the global route's parasitics::

    Clock slew round 1 (-global_routing): 4 nets over 54.0 ps, 3 resized, 0 split
    Clock slew round 2 (-global_routing): 3 nets over 54.0 ps, 0 resized, 2 split
    Clock slew round 3 (-global_routing): 1 nets over 54.0 ps, 0 resized, 0 split

The net left over 54 ps is the clock port's own net, whose transition is
set by the SDC.

3. Sign-off
===========

The first sign-off run on this database failed ``routing`` (13,054
``Min_Area/M2`` markers and corner spacing on M2 to M5), ``drc``
(``V1.M2.EN.2`` on 12,307 places) and the LVS item ``gds/wires`` (10 shapes
on M2 inside ``SDFHx1`` flops missing from the GDS), with the note::

    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

With nothing to mend, the routed ECO stage had saved the database from its
session after extracting it, which drops the router's patch wires. Run 28
hid this by routing again after its edits. Commit ``0c34084`` passes the
routed database on unchanged in that case, and the stages from ``5_3_eco``
on were run again (12 minutes). Every stage input of the build is then that
of commit ``0c34084``.

``signoff run signoff/rdc_lane.toml -j 8 --record`` on that database ended::

    SIGNOFF PASS rdc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The port-register skew passes, so the pending row ``rdc_lane:clocks`` is
removed, and ``--record`` renewed the lane's rows of ``runs/signoff.csv``
(``timed_endpoints`` 56,027 and ``exceptions`` 1, since ``scan_en`` is timed
in shift mode), so ``rdc_lane:record`` is removed too.

The sign-off figures are listed below against run 14, the last pass, and
run 28.

================================== ============== ============== ==============
Figure                             Run 14         Run 28         Run 30
================================== ============== ============== ==============
Setup at SS / hold at FF           +3.8 / +1.7 ps +7.5 / +2.3 ps +3.5 / +1.6 ps
Port-register skew at SS           40.7 ps        61.2 ps        35.6 ps
Clock slew                         40.1 ps        46.5 ps        46.5 ps
Worst data transition (FF)         144.9 ps       not read       148.4 ps
IR drop, VDD / VSS                 1.08 / 0.97%   1.08%          1.08 / 0.97%
Placed cells / cell area           61,830 / 9,000 60,339 / 8,901 60,266 / 8,896
Power (TT workload)                46.88 mW       46.11 mW       46.09 mW
Mutants killed                     not read       not read       96.7%
================================== ============== ============== ==============

4. Own checks
=============

The lane's own checks on this database both pass. ``make check-scan-lane``
shifts each of the six chains through the final netlist::

    PASS chain5/shift: scan_in[5] reaches scan_out[5] after exactly 1833 edges (inverted) on clk_core
    check_scan lane: 13 passed, 0 failed

``make check-targets-lane`` reads every clock pin on the sign-off
extraction::

    PASS clock/transition/ss: worst 52.1 ps at u_register/_19007_/CLK, 0 of 12716 clock pins over 60 ps (extracted parasitics)
    INFO hold/area: 6671 buffers named hold*, 486.3 um2, 5.47% of 8895.8 um2 of cells (the 8.0% limit applies to B0)
    check_targets lane: 6 passed, 0 failed

5. Not checked
==============

The B0 load was not counted again on this database, and flat timing was not
run, since the top was not routed against it.
