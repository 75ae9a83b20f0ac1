.. ==========================================================================
.. run14_lane_route_eco.rst : routed buffer ECO on the lane; SIGNOFF PASS
.. ==========================================================================

==================================================
Run 14: routed buffer ECO on the lane, signed off
==================================================

Run 11 left the lane with one sign-off miss, six pins at 151.9 ps of
transition at FF on ``u_background/net8634``, and the targets check failed
the 60 ps clock transition at the input of one split buffer
(``runs/run11_lane_eco.rst``). Both need wire, not a threshold swap:

* ``net8634`` has 37 loads and a BUFx10 at (82, 86) um whose output
  transition is 59 ps at SS; the late pins lie 20 to 30 um away, around
  (72 to 80, 102 to 108) um, so the wire is what is slow.
* ``slew_4_buffer17691``, the split buffer in front of two packer port
  registers, hangs on ``clknet_4_4_0_clk_core_regs`` 88 um from the net's
  BUFx16f. The clock-slew repair only looked at register clock pins, so it
  never saw this input.

The new stage ``5_3_eco`` (``flow/common/route_eco.tcl``, ``make lane-eco``)
extracts the routed database, and before any edit chooses:

* every data net with a pin over 150 ps whose driver is under 130 ps: the
  loads within 20 ps of the limit get a BUFx6f (SLVT) at their centre;
* every clock net whose driver is fast and whose loads pass 54 ps: a
  BUFx12f (SLVT) half-way between the driver and those loads.

Its own words::

    ECO: data net u_background/net8634, 17 far loads, worst 153.5 ps
    ECO: clock net clknet_4_6__leaf_u_register\/window_clock, 5 far loads, worst 61.5 ps
    ECO: clock net clknet_4_7__leaf_u_register\/window_clock, 6 far loads, worst 56.4 ps
    ECO: clock net clknet_4_4_0_clk_core_regs, 1 far loads, worst 90.8 ps

The four buffers were legalized with every other cell locked and the
touched nets routed again globally (``global_route -start_incremental`` and
``-end_incremental``). The detailed router could not route those nets
alone:

* with only the touched nets' wires destroyed, it read all 552,460 guides,
  laid 430,660 wires in track assignment and reached 622,393 violations
  at 30% of its first iteration (as in run 08); stopped;
* with the guides of every other net removed as well, it assigned only 207
  wires but reached 1,339,044 violations at 80% of its first iteration;
  stopped.

The stage therefore destroys every signal net's wires, keeps the guides,
and routes the lane again: 62,043 nets, 0 violations after the sixth
iteration, 1 h 08 min at 8 threads, 21.8 GB at peak. Fill and the
threshold-swap ECO (``6_final``) then ran as before. Its hold pass now also
tries up to three clock cells above the capturing leaf: with the leaf
alone, two scan hops in ``u_packer`` stayed at -0.2 and -0.1 ps; the gate
and buffer above each brought them to +3.4 and +3.6 ps::

    Before ECO: setup ss -23.9 ps, hold ff -2.1 ps
    After ECO: setup ss 3.8 ps, hold ff 1.7 ps, 46 swaps, 6516 of 305703 cells SLVT

Sign-off
========

With the rows ``rdc_lane:electrical`` and ``rdc_lane:record`` taken out of
``signoff/pending``, ``signoff run -j 10 signoff/rdc_lane.toml --record``
on this database (about 21 min)::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  ir           2 of 2 items passed
    ...
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    figures: bench_pixels_per_cycle=32 synth_cells=46998 die_area_um2=17754 core_area_um2=17463 cell_area_um2=9000.4 wire_length_um=2.6436e+05 power_mw=46.883 period_ns=0.941 setup_slack_ns=0.003761 hold_slack_ns=0.001704 timed_endpoints=44976 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS rdc_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Items read from ``build/signoff/rdc_lane/report.json``:

==================== ======================== =========================
Item                 Run 11                   Run 14
==================== ======================== =========================
Setup at SS          +3.7 ps                  +3.8 ps
Hold at FF           +1.4 ps                  +1.7 ps
Data slew at FF      151.9 ps (6 pins over)   144.9 ps (none over)
Port skew at SS      within 47.05 ps          40.7 ps
Clock slew at TT     within 60 ps             40.1 ps
IR drop VDD / VSS    1.08%                    1.08% / 0.97%
Power                46.86 mW                 46.88 mW
Verdict              FAIL (rows, electrical)  PASS
==================== ======================== =========================

``runs/signoff.csv`` holds the lane's recorded figures from this run.

Own checks on the same database: the targets check (``make
check-targets-lane``, with this run's extraction) passes all six items,
the clock transition now at 51.3 ps worst at SS (0 of 13,691 clock pins
over 60 ps); utilization 53.1%, SLVT 3.2%, IR 1.08%. The scan shift check
(``make check-scan-lane``) passes, 13 passed and 0 failed over 6 chains.
