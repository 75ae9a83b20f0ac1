.. ==========================================================================
.. run07_lane_signoff.rst : routed lane, final stage and whole sign-off run
.. ==========================================================================

============================================
Run 07: routed lane and its whole sign-off run
============================================

The run 05d lane was routed (``make lane-route``, 4 threads). The router
started at 14,716 violations and reached 0 in its seventh iteration, after
2 h 14 min and a peak of 19.3 GB::

    [INFO DRT-0199]   Number of violations = 14716.
    [INFO DRT-0199]   Number of violations = 102.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

The stage then stopped on a Tcl error after the database was written
(``Ambiguous command name "s"``, reported at the script's last line); the
database held every routed net and was taken as the stage's output. The
final stage first failed twice: filler placement needs the SLVT fillers as
well (DPL-0050), and the netlist writer needs the physical cells by name.
The GDS merge then failed on a duplicate ``rdc_lane`` macro, because KLayout
reads every LEF beside the DEF and the lane's folder holds its own
abstracts; the DEF is now streamed from a folder of its own.

``signoff run signoff/rdc_lane.toml`` then ran every check. Those that
passed stood on rows of ``signoff/pending`` written before routing, which
have been removed, and the hit-mask bits of the unbuilt filters were listed
as allowed constant outputs. A second whole run on the same database ends::

    SIGNOFF OPEN rdc_lane (not signed off): 24 passed; open: slack, clocks, electrical, record

The open items are below.

====================== ============================== ===================
Item                   Figure                         Limit
====================== ============================== ===================
Setup at SS            -25.3 ps, 14 endpoints         0
Hold at FF             -0.5 ps, 3 endpoints           0
Port-register skew     59.3 ps (SS), 47.4 ps (FF)     47.05 ps
Data transition        151.1 ps (SS), 153.5 ps (FF)   150 ps
Clock transition       59.4 ps                        60 ps
IR drop                1.08%                          1.5%
Power (TT workload)    46.8 mW                        reported
Router violations      0                              0
Die area               17,754 um2                     reported
====================== ============================== ===================

The two late port registers (``u_packer/_10807_`` and its neighbour) sit on
a leaf whose far sinks got a buffer of their own for clock transition
before global route, which put them 59 ps after the mean. The setup misses
start at ``_291_`` and end in the registration unit. Gate-level simulation
of all 12 runs from random and all-ones starts, equivalence, LVS and DRC
pass. Flat timing of the top with its lanes was not run, since the top is
not routed.

Own checks on the routed lane
=============================

The scan shift check on the run 07 final netlist (``make check-scan-lane
STAGE=6_final``) passes: every chain shifts from its ``scan_in`` to its
``scan_out`` in exactly its length of edges, inverted, and every flop holds
its bit::

    PASS chain0/shift: scan_in[0] reaches scan_out[0] after exactly 1833 edges (inverted) on clk_core
    PASS chains: 6 of 6 chains simulated
    check_scan lane: 13 passed, 0 failed

The targets check on the same database (``make check-targets-lane
STAGE=6_final``, with the sign-off run's extraction) fails on clock
transition: the input of one clock-slew split buffer, fed over a long wire
from its leaf driver, sees 90.8 ps at SS, where sign-off's clock check reads
only register clock pins::

    PASS vt/slvt: 3.1% of 61826 cells are SLVT (at most 35%)
    INFO hold/area: 6614 buffers named hold*, 482.2 um2, 5.36% of 8999.4 um2 of cells (the 8.0% limit applies to B0)
    INFO cells: 61826 at 6_final, 2.38 times the estimate of 26000 and 1.31 times the planned 47233
    PASS utilization: 53.1% of the core before repair (52.0% within 2.0 points), 60.0% with repair buffers
    FAIL clock/transition/ss: worst 90.8 ps at slew_4_buffer17691/A, 2 of 13688 clock pins over 60 ps (extracted parasitics)
    FAIL clock/transition/tt: worst 87.6 ps at slew_4_buffer17691/A, 1 of 13688 clock pins over 60 ps (extracted parasitics)
    FAIL clock/transition/ff: worst 86.7 ps at slew_4_buffer17691/A, 1 of 13688 clock pins over 60 ps (extracted parasitics)
    PASS ir/lane: 1.08% (at most 1.5%)
    check_targets lane: 3 passed, 3 failed

The present clock-slew repair places one buffer per cluster of late sinks
at the cluster's centre, but a buffer's own input wire is not yet judged by
it; this stays open.
