.. ==========================================================================
.. run10_top_route.rst : top clock transitions, global route and route
.. ==========================================================================

====================================================
Run 10: top clock transitions, global and detailed route
====================================================

Run 06 left the top's tree stage with a worst clock transition of 119 ps at
SS and its global route stopped on EST-0104. Reading the tree stage's
database showed why (``report_net``, ``report_checks -format
full_clock_expanded``):

* ``repair_clock_nets`` in the tree stage had put data buffers
  (``wire*``, ``max_length*``, BUFx12f and BUFx16f in SLVT) into the trunk
  and leaves; one, ``wire22977``, sat about 100 um from the twelve
  ``u_halo`` registers that it drives, which saw 118 ps of transition and
  arrived 170 ps after their scan predecessors at FF (hold -94.8 ps).
* One leaf of port registers, ``clknet_leaf_19_clk_core_regs``, spread over
  140 um along the north edge, so a single split buffer at its centre could
  not mend it.
* Split buffers from ``insert_buffer`` with several loads showed no delay
  and no transition in the timer, so each round split the same net again,
  four BUFx8 in series; and an odb resize between timing queries left the
  parasitics estimator inconsistent (EST-0104).

The clock-slew repair now takes each round's decisions before any edit,
resizes through the timer, groups the late sinks into clusters of at most
30 um with a buffer each, made in the database, and steps up a split buffer
that is still slow instead of splitting it again. At the top it runs at the
start of the tree stage's repair, on the database read from disk::

    Clock slew round 1: 17 nets over 54.0 ps, 5 resized, 16 split
    Clock slew round 2: 6 nets over 54.0 ps, 1 resized, 12 split
    Clock slew round 3: 1 nets over 54.0 ps, 1 resized, 0 split

==================== ============== ==============
Tree stage (SS/FF)   Run 06         Run 10
==================== ============== ==============
Worst clock slew     119.0 ps       51.2 ps
Setup WNS at SS      -170.1 ps      -170.6 ps
Setup TNS at SS      -1,895 ps      -2,253 ps
Hold WNS at FF       -94.8 ps       -90.7 ps
Hold TNS at FF       -8,320 ps      -9,281 ps
Cells                59,987         60,044
Hold buffers         14,296         14,305
==================== ============== ==============

The hold misses are the same ``u_halo`` registers: the split buffers now
drive them, but the leaf is still fed through the distant data buffer and
two delay buffers that balancing added, and they arrive about 170 ps after
their scan predecessors at FF; hold repair stops on them (RSZ-0064). The
setup misses are unchanged: the sequencer's lane-gate enables (``lane_load
| ~rst_n``, launched by the core reset synchronizer at 698 ps and captured
at gates clocked at 379 ps) and the image skid entry gates of slices 0 and 1.
The FF hold across the ``clk_axi``/``clk_core`` crossing bank is +8.0 ps at
worst (``reports/4_cts.crossing``).

Global route: with the global route's parasitics, ``repair_design`` stopped
on EST-0104 right after the first global route; with the placement
estimate, the incremental global router crashed in the detailed placement
after it (signal 11 in ``GlobalRouter::addDirtyNet``), twice. Since the
tree stage already repairs on the placement estimate, the top's global-route
stage now only routes (``grt_repairs 0``). The global route ended without
overflow after 32 extra iterations, 866,993 um of wire::

    Total          7890973       1372619           17.39%             0 /  0 /  0

Detailed route at 8 threads (``make top-route``) shared the machine with
the lane's runs and sign-off. Its violations fell by iteration as below,
the first iteration alone taking about an hour::

    [INFO DRT-0199]   Number of violations = 18452.
    [INFO DRT-0199]   Number of violations = 2567.
    [INFO DRT-0199]   Number of violations = 1434.
    [INFO DRT-0199]   Number of violations = 48.

It was still routing, in its fourth iteration after 3 h 40 min, when this
record was written (commit of this file); its final database, GDS and whole
sign-off run are not part of this record.
