.. ==========================================================================
.. run41_lane_sram_clock.rst : the lane's SRAM clock buffers under the
..                             SDC's clock-path transition limit
.. ==========================================================================

=======================================================================
Run 41: the lane's SRAM clock buffers under the clock-path limit
=======================================================================

Every constraint file of the lane sets ``set_max_transition -clock_path 60``
(``constraints/rdc_common.sdc``, and the B0 files). On a build of commit
``59b2e43`` from a clean checkout (the lane of run 38a, and its B0), the
output pins of three SRAM clock buffers read over that limit at SS in both
modes, while sign-off's electrical group,
which judges the 150 ps (A0) and 100 ps (B0) data limits, and its clocks
group, which judges register clock pins, both passed::

    clkbuf_sram_3/Y 64.73 ps, clkbuf_sram_4/Y 64.59 ps (at most 60 ps), 3 pins over

Run 41a is the lane built again by the mended flow from an empty build
folder and signed off; run 41b is the B0 lane on run 41a's lane, signed
off. The top was not built again (section 4).

1. Cause
========

Each SRAM's clock pins are taken off the macro tree before the tree is built
and hung on a clock buffer of their own beside the macro
(``flow/common/clock.tcl``, ``attach_macro_clocks``; the lane's
``sram_clock_buffer`` is ``BUFx12_ASAP7_75t_L``). Three of the lane's four
macros are register files (``fakeregfile_64x64``) with two clock pins,
``rclk`` and ``wclk``, of 25 fF each, so their buffers drive 50 fF and a
short wire; the SRAM (``fakeram_256x64``) has one.

