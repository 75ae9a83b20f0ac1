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
