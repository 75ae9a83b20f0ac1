.. ==========================================================================
.. run18_top_eco.rst : the top's threshold-swap and grid ECO (run 18)
.. ==========================================================================

=====================================================
Run 18: threshold swaps and grid straps on run 17
=====================================================

1. Change
=========

The top's final stage now has its own ECO (``flow/rdc_top/eco.tcl``,
commit ``8c1f9c5``), run on run 17's filled and extracted database. Every
edit keeps the signal wires as routed:

* Cells change flavour only, among the kit's RVT, LVT and SLVT twins, whose
  outline and pins are compared master by master before a swap. The RVT
  views are read by this stage and streamed into the GDS.
* Setup at SS: the LVT cell of largest stage delay on each failing path
  goes to SLVT, pass after pass, then launching and capturing flops. What
  is left gets useful skew: the capturing flop's clock cells go to RVT (a
  later capture), the launching end's to SLVT.
* Port registers of ``clk_core`` later than their mean clock arrival by
  more than 40 ps get their clock cells swapped to SLVT, and the SDC is
  read again, since the port budgets count from that mean.
* Hold at FF, then SS, then FF again: for each failing endpoint, data cells
  go from LVT to RVT where the setup slack through the cell stays at its
  target, then the capturing flop's clock cells go to SLVT and the
  launching flop's to RVT, each kept only if no worst slack gets worse.
* The grid's M8 straps are divided three times and its M9 straps four times
  (``flow/rdc_top/grid.tcl``), with the grid's own via masters at every new
  crossing, and each new M9 strap is a supply pin. No signal is routed on
  M8 or M9 at this level.

The grid's division was chosen from static-drop runs of
``analyze_power_grid`` on run 16's database, with the instance powers and
M9 sources of run 16's sign-off run:

=============================== ============ ============
M8 / M9 straps per net          VDD drop     VSS drop
=============================== ============ ============
as routed (sign-off, run 16)    2.70%        2.82%
M8 x2, M9 x2                    1.63%        not run
M8 x3, M9 x4                    1.40%        1.41%
=============================== ============ ============

The stage's log::

    ECO setup pass 8: 0 gates, 0 launching and 0 capturing flops to SLVT, setup ss -22.7 ps
    ECO skew: setup ss -7.8 ps
    ECO port registers: 889 of clk_core, mean clock arrival 632.6 ps, 4 later than 40.0 ps after it
    ECO port registers: mean 632.4 ps, latest 72.5 ps after it
    ECO hold ff: 330 of 330 endpoints mended, worst 0.3 ps
    ECO hold ss: 68 of 68 endpoints mended, worst 2.0 ps
    ECO hold ff: 5 of 5 endpoints mended, worst 2.0 ps
    Grid: 32 M8 straps, 132 M9 straps (pins), 3000 M7-M8 vias and 4036 M8-M9 vias added

800 cells were swapped (390 LVT to RVT, 407 LVT to SLVT, 3 SLVT to RVT),
1.3% of the top's 59,965 cells; SLVT is 3.9% of them.

2. Sign-off
===========

``signoff run -j 7 --out build/signoff/rdc_top_run18 signoff/rdc_top.toml``.

=========================== ====================== ======================
Item                        Run 17                 Run 18
=========================== ====================== ======================
Setup at SS                 -72.9 ps, 94 endpoints -1.5 ps, 1 endpoint
Hold at SS / TT / FF        -27.8 / -17.6 / -28.5  met / met / met
Transition at SS            7 pins, 189.5 ps       2 pins, 170.0 ps
Port skew at SS             90.8 ps, 8 registers   70.9 ps, 10 registers
IR drop VDD / VSS           2.70% / 2.82%          1.40% / 1.41%
RTL check                   fails (tool)           fails (tool)
=========================== ====================== ======================

Hold passes at every corner and in both modes, the drop passes (VDD
1.404% and VSS 1.412%, both at lane 6), and DRC (400 windows), routing,
LVS, grid and levels pass; clock transition is 41.7 ps at TT. Port skew
misses at SS and TT (53.4 ps, 4 registers) and passes at FF: the late
registers are the merge links' output stages, whose leaves lie behind
chains of balancing buffers that a swap to SLVT shortens by about 3 ps
each. Sign-off's closing line::

    SIGNOFF FAIL rdc_top (not signed off): 24 passed; failed: ir; open: rtl, slack, clocks, electrical, record

where ir fails only because ``signoff/pending`` still held its row.

The remaining setup miss::

    fail setup/func/SS: -0.001457 ns (at least 0), g_lane[2].u_lane/hold to u_flow/_55_/D; 1 of 26190 endpoints miss, by 0.001457 ns in all

It is the same register as before, now from lane 2's ``hold`` output:
the flow's extraction put lane 0's path at -7.8 ps, and sign-off's puts lane
2's at -1.5 ps. The capturing leaf cannot be clocked later, since its other
registers then launched -12.6 ps paths, and the data path is SLVT
throughout. The two transition misses are the nets behind a slow driver and
a lane output, which a swap cannot mend; the routed repeater stage
(``flow/rdc_top/route_eco.tcl``) takes them up in run 19.

Scan shift (``make check-scan-top SCAN_TOP_LANES=stub``: 66 passed, 0
failed) and the differential RTL simulation (``make check-regsim``: 5
passed, 0 failed) pass on run 18's netlist.

The "Before ECO" and "After ECO" lines of the common final stage take the
first path group's worst slack, not the design's (110.3 ps and 121.6 ps
above are the reset's max-delay group); the top's ECO reports its own
worst over all groups.
