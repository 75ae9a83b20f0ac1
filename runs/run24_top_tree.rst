.. ==========================================================================
.. run24_top_tree.rst : the top's tree stage, lane feeds and hold buffers
.. ==========================================================================

==============================================================
Run 24: top tree stage, balanced lane feeds and delay cells
==============================================================

1. Starting point
=================

Run 22 (``runs/run22_top_signoff.rst``) carries the hold buffers of its
tree stage. Counted by their top-level names, as the targets check did,
they are 12,718 ``BUFx2`` (927.3 um2, 10.20% of the cells). Counted through
the hierarchy, with those that repair put inside ``u_merge`` and the other
units, they are 14,493 (1,056.7 um2, 11.63% of 9,089.7 um2). B0 adds its
own, so A0 has to leave room under the 8% of section 13 of the
specification.

Each hold buffer was classed by the path it sits on, found by tracing
through buffers to the first cell on either side, and the clock arrivals of
each class were read in one session a corner, with the lanes as their SS
and FF views. A lane's registers are counted at its pin's arrival plus its
mean insertion, 316.1 ps at SS (the view's figure) and 193.4 ps at FF (read
in the same way on the lane's routed database with its FF parasitics). The
classes of run 22's tree stage (``4_cts``, placement estimate) are listed
below, with the mean late clock arrival at launch and capture of the paths
they sit on.

===================================== ======= ========= ================= =================
Class                                 Buffers Share     SS launch/capture FF launch/capture
===================================== ======= ========= ================= =================
Input ports into top registers        4,370   3.51%     n/a / 681.1 ps    n/a / 433.2 ps
Lane outputs into top registers       2,637   2.11%     678.6 / 700.0 ps  409.6 / 467.9 ps
Top registers into lane inputs        0       0         n/a               n/a
Scan hops                             4,768   3.82%     701.0 / 716.0 ps  447.9 / 459.6 ps
Other top register paths              2,718   2.18%     683.5 / 768.6 ps  435.1 / 486.2 ps
===================================== ======= ========= ================= =================

The lane outputs' buffers sit on 21.4 ps of skew at SS and 58.3 ps at FF.
At that stage every lane arrived at 653.5 to 657.9 ps at SS against a top
mean of 650.1 ps, but at 386.8 ps (lanes 3 and 4) to 415.0 ps (lanes 0 and
7) at FF against 417.6 ps (midway between early and late). Read on run 22's
sign-off parasitics, the lanes stand at 632.2 to 664.9 ps at SS against a
top mean of 657.1 ps, and at 390.1 to 399.4 ps at FF against 415.7 ps.

2. Causes
=========

Lane feeds. Each lane's clock buffer hung on the clock port's net, and
``repair_clock_nets`` repeated that net into one chain of buffers along the
south strip, out from the port to lane 0 and to lane 7. The lanes beside
the port got two repeaters and made up their delay with 13 ``BUFx2``
balancing buffers each, while lanes 0 and 7 got seven repeaters and 5
balancing buffers. All eight met the top's mean at SS, but a delay buffer
speeds up about twice as much as a wire from SS to FF, as section 8 of the
specification says of ``clk_axi``, so at FF the middle lanes stood 30 ps
ahead of the top and launched their outputs into top registers that early.

Clock wire. The strips step moved the tree's ``wire23492`` to the south
strip at x = 330 um, where it drove ``wire23491`` in the channel at
x = 247 um over 137 um. ``repair_clock_nets`` repeats only the wire from
the clock port to a root buffer, and the clock slew repair reads only
register clock pins, so nothing in the stage saw it. On the tree stage's
placement estimate 28 of the 15,928 clock pins already read over 60 ps at
SS (the worst 109.3 ps at ``clkbuf_leaf_14_clk_core_regs/A``).

Hold cells. Hold repair used ``BUFx2`` only, since the kit's delay cells are
``xp`` cells and so barred from every repair. ``HB2xp67`` gives 18.7 ps at
FF in the area of a ``BUFx2`` (10.2 ps), and ``HB4xp67`` 38.6 ps in
0.102 um2. The late clock gates' delays were ``BUFx2`` chains of up to 12.

Scan hops. Within a window, the leaves' groups followed their place on
the old chain and the flops within a group their old order, so a hop was
as often captured after it was launched as before.

3. Changes
==========

* ``flow/rdc_top/trunk.tcl``: a balanced binary tree along the south strip
  feeds the eight lane buffers (``build_lane_feed``), with SLVT ``BUFx16f``
  nodes and every wire of a level the same length, in equal pieces of at
  most 100 um (80 um and 60 um here).
* ``flow/rdc_top/cts.tcl``: the feed is built as the lane buffers are made;
  long clock wires are repeated on both sides of the clock slew repair;
  the stage logs each lane buffer's arrival at SS and FF and the worst
  clock pin (``clock_pin_slew_ps``, ``clock_pins_over``).
* ``flow/rdc_top/strips.tcl``: ``repeat_clock_wires`` gives a clock net a
  repeater half-way along the route that the router takes (along the
  strip, up the column, or through the nearer strip between two columns)
  where a load lies more than 100 um away, or more than 50 um away behind a
  transition over 54 ps at SS, one repeater for each side of the driver;
  ``clock_pin_figures`` reports every clock pin.
* ``flow/rdc_top/repair.tcl``: long clock wires are repeated after the
  clock slew repair and after the last strips pass; the lane feeds are
  delayed again once the late gates have moved the top's mean; hold is
  repaired with ``HB2xp67``, which is barred again right after.
* ``flow/rdc_top/gates.tcl``: a late gate's delay is made of ``HB4xp67``
  cells (75 ps at SS each) and ``BUFx2`` for the rest.
* ``flow/scan_reorder.tcl``: within a window, leaves and the flops of a
  leaf follow each other from the latest clock arrival to the earliest.

4. Runs
=======

Every run starts from run 22's placement (the databases of its floorplan and
placement stages, unchanged) in a build folder of its own and runs the
tree and repair stages (``make top-cts``) at 4 threads. A stage stamp hashes
the build folder's path, so the copied stages were accepted with
``RESTAMP=1``, and the lane's stages were kept out of the make (``-o`` on its
view stamps), since the lane is read from its signed-off build. The runs are
listed below.

