.. ==========================================================================
.. run11_lane_eco.rst : threshold-swap ECO on the routed lane
.. ==========================================================================

===============================================
Run 11: threshold-swap ECO on the routed lane
===============================================

Run 07 left the routed lane with setup at SS (-25.3 ps on 14 endpoints),
hold at FF (-0.5 ps on 3 scan hops), a late packer port register (59.3 ps
after the port registers' mean clock arrival, limit 47.05 ps) and six
``u_background`` pins at up to 153.5 ps of transition (limit 150 ps). An ECO
with new or resized cells could not be routed incrementally (run 08), and a
second routing of the lane failed equivalence (run 09).

The final stage is now split. ``6_1_fill`` places the fillers and extracts
the routed database (``flow/common/fill.tcl``); ``6_final``
(``flow/common/eco.tcl``) loads it with that extraction at SS and FF and
runs the block's own edits, ``flow/rdc_lane/eco.tcl``, which swap cells
between their LVT and SLVT twins only. The kit's LVT and SLVT LEF views of
all 212 cells are identical apart from the implant layers (both LEF files
were compared macro by macro), so no pin moves, no wire is touched and the
extraction stands. The stage ran on the run 07 routed database (the lane's
earlier stages are unchanged), twice from the same inputs with the same
netlist both times.

The ECO's own lines (``build/rdc_lane/logs/6_final.log``)::

    Before ECO: setup ss -25.3 ps, hold ff -1.3 ps
    ECO setup pass 1: 16 gates, 3 launching and 0 capturing flops swapped, setup ss -11.1 ps
    ECO setup pass 5: 0 gates, 0 launching and 2 capturing flops swapped, setup ss -5.9 ps
    ECO skew: clkbuf_4_10_0_clk_core_regs above _291_ to SLVT: setup ss -5.9 to -1.3 ps
    ECO skew: skew_538_buffer10096 above _291_ to SLVT gave setup -0.7, hold -1.3 (5 under target): undone
    ECO skew: clkbuf_1_1_0_clk_core_regs above _291_ to SLVT: setup ss -0.7 to 3.7 ps
    ECO port register u_packer/_10812_ at 401.5 ps, 58.9 ps after the mean
    ECO port register u_packer/_10812_ now at 382.8 ps, 40.2 ps after the mean
    ECO: SDC read again, setup ss -0.8 ps
    ECO setup again, pass 1: 1 gates, 0 launching and 0 capturing flops swapped, setup ss 3.7 ps
    ECO hold: u_packer/_09474_/SI at -0.5 ps, clkbuf_3_5_0_u_packer/g_entry[12].entry_clock to SLVT: 1.4 ps
    After ECO: setup ss 3.7 ps, hold ff 1.4 ps, 39 swaps, 6446 of 305729 cells SLVT

Diagnosis and steps:

* Setup: the failing paths in ``u_register`` were already SLVT over most
  of their gates; swapping the rest gained 3 ps. The launching flops (the
  lane's input registers ``_291_`` and ``_293_``) and two capturing flops
  gained 17 ps more. The last 6 ps came from useful skew by threshold: the
  clock buffers above ``_291_`` went to SLVT one trial at a time, each kept
  only if setup gained and hold at FF kept its count and worst.
* The port budgets count from the registers' mean clock arrival, which
  those clock swaps move. A first sign-off run of this ECO found one input
  path (``beat_first`` to ``u_register/_17533_``) 2.2 ps short that the
  ECO's session had not seen; the SDC is now read again after the clock
  swaps, which showed -0.8 ps there, and one more swap mended it.
* Port skew: the late packer port registers sit behind a clock-slew split
  buffer; that buffer and the two above it, which drive at most four clock
  pins each, went to SLVT, 18.7 ps earlier.
* Hold: the capturing flop as SLVT made each scan hop worse (its hold time
  is longer) and was undone; the leaf buffer that clocks it, as SLVT, mended
  each.
* Transition: the six pins hang on one 37-load net driven by a BUFx10 whose
  far pins are limited by the wire; its driver as SLVT took the worst from
  153.5 to 151.9 ps at FF. SLVT inputs have more capacitance than LVT, so
  swapping the loads would not help. This stays open; it needs a split of
  the net and a routed ECO.

Figures of the flow's extraction, before and after
(``build/rdc_lane/reports/6_final.figures``):

==================== =============== ===============
Figure               Run 07          Run 11
==================== =============== ===============
Setup at SS          -25.3 ps        +3.7 ps
Setup TNS at SS      -120.8 ps       0
Hold at FF           -1.3 ps         +1.4 ps
Latest clock arrival 401.5 ps        382.9 ps
SLVT share           3.1%            3.2%
Cell area            8,999.4 um2     8,999.4 um2
==================== =============== ===============

Sign-off
========

``signoff run signoff/rdc_lane.toml`` on the ECO'd database (6 cores) passed
setup, hold, port skew and every clock check; it ended FAIL only because
the pending rows for slack and clocks still stood, and nothing failed under
them (those rows are now removed)::

    FAIL  slack        36 of 37 items passed
            fail pending/*: nothing fails under the pending row rdc_lane:slack: remove the row
    FAIL  clocks       10 of 11 items passed
            fail pending/*: nothing fails under the pending row rdc_lane:clocks: remove the row
    OPEN  electrical   11 of 13 items passed
            fail slew/func/FF: 6 pins over; worst u_background/_16283_/A1 0.1519 ns (at most 0.15)
    figures: ... power_mw=46.861 period_ns=0.941 setup_slack_ns=0.003663 hold_slack_ns=0.001421 ...
    SIGNOFF FAIL rdc_lane (not signed off): 24 passed; failed: slack, clocks; open: electrical, record

With the rows removed, the lane's open items are data transition (above)
and the run record, which waits for a whole run to pass. LVS, DRC,
equivalence, gate-level simulation, IR drop and the bench passed in the
same run.

The own checks on the same database: scan shift passes (``make
check-scan-lane``, 13 passed, 0 failed, 6 chains), and the targets check
(``make check-targets-lane``, with this run's extraction) passes SLVT share
(3.2%), utilization and IR drop (1.08%) and still fails clock transition at
the input of one clock-slew split buffer, which the swaps brought from 90.8
to 89.4 ps at SS::

    FAIL clock/transition/ss: worst 89.4 ps at slew_4_buffer17691/A, 2 of 13688 clock pins over 60 ps (extracted parasitics)
    check_targets lane: 3 passed, 3 failed
