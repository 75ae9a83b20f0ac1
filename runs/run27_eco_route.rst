.. ==========================================================================
.. run27_eco_route.rst : routed ECO with untouched wires kept
.. ==========================================================================

==============================================
Run 27: routed ECO with untouched wires kept
==============================================

The routed repeater stages (``5_3_eco``) of runs 14, 21 and 22 destroyed
every signal wire and routed the block again on its guides, 1 h 08 min for
the lane at 8 threads and 1 h 14 min to 1 h 26 min for the top at 12. This
run tried the recipe that routes an ECO's nets alone: destroy the touched
nets' wires, end the incremental global route and run the detailed router
on the rest as routed.

1. Setup
========

The test ran on the top's routed database of run 17 (``5_2_route.odb``,
0 router violations), at 6 threads. One ``BUFx6f_ASAP7_75t_SL`` was put
beside lane 7's output pin on ``lane_cand_data[480]`` (the 152.3 ps net of
run 22), legalized with every other cell locked, and the two touched nets
lost their wires before ``global_route -end_incremental``.

2. Result
=========

The router read the guides of every net, laid 440,000 wires in track
assignment and took up the whole die in each iteration. The table below
gives its own figures.

========= ============ ============ =================================
Iteration Time (min)   Violations   Note
========= ============ ============ =================================
0         29.1         2,117        850 on M1, 1,266 on M2, spacing
1         31.8         2,117        unchanged
2         stopped      n/a          DRT-1231 on an untouched pin
========= ============ ============ =================================

Its last lines::

    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin u_ingress/g_slice\[2\].u_img_skid/_1313_/D does not have access point
    Elapsed (wall clock) time (h:mm:ss or m:ss): 1:08:52

After 69 minutes the route had not converged, and a pass with the pin's
net destroyed as well would start over. A whole route on the guides takes
about as long and ends clean, so ``flow/common/eco_route.tcl`` keeps it.
The routed ECO stage is therefore made to have nothing to do on A0: the
lane's outputs get a driver sized for the longest context and the lane is
repaired to 100 ps of transition before routing (run 28), and the final
stage's timing now equals sign-off's (run 25).

3. Not checked
==============

The test ran once, on the top only. Whether the spacing violations come
from pin access points that the kept wires block was not read from the
violation report, which the router writes only at its end.