The flow's clock slew repair and the project's own targets check judged
every load of the clock network, the macros' clock pins among them, but not
the output pins that drive it. A macro's pin reads its slew on its own
library's thresholds: the register file's library measures from 20% to 80%
and the cells' libraries from 10% to 90%, so the pins read three quarters
of the buffer's output slew. On the tree stage's database of the unchanged
flow (this run's first build, stopped after that stage), with the functional
SDC at SS and parasitics estimated from placement::

    clknet_sram_2  BUFx12_ASAP7_75t_L  rclk, wclk 44.9 ps   clkbuf_sram_2/Y 59.9 ps
    clknet_sram_3  BUFx12_ASAP7_75t_L  rclk, wclk 44.9 ps   clkbuf_sram_3/Y 59.9 ps
    clknet_sram_4  BUFx12_ASAP7_75t_L  rclk, wclk 44.9 ps   clkbuf_sram_4/Y 59.9 ps
    net load 50.0 fF of pins each

The pins read under the repair's 54 ps target, so neither the repair nor
the check saw the buffers, whose outputs read 64.6 to 64.7 ps at sign-off's
extraction.

2. Changes
==========

* ``flow/common/clock.tcl``: ``repair_clock_slew`` judges the output pins
  that drive clock nets as well, where a block sets ``clock_slew_drivers``
  (the lane does, in ``flow/rdc_lane/closing.tcl``). A driver over the
  target is stepped up to the next size; one with no larger size is
  reported and left; only loads are ever split off. The top's flow is
  unchanged.
* ``scripts/check_targets.tcl``: the clock transition item reads every pin
  of the clock network, the driving output pins too, at SS, TT and FF.
* ``scripts/targets_cases.sh`` and ``tests/cases/targets/lane_sram_clock.tcl``:
  the lane's tree-stage database with its SRAM clock buffers made
  ``BUFx2_ASAP7_75t_L`` must fail ``clock/transition/ss`` at one of those
  buffers' own outputs.

3. Run 41a: the lane
====================

``make lane-gds lane-abstract`` from an empty build folder (threads as the
Makefile pins them: 4, and 8 for the detailed route), alone on the host::

    1_synth 0.5, 2_floorplan 0.2, 3_1_global_place 2.2, 3_place 1.8, 4_cts 9.9,
    5_1_grt 14.3, 5_2_route 71.8 (20.0 GB), 5_3_eco 1.6, 6_1_fill 0.8,
    6_final 5.4, 6_gds 0.2, abstract 4.7 min

The stages up to placement ran the flow of run 38a unchanged. The tree stage stepped the
three register files' buffers up to ``BUFx16f_ASAP7_75t_L``, and the
global-route stage, on the global route's parasitics, one of them again::

    4_cts.log:   Clock slew: clknet_sram_3, 1 pins over, worst 64.8 ps, driver clkbuf_sram_3/Y (BUFx12_ASAP7_75t_L) at 64.8 ps
                 Clock slew: clknet_sram_2, 1 pins over, worst 64.6 ps, driver clkbuf_sram_2/Y (BUFx12_ASAP7_75t_L) at 64.6 ps
                 Clock slew: clknet_sram_4, 1 pins over, worst 64.5 ps, driver clkbuf_sram_4/Y (BUFx12_ASAP7_75t_L) at 64.5 ps
                 Clock slew round 1 (-placement): 10 nets over 54.0 ps, 3 resized, 7 split
                 Clock slew round 2 (-placement): 1 nets over 54.0 ps, 0 resized, 0 split
    5_1_grt.log: Clock slew: clknet_sram_3, 1 pins over, worst 54.1 ps, driver clkbuf_sram_3/Y (BUFx16f_ASAP7_75t_L) at 54.1 ps
                 Clock slew round 1 (-global_routing): 5 nets over 54.0 ps, 4 resized, 0 split

(The net left in round 2 is the ``clk_core`` port's own net, which has no
driving cell.) The detailed route ended with 0 violations,
and the routed ECO stage found nothing to mend. Final stage figures, on its
own extraction::

    6_final of rdc_lane: cells 60238, cell_area_um2 8894.1, setup_worst_ss_ps 3.1,
                         hold_worst_ff_ps 1.5, clock_mean_clk_core_ps 327.5

On that extraction at SS, ``clkbuf_sram_2/Y`` reads 51.6 ps
(``BUFx16f``), ``clkbuf_sram_3/Y`` 44.9 ps (``BUFx24``) and
``clkbuf_sram_4/Y`` 52.6 ps (``BUFx16f``); the SRAM's ``BUFx12`` reads
37.6 ps.

``make signoff-lane SIGNOFF_JOBS=6``, 27 min::

    SIGNOFF PASS rdc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... cell_area_um2=8894.1 wire_length_um=2.6215e+05 power_mw=46.024 period_ns=0.941
      setup_slack_ns=0.003083 hold_slack_ns=0.001541 timed_endpoints=56027

Its clocks group reads 46.775 ps on register clock pins (TT), port-register
skew 36.2 ps at SS; its electrical group 139.6 ps on data pins. The own
checks on this build, the targets check on sign-off's parasitics::

    check_targets lane: 6 passed, 0 failed
    PASS clock/transition/ss: worst 52.6 ps at clkbuf_sram_4/Y, 0 of 13967 clock pins over 60 ps (extracted parasitics)
    PASS clock/transition/tt: worst 46.8 ps at u_register/_17865_/CLK, 0 of 13967 clock pins over 60 ps (extracted parasitics)
    PASS clock/transition/ff: worst 46.6 ps at u_register/_17865_/CLK, 0 of 13967 clock pins over 60 ps (extracted parasitics)

``make check-scan-lane`` on the final netlist::

    check_scan lane: 13 passed, 0 failed

``scripts/targets_cases.sh`` on this build: the new case fails as it must::

    PASS lane_sram_clock: FAIL clock/transition/ss: worst 313.9 ps at clkbuf_sram_3/Y, 13 of 13957 clock pins over 60 ps (parasitics estimated from placement)

and the lane's other cases pass as before (9 passed). The three top cases
failed, since this build folder holds no database of the top
(``no database at 'build/rdc_top/3_place.odb'``); they were not run on a
top here.

4. Runs 41b and 41c: the B0 lane
================================

``make lane-b0-gds lane-b0-abstract`` on run 41a's lane (route mode
``touched``, the sessions of commit ``a4251cd``, which keep the router's
patch wires), beside the lane's sign-off run. Run 41b, from the final
session's figures (``reports/6_final.b0_figures``)::

    A0 on B0's figures: hold at FF -3.5 ps (36 endpoints), 1,227 pins over 100 ps
    edit session: 700 cells added, 17 resized; route of 1,129 touched nets 19.9 min, 0 violations
    mend round: 2 buffers on 2 nets, route 1.0 min, 0 violations; 1 pin left over 100 ps
    setup at SS +3.8 ps, hold at FF +0.4 ps (B0's 10 ps), 728 cells disturbed (1.21%),
    hold buffers 5.56% of cell area
    6_final of rdc_lane_b0: 28.0 min, 17.3 GB peak

``make signoff-lane-b0 SIGNOFF_JOBS=10``, 16 min::

    SIGNOFF FAIL rdc_lane_b0 (not signed off): 25 passed; failed: lvs, slack, electrical;
        open: routing, drc; not applicable: antenna, rebuilt, levels, faults
    fail slew/func/SS: 1 pins over; worst slew_b0m_117667/A 0.1 ns (at most 0.1)
    fail pending/hold/*: nothing fails under the pending row rdc_lane_b0:slack:hold/*: remove the row
    fail pending/gds/wires: nothing fails under the pending row rdc_lane_b0:lvs:gds/wires: remove the row

The clocks group reads 47.516 ps on register clock pins (TT). The one pin
over is a data pin: the mend round put a ``BUFx4f`` at the one slow load
of ``net7733``, so the wire ahead of it stayed as long, and its own input
read 100.02 ps (``reports/6_final.electrical``). With the patch wires kept,
no GDS wire end is missing and hold at FF is met, so both rows were
removed; corner-to-corner spacing markers remain in the deck's windows
(M2.S.6 40, M3.S.6 115, M4.S.2 4) and the router's checker reads 632
markers (Corner_Spacing 559 on M2 to M5, end-of-line 70, Metal_Spacing 3),
against 106, 762 and 12,453 V1.M2.EN.2 deck markers and 13,112 Min_Area
markers on run 40a. Their cause in the route of the touched nets has not
been read.

The mend round now puts its buffer half-way between the driver and the
slow loads' centre (``flow/b0/eco.tcl``, ``b0_slew_buffers``); the edit
session's buffers, on port nets, are placed as before. Run 41c is the B0
lane again with that change.

Run 41c: the sessions up to the mend round repeat run 41b's figures (700
cells added, 17 resized, 0 router violations, 6 pins over 100 ps after the
route); the mend buffer of ``net7733`` now stands at (17.8, 22.4) um in
place of (21.8, 36.5), and no pin is left over 100 ps::

    mend round: 2 buffers on 2 nets, route 1.8 min, 0 violations; 0 pins left over 100 ps
    setup at SS +3.8 ps, hold at FF +0.4 ps (B0's 10 ps), 728 cells disturbed (1.21%)
    6_final of rdc_lane_b0: 28.0 min, 17.4 GB peak

``make signoff-lane-b0 SIGNOFF_JOBS=12``::

    SIGNOFF OPEN rdc_lane_b0 (not signed off): 28 passed; open: routing, drc;
        not applicable: antenna, rebuilt, levels, faults
    figures: ... cell_area_um2=8956 power_mw=46.075 setup_slack_ns=0.003809 hold_slack_ns=0.000396

Its electrical group passes (worst data pin 99.18 ps at SS, at most
100 ps) and its clocks group reads 47.516 ps on register clock pins (TT).
The routing and drc groups read the same markers as run 41b (the same 632
lines in the router checker's list), under their pending rows.

``make check-targets-lane REVISION=B0 LANE_SIGNOFF=build/signoff/rdc_lane_b0
CHECKS_DIR=build/checks_b0``, on that run's parasitics::

    check_targets lane: 8 passed, 0 failed
    PASS hold/area: 6854 buffers named hold*, 497.6 um2, 5.56% of 8956.0 um2 of cells (under 8.0% in B0)
    PASS disturbance: 728 of 60238 standard cells (702 added, 26 resized, 0 moved, 0 removed), at most 2410 (4%)
    PASS clock/transition/ss: worst 52.6 ps at clkbuf_sram_4/Y, 0 of 13967 clock pins over 60 ps (extracted parasitics)
    PASS clock/transition/tt: worst 47.5 ps at u_register/_17865_/CLK, 0 of 13967 clock pins over 60 ps (extracted parasitics)
    PASS clock/transition/ff: worst 47.3 ps at u_register/_17865_/CLK, 0 of 13967 clock pins over 60 ps (extracted parasitics)

5. The top
==========

The top was not built or judged again on run 41a's lane. Its figures in the
README and the integration notes remain those of run 40, on run 38a's lane,
whose three register files' clock buffers are the ``BUFx12`` of section 1.
The top's SRAM-free clock network was not changed by this run; its own
clock transition miss (run 40, section 3) stays open.

6. Clock transition under the shift SDC
=======================================

``make check-targets-lane`` runs the targets script a second time under
each level's shift SDC (``TARGETS_MODE=shift``, clock transition alone).
On run 41a's lane (``STAGE=6_final``) and run 41c's B0 lane, on their
sign-off parasitics, the shift mode reads the same pins and figures as the
functional mode::

    note: rdc_lane 6_final, revision A0, shift mode
    PASS clock/transition/shift/ss: worst 52.6 ps at clkbuf_sram_4/Y, 0 of 13967 clock pins over 60 ps (extracted parasitics)
    PASS clock/transition/shift/tt: worst 46.8 ps at u_register/_17865_/CLK, 0 of 13967 clock pins over 60 ps (extracted parasitics)
    PASS clock/transition/shift/ff: worst 46.6 ps at u_register/_17865_/CLK, 0 of 13967 clock pins over 60 ps (extracted parasitics)
    check_targets lane: 3 passed, 0 failed

    note: rdc_lane 6_final, revision B0, shift mode
    PASS clock/transition/shift/ss: worst 52.6 ps at clkbuf_sram_4/Y, 0 of 13967 clock pins over 60 ps (extracted parasitics)
    PASS clock/transition/shift/tt: worst 47.5 ps at u_register/_17865_/CLK, 0 of 13967 clock pins over 60 ps (extracted parasitics)
    PASS clock/transition/shift/ff: worst 47.3 ps at u_register/_17865_/CLK, 0 of 13967 clock pins over 60 ps (extracted parasitics)
    check_targets lane: 3 passed, 0 failed

The functional runs repeat section 3's and section 4's figures (6 and 8
passed, 0 failed). ``make check-targets-cases``: 11 passed, 3 failed;
``lane_sram_clock_shift`` fails ``clock/transition/shift/ss`` at
``clkbuf_sram_3/Y`` (313.9 ps), ``lane_bad_mode`` fails ``run``, and the
three top cases fail for want of a top database in the build folder.
