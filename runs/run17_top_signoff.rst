.. ==========================================================================
.. run17_top_signoff.rst : whole sign-off run of the routed top (run 17)
.. ==========================================================================

==========================================
Run 17: whole sign-off run of the top
==========================================

1. Run
======

``signoff run -j 11 --out build/signoff/rdc_top_run17 signoff/rdc_top.toml``
on run 17's routed database (``runs/run16_top_route.rst``, commit
``99284e2``), in 62 minutes. Lock, size, design, equivalence, structure,
bench, coverage, crossings, gate-level simulation, grid, placement,
mutants, LVS, macros, power, parasitics, corners, DRC (400 of 2,000
windows), exceptions, constraints, SDC and goals pass. Routing and levels
now pass as well; they failed only because ``signoff/pending`` still held
rows for them. The misses, in sign-off's own words::

    fail setup/func/SS: -0.072916 ns (at least 0), g_lane[0].u_lane/hold to u_flow/_55_/D; 94 of 26190 endpoints miss, by 0.9618 ns in all
    fail hold/func/SS: -0.027819 ns (at least 0), u_ingress/u_ref_port/_404_/QN to u_sequencer/_4038_/SI; 137 of 26186 endpoints miss, by 0.5729 ns in all
    fail hold/func/TT: -0.017608 ns (at least 0), u_regs/_1587_/QN to u_boundary/_751_/D; 169 of 26186 endpoints miss, by 1.23 ns in all
    fail hold/func/FF: -0.028545 ns (at least 0), u_regs/_1587_/QN to u_boundary/_751_/D; 236 of 26186 endpoints miss, by 3.027 ns in all
    fail slew/func/SS: 7 pins over; worst g_lane[7].u_lane/beat_img[23] 0.1895 ns (at most 0.15), place17891/Y 0.1635 ns (at most 0.15)
    fail port_skew/func/SS/clk_core: 0.090807 ns (at most 0.04705), u_merge/g_link[2].u_link/g_stage[1].u_stage/_140_/CLK at 0.7016, mean 0.6108; 8 of 889 port registers over
    fail drop/VDD: 2.6994 % (at most 1.5), 18.9 mV at g_lane[7].u_lane (906.714, 104.589)
    fail drop/VSS: 2.8223 % (at most 1.5), 19.8 mV at g_lane[4].u_lane (546.042, 106.905)
    fail registers: 1353 of 11770 registers' next states differ from the RTL: fx, axi_rdata[0], axi_rdata[1], axi_rdata[2], axi_rdata[3] and 1348 more

The setup and hold figures equal the flow's own extraction of the final
stage to the tenth of a picosecond (-72.9 ps, -27.8 ps, -28.5 ps), so the
flow's extraction can choose the ECO's edits.

2. Read from the misses
=======================

* The worst hold at FF is the crossing bank. Its capture clock runs
  through six delay buffers that the repair stage put ahead of the shadow
  clock gate (``u_boundary/u_shadow_gate``), whose enable was late; the
  stage measured only the setup of the paths the gated registers launch,
  not the hold of those they capture.
* The worst setup runs from lane 0's ``hold`` output across the die to
  ``u_flow``: 593 ps inside the lane and 580 ps of repeaters.
* The transition misses are three nets: a repeater driving 900 um to lane
  7's ``beat_img[23]`` (its own output at 163.5 ps), a branch into a merge
  link, and a lane output into the merge (152.2 ps).
* The drop is unchanged from run 16: the lanes' current comes down through
  M9, M8 and M7, and the worst lane is the one whose centre lies farthest
  from an M9 strap.

3. The RTL check
================

The check compares the final netlist with the RTL, and fails on the
configuration registers and the sequencer's state while equivalence proves
the same netlist equal to the synthesized one. The repair stage was run
again in steps from run 17's tree database, and each step's database was
given to ``signoff run --only rtl`` and ``--only equiv``:

================================== ======= =======
Database                           rtl     equiv
================================== ======= =======
3_place                            pass    n/a
4_1_tree                           pass    n/a
after scan reordering              pass    n/a
after slew and design repair       pass    pass
after strips and setup repair      fail    pass
after hold repair, whole stage     fail    n/a
================================== ======= =======

The step that turns the check from pass to fail adds and removes buffers
only (76 rebuffers in, 155 placement buffers and 84 wire buffers out), and
the register ``fx``, its D-input gate and its output inverter are the same
cells on the same nets in both netlists. Both netlists are proved equal to
the one synthesized netlist, so they are equal to each other, and a check
of them against the same RTL cannot pass one and fail the other. The item
is listed as a fault of the command (``tool:`` in ``signoff/pending``).

Standing in for it is the project's own differential simulation
(``make check-regsim``, ``scripts/check_regsim.tcl``): the top's RTL and
its final netlist run side by side with the same stub in place of every
lane, under a random AXI4-Lite workload over every register address and
three complete swaths, and every output but the scan outputs and every
lane input are compared at every ``clk_core`` edge. On run 17's netlist::

    PASS outputs: 12 outputs (108 bits) compared at every clk_core edge, 640746 known bit values
    PASS lanes: 216 lane inputs (2528 bits) compared at every clk_core edge, 14999788 known bit values
    PASS mismatch: the netlist matches the RTL at every compared bit
    check_regsim top: 5 passed, 0 failed

With the inverter that drives ``fx[0]`` turned into a buffer
(``tests/cases/regsim/top_fx_buffer.tcl``) it fails, first at cycle 208 on
``g_lane[0].u_lane.cfg_fx[0]``. It does not cover the lanes' logic (stubs),
swath geometries other than the shortest, or a reset in mid-traffic, and
some configuration bits never toggled at the lanes (for example 32 of 320
threshold bits and 8 of 256 class-gain bits).
