.. ==========================================================================
.. constraints.rst : timing constraints of the lane and the top
.. ==========================================================================

==============================
Brume-RDC timing constraints
==============================

The comparator is timed at two levels, the lane partition ``rdc_lane`` and
the top ``rdc_top``, each in a functional mode (``func``) and a scan shift
mode (``shift``). The top reads the lane through its timing views. Times in
the SDC files are in ps and loads in fF, the units of the ASAP7 libraries.
The budgets at the top's ports are the specification's and are locked in the
sign-off limits. The lane's budgets are derived here.

1. Clocks
=========

Both clocks are created on their ports with a common waveform origin, so
``clk_axi`` rises with every second rising edge of ``clk_core`` and the paths
between them are timed as ordinary synchronous paths. The clocks are listed
below.

=========== ========= =============== ================ ====================
Clock       Port      Period (func)   Period (shift)   Levels
=========== ========= =============== ================ ====================
clk_core    clk_core  941 ps          5000 ps          lane and top
clk_axi     clk_axi   1882 ps         5000 ps          top
=========== ========= =============== ================ ====================

Before the clock tree is built the clocks are ideal. The flow sets
``clock_tree_built`` to 1 and reads the SDC again after clock tree synthesis,
and the clocks are then propagated. The same files serve both stages.

2. Modes
========

Each mode holds the test ports by case analysis, as listed below. The lane
has no ``scan_mode`` port.

======== ========= =========== ==============================================
Mode     scan_en   scan_mode   Effect on timing
======== ========= =========== ==============================================
func     0         0           clock gates follow their enables, reset
                               synchronizers are in the path
shift    free      1           ``scan_en`` is timed as an input, reset
                               synchronizers are bypassed
======== ========= =========== ==============================================

In shift mode ``scan_en`` is left free and carries the scan budget (40% of
the 5 ns shift period) like ``scan_in``. Its buffer tree to every scan flop
and clock gate is then checked for setup and hold at the shift clock, which
covers the switch between shift and capture. Both paths of each scan mux are
timed at 5 ns in that mode. On run 22 (top) and run 14 (lane), with the
sign-off extraction, the ``scan_en`` paths had at least 65.3 ps of hold slack
at FF and 914.6 ps of setup slack at SS at the top, and 51.9 ps and 2,476.7 ps
in the lane.

The flow reads a third file per level in which both ports are left free.
Hold repair then sees the shift paths, and no clock gate loses its clock.
Sign-off never reads that file.

3. Margins and limits
=====================

The margins below are common to both levels and both modes.

================================= =========================================
Item                              Value
================================= =========================================
Setup uncertainty                 28 ps
Hold uncertainty                  5 ps
Derate, cells and nets            0.95 early, 1.05 late
Derate, SRAM macros               0.90 early, 1.10 late
Maximum transition, data          150 ps
Maximum transition, clock         60 ps
Output load, top                  10 fF
Output load, lane                 20 fF
Input driver                      ``BUFx4_ASAP7_75t_L``
================================= =========================================

The lane's output load is that of its longest output net in the top, which
carries 17.7 fF of wire at SS (run 22). Each lane output is driven by a
``BUFx6f_ASAP7_75t_L``, so that the same master meets the transition limit in
all eight placements.

The SRAM derate is set on the library cells ``fakeram_256x64`` and
``fakeregfile_64x64``, whose views are typical only. It appears in the lane's
files alone, because the top holds no SRAM of its own.

4. Top port budgets
===================

Every budget counts from the mean clock arrival at the registers of its
clock, which ``at_mean_arrival`` gives after the tree is built. The internal
window is the period less the budget and the setup uncertainty. The
functional budgets are listed below. Every minimum delay is 0.

================ ============================================ ========== ========= =========
Interface        Ports                                        Clock      Budget    Window
================ ============================================ ========== ========= =========
Image            ``img_valid``, ``img_data``, ``img_ready``   clk_core   425 ps    488 ps
Reference        ``ref_*`` inputs and ``ref_ready``           clk_core   615 ps    298 ps
Candidates       ``cand_valid``, ``cand_data``,               clk_core   380 ps    533 ps
                 ``cand_ready``