===== ====================================================== ====================================
Run   Change                                                 Outcome
===== ====================================================== ====================================
24-1  Feed of LVT buffers, its wires left to                 Lanes 6 and 7 27 ps ahead of the
      ``repair_clock_nets``                                  others; stopped on a report line
24-2  Feed wires in even pieces                              Feed at 451 ps at SS, the top's root
                                                             delayed 85 ps; repair stage stopped
                                                             on a repeater name of the tree stage
24a   SLVT feed, all four delay cells for hold               Hold -64.2 ps at FF, setup -288.0 ps
24b   ``HB2xp67`` only, repeaters per side, feeds delayed    Section 5
      again after the late gates
===== ====================================================== ====================================

In 24a the resizer took the delay cell with the most delay per area,
``HB4xp67`` (5,610 inserted), whose 77 ps at SS broke setup, and the setup
repair that follows resized those cells to fast buffers: the input
``cand_ready`` reached ``u_merge/_1517_`` through a ``BUFx12f`` that had been
a hold cell. Its clock wire step also stacked repeaters beside drivers whose
loads lay on two sides, after the lanes had been balanced.

5. Results
==========

The tree stage's figures before and after are listed below, read on the
placement estimate from ``reports/4_cts.figures``, the class sessions and
the targets check at the tree stage. Before is run 22's own tree stage.

