.. ==========================================================================
.. run04_top_place.rst : top placement with held candidate path
.. ==========================================================================

=====================================
Run 04: top placement, candidate path
=====================================

The top was placed again on the floorplan of run 03 (``make top-place``, 4
threads, same die, strips and pins), with the candidate path held by
placement regions. Run 03c had missed the placed target of -47 ps by 21 ps
on that path. Four runs decided the present flow.

The cause was found in run 03c's placement. The merge and all eight east
buffers sat in the middle of the die (merge cells at a median x of 595 um,
the east buffer entries of each lane at a median x between 384 and 719 um),
about 390 um from the candidate pins at the east edge. ``cand_ready``
therefore crossed more than 500 um of the south strip before it reached the
read index and count registers of lanes 0 and 1, and the output register
drove ``cand_data`` back over 380 um::

    u_merge/g_link[0].u_link/_1650_/D (SDFHx1_ASAP7_75t_L)  885.11  953.41  -68.30 (VIOLATED)
    cand_data[50] (output)                533.00  597.14  -64.14 (VIOLATED)

Run 04a held the merge and the east buffers (their entries, read index,
count, read multiplexer and clock gates, found from the merge registers by
their fan-in) in a region at the east pins. It got worse, at -148.6 ps. The
transport stages of every link stayed beside their own lane, and the last
hop of lane 0 spanned 810 um. A register between two fixed ends costs the
same wire anywhere on the line between them, so the placer has no reason to
move it. The region was also L-shaped, which spread the 8:1 select over
100 um::

    u_merge/_1559_/D (SDFHx1_ASAP7_75t_L)  884.53 1033.15 -148.62 (VIOLATED)

Each transport stage was then moved into its own module, ``rdc_merge_stage``
(data register, clock gate, and the valid, busy and credit-return flops),
so that placement can find it by name. Its logic is unchanged, and the stage
nearest the east buffer holds the first credit-return flop, because the
credits run west. Every stage got a box in the south strip, eight rows high,
one band of rows per link, spaced evenly between the lane's candidate pins
and the merge region. Run 04b reached -41.4 ps in repair but stopped in legal
placement. The placer spreads a region over its bounding box, which for the
L-shape covered lane 7, and legal placement could not bring those members
back::

    [ERROR DPL-0017] cannot place instance u_merge/_1337_.

The merge region became one rectangle at the east end of the south strip,
112 x 25.5 um below the lane halo, at 50% density. Run 04c added the repair
buffers that landed inside a region to its group, and 7 of them found no
room::

    [INFO DPL-0034] Detailed placement failed on the following 7 instances:

In run 04d the regions are removed once global placement has placed their
members, before repair, so that repair buffers are legalized where repair
puts them. Every candidate endpoint now meets timing, the worst by 3.3 ps,
and the ``cand_data`` outputs by 213 ps. The remaining violations are the
lane 0 reset input and ``ref_ready``, which are not on the candidate path::

    g_lane[0].u_lane/rst_core_n (rdc_lane)  584.32  630.63  -46.32 (VIOLATED)
    ref_ready (output)                      298.00  333.51  -35.51 (VIOLATED)
    u_merge/g_link[1].u_link/g_stage[1].u_stage/_140_/D (SDFHx1_ASAP7_75t_L)  889.71  886.43  3.28 (MET)

The figures of the runs are listed below. Run 03c was repeated first on the
same build and gave the same figures, and run 04d was repeated by ``make
top-place`` with the same result.

===================== ============ ============ ============ ============ ============
Figure                Run 03c      Run 04a      Run 04b      Run 04c      Run 04d
===================== ============ ============ ============ ============ ============
Cells after repair    36,391       38,280       not legal    not legal    38,340
Cell area (um2)       6,557        6,758        not legal    not legal    6,775
Utilization           76.9%        77.0%        not legal    not legal    77.0%
WNS at SS (ps)        -68.3        -148.6       -41.4 (1)    -50.9 (1)    -46.3
TNS at SS (ps)        -2,019       -14,618      -42.6 (1)    -90.9 (1)    -81.8
Global-route overflow 0            0            n/a          n/a          0
===================== ============ ============ ============ ============ ============

(1) At the end of repair, before the failed legal placement.

Run 04d meets the placed target of -47 ps with 0.7 ps to spare. That margin
is small and rests on the lane 0 reset input, a path that the regions do not
hold. The core reset leaves its synchronizer at the east edge and crosses
900 um to lane 0 through three register stages, which no region places.
Cells grew by 1,949 over run 03c,
most of them repair buffers on the evenly spaced transport hops.

The RTL change was run against the bench (``signoff run signoff/rdc_top.toml
--only design,bench``, 16 of 16 items pass) and the mutants (``--only
mutants``, 86.7% of 30 and 95% of 20 caught, as before). The survivors
changed: a busy flop of a transport stage stuck at 0 now survives, and the
gain-halo publish beat no longer does. The top is timed against a lane
abstract from placement, with ideal clocks. Hold, clock tree and routing
were not run.

``make check-floorplan-top`` on the run 04d database passes all 18 items,
with the same channel width (8.03 um) and longest chain (1912 flops) as run
03c. The floorplan check cases were not run again, since neither the check
nor its cases changed.

Run 04e
=======

The lane was placed again once its scan pins were moved inside the die, and
the top was placed on that lane's views. With the same top flow as 04d it
missed by 100 ps (04e-1): lane 0's reset register stood 800 um from the
lane, and the ``ref_ready`` register far from its pin::

    g_lane[0].u_lane/rst_core_n (rdc_lane)  473.78  573.76  -99.98 (VIOLATED)
    ref_ready (output)                      298.00  353.18  -55.18 (VIOLATED)

Each of the eight lane reset registers and the ``ref_ready`` register is now
held, with the inverter that follows it, in a small region at its pin
during global placement. Holding the ``img_ready`` register at its pin as
well cost 162 ps on its own input path, so it stays free. Run 04e places the
top at -41.9 ps WNS and -139.6 ps TNS (``make top-place``, 4 threads), and
``make check-floorplan-top`` passes all 19 items. Its worst endpoints are the
sequencer's lane-start registers and ``img_ready``::

    u_sequencer/_3251_/D (SDFHx1_ASAP7_75t_L)  890.39  932.32  -41.94 (VIOLATED)
    img_ready (output)                         488.00  501.33  -13.33 (VIOLATED)

===================== ============ ============
Figure                04e-1        04e
===================== ============ ============
Cells after repair    38,381       38,180
Cell area (um2)       6,775        6,793
WNS at SS (ps)        -100.0       -41.9
TNS at SS (ps)        -155.2       -139.6
Global-route overflow 0            0
===================== ============ ============