AXI4-Lite        ``axi_*``                                    clk_axi    940 ps    914 ps
Scan, top        ``scan_en``, ``scan_mode``, chains 0 to 5    clk_core   376.4 ps  536.6 ps
                 and 8 to 55
Scan, top        chains 6 and 7                               clk_axi    752.8 ps  1101.2 ps
================ ============================================ ========== ========= =========

In shift mode every port takes 40% of the 5000 ps period against its own
clock, which leaves 2972 ps inside.

5. Lane port budgets
====================

Every lane input is driven by a register of the top with no logic between,
and every lane output comes from a register of the lane (interface
specification, section 9). That includes ``cand_ready``, which is the
credit register of the lane's candidate link in the top. A lane path that
crosses the boundary therefore has one register at each end, and the cycle
is split as below.

============================== ========== =======================================
Part                           Share      Covers
============================== ========== =======================================
Outside the lane               250 ps     register and driver of the other level,
                                          route between the strip and the lane pin
Setup uncertainty              28 ps
Inside the lane                663 ps     lane logic up to the first or from the
                                          last register
============================== ========== =======================================

An ``SDFHx1_ASAP7_75t_L`` with a ``BUFx4_ASAP7_75t_L`` into 10 fF takes
94 ps at the slow corner without derate, so about 150 ps is left for the
route. The lane's scan ports are wired straight to the top's scan ports and
keep the top's 40% of the period. In shift mode every lane port takes 40% of
the 5000 ps period, as at the top. The lane's budgets stand in its sign-off
configuration in place of locked limits.

A minimum delay of 0 assumes that the register of the top is clocked no
earlier than the lane's mean arrival less its own clock-to-Q. The top's tree
is balanced to the lane's insertion delay, and flat timing across both
levels holds it to that.

6. Asynchronous resets
======================

``rst_core_n`` and ``rst_axi_n`` are asserted asynchronously at the top and
enter only their two-flop reset synchronizers, with the ``scan_mode`` bypass
beside them. They have no input delay. Each is bounded by
``set_max_delay -ignore_clock_latency`` and has no hold check, as listed
below. The lane's ``rst_core_n`` comes from the top's reset pipeline and is
timed like any other lane input.

============ ============== ============== ====================================
Reset        Bound (func)   Bound (shift)  Reached in shift
============ ============== ============== ====================================
rst_core_n   941 ps         3000 ps        the synchronous resets of clk_core
rst_axi_n    1882 ps        3000 ps        the synchronous resets of clk_axi
============ ============== ============== ====================================

7. Exceptions
=============

The complete list of exceptions is below. Each carries its reason as a
comment in the SDC. There is no false or multicycle path inside a clock
domain or between the two clocks.

================================ ============ =====================================
Exception                        Levels       Reason
================================ ============ =====================================
case analysis on ``scan_en``     lane, top    selects func mode (section 2)
case analysis on ``scan_mode``   top          selects the mode (section 2)
``set_max_delay`` from resets    top          asynchronous input (section 6)
``set_false_path -hold`` from    top          the synchronizer resolves either
resets                                        edge of an asynchronous reset
================================ ============ =====================================

8. Files
========

The constraint files are listed below. The mode files create the clocks,
set the case analysis and give the budgets. They source the common files.

================================= ==============================================
File                              Content
================================= ==============================================
``rdc_lane_func.sdc``             lane, functional mode
``rdc_lane_shift.sdc``            lane, shift mode
``rdc_lane_flow.sdc``             lane, read by the flow
``rdc_top_func.sdc``              top, functional mode
``rdc_top_shift.sdc``             top, shift mode
``rdc_top_flow.sdc``              top, read by the flow
``rdc_common.sdc``                propagation, uncertainty, derates, limits
``rdc_lane_macros.sdc``           SRAM derates
``rdc_lane_ports.sdc``            lane loads, drivers and budgets
``rdc_top_ports.sdc``             top loads, drivers, budgets and resets
================================= ==============================================

The lane's timing views are written with the Tcl variable ``rdc_views`` set
to 1 before the SDC is read. The lane then sets no driving cell, because
``write_timing_model`` would fold the driver's delay into every arc.