=================================== ======================== ========================
Figure (4_cts, placement estimate)  Run 22                   Run 24b
=================================== ======================== ========================
Hold buffers                        14,493, 1,056.7 um2      6,774, 493.8 um2
Hold buffer share                   11.63%                   5.72%
Input ports                         4,370 (3.51%)            2,417 (2.04%)
Lane outputs into top registers     2,637 (2.11%)            906 (0.76%)
Top registers into lane inputs      0                        1
Scan hops                           4,768 (3.82%)            2,278 (1.92%)
Other                               2,718 (2.18%)            1,172 (0.99%)
Cells, cell area                    59,965, 9,089.7 um2      53,407, 8,636.6 um2
Setup WNS / TNS at SS               -176.7 / -2,257.5 ps     -207.3 / -3,541.1 ps
Hold WNS / TNS at FF                -14.4 / -33.4 ps         -49.3 / -368.5 ps
Hold WNS at SS                      met (+8.7 ps)            -11.4 ps
clk_core mean / latest register     696.1 / 908.9 ps         667.1 / 824.1 ps
Lane registers at SS (late)         677.2 to 681.7 ps        680.2 to 681.2 ps
Top registers at SS (late, mean)    696.4 ps                 667.4 ps
Lane registers at FF (late)         399.4 to 429.7 ps        435.4 to 436.3 ps
Top registers at FF (late, mean)    445.9 ps                 427.6 ps
Port registers from the mean, SS    -26.8 to +104.9 ps       -26.8 to +78.9 ps
Port registers from the mean, FF    -25.9 to +60.2 ps        -28.2 to +71.4 ps
Worst clock pin, SS / TT / FF       109.3 / 107.5 / 108.8 ps 54.6 / 51.4 / 52.5 ps
Clock pins over 60 ps at SS         28 of 15,928             0 of 15,653
=================================== ======================== ========================

Of the 5,840 hold buffers of 24b with top-level names, 5,779 are
``HB2xp67`` and 61 are ``BUFx2`` that setup repair resized. The share,
5.72%, is under the 6.0% that section 13 of the specification now sets for
A0, on the placement estimate. The lane outputs' hold buffers that are left
sit on 76.9 ps of skew at SS and 71.2 ps at FF, since they are the paths
into late capture registers (507.0 ps at FF), while the lanes stand 8 ps
after the top's mean at FF and 13 ps after it at SS, all eight within 1 ps.
The port registers are read midway between early and late against
``mean_clock_arrival``, as sign-off reads port skew. The clock pins are the
targets check's own reading (``scripts/check_targets.tcl`` at stage 4_cts),
and ``clock_pins_over`` in the stage figures counts pins over the 54 ps
target of the slew repair.

Lines of the stage reports of 24b::

    Lane feed: 15 buffers over 961.7 um, centre x 486.6 um
    Lane feed block_clock_1_buffer: 307.1 ps at SS, 208.5 ps at FF
    Lane feed block_clock_7_buffer: 304.4 ps at SS, 206.1 ps at FF
    Scan reorder: leaf changes along the chains 8935 before, 3443 after; 258 scan buffers removed
    [INFO RSZ-0032] Inserted 6945 hold buffers.
    clock_pin_slew_ps      54.6
    clock_pins_over        2

The hold misses left at FF are the three port registers that miss on
run 22 as well, now later: ``ref_valid`` into ``u_ingress/u_ref_port/_407_``
(-49.3 ps, the register 127.6 ps after the reference at FF, against 99.3 ps
in run 22), ``ref_sos`` into ``u_ingress/_50_`` (-25.3 ps) and ``ref_sol``
into ``u_ingress/_49_`` (-9.1 ps), and two paths inside the image skid of
slice 1 (-10.7 ps). The port registers are moved by the routed repeater
stage and the final ECO, which this run does not reach. The worst setup
path is the core reset from ``u_core_reset/_7_`` across the die into
``u_flow/_58_``, as in run 22, 30.6 ps worse.

6. Global route
===============

``make top-grt`` on 24b stopped on ``GRT-0116`` after its 50 extra
iterations, with 8 g-cells of horizontal overflow, all at the east end of
the south strip (x = 903 um, y = 4 to 13 um), among the merge region's
nets::

    Total          8123972       1383228           17.03%             2 /  0 /  8
    [INFO GRT-0018] Total wirelength: 885854 um
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Run 22's global route, on the same placement, had no overflow at 16.31%
usage, against 17.03% here. The stage saved no database, so 24b has no
timing on the global route's parasitics.

7. Not checked
==============

* No detailed route and no sign-off were run on 24b. Every figure above
  rests on the placement estimate, and the lane's FF insertion is read
  from its routed database, not from its views, which carry SS only.
* ``HB2xp67`` and ``HB4xp67`` are ``xp`` cells, barred from repair for
  their pin access. Their routing has not been tried.
* The setup loss (-207.3 ps against -176.7 ps), the later port registers
  and the overflow in the merge region have not been traced to a cause.
* The shares of the separate changes (feed, delay cells, scan order) in the
  fall of the hold buffers were not measured apart.
