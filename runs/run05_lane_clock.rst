.. ==========================================================================
.. run05_lane_clock.rst : lane clock tree, global and detailed route
.. ==========================================================================

===================================
Run 05: lane clock tree and routing
===================================

The lane was taken from placement through the clock tree (``make
lane-cts``), global route with repair (``make lane-grt``), detailed route and
the final stage, at 4 threads with both corners loaded. Four runs decided
the present clock tree.

The first tree (05a) left the SRAM clock pins on the register tree's leaf
nets, as the tree builder's macro tree would have clocked them 150 ps early.
The leaf that took the line buffer's two clock pins, 17 um from its driver,
reached 134 ps of transition, and the gated trees spread over 83 ps::

    u_register/_17981_/CLK   134.3 ps   clknet_leaf_7_u_register/step_clock
    clock_min_clk_core_ps  295.4
    clock_max_clk_core_ps  378.5

Each SRAM now has a clock buffer of its own beside its pins, fed from the
parent of the nearest leaf buffer of its gated tree (05b). That cut the
transition to 75 ps but left the spread, which comes from the builder: it
balances the 53 clock gates as macro sinks and each gated tree on its own,
so the packer's 32 entry trees arrive 80 ps after the registration unit's
window trees. A leaf-balancing step (05c) now delays every leaf whose
registers arrive more than 8 ps before the 95th percentile by a buffer ahead
of its driver, one buffer a round, with the target fixed in the first round
(a moving target climbed 18 ps in four rounds). Five rounds took the spread
to 28 ps with 1,223 delay buffers (1,346 in 05d). The remaining transition misses were
leaves whose wire, not driver, was slow (driver output 17 ps, far sinks
73 ps): before global route each such leaf's far sinks get a buffer of their
own, and none is left over 54 ps at SS.

Hold repair at 10 ps of margin inserted 6,700 to 7,500 buffers in every run,
with or without the balancing, because most hold endpoints are scan hops
from a flop's output straight into the next flop's scan input. They are
5.7% of cell area.

Run 05d is the same flow after the lane's scan pins were moved inside the die
(they stood 0.1 um beyond the north edge). Its placement differs, so its
figures differ from 05c.

=========================== ========== ========== ========== ==========
Figure                      05a        05b        05c        05d
=========================== ========== ========== ========== ==========
Cells after the tree        60,212     60,053     61,681     61,190
Hold buffers                7,297      7,044      7,494      6,672
Register clock spread (ps)  83.1       83.7       28.4       32.9
Worst clock transition (ps) 134.3      75.4       76.2       101.4
WNS after the tree (ps)     -10.0      -2.5       +3.3       -7.0
Hold at FF after the tree   +6.0       +7.7       +5.1       +5.9
WNS at global route (ps)    n/a        n/a        +0.1       -19.3
TNS at global route (ps)    n/a        n/a        0          -158.0
Hold at FF, global route    n/a        n/a        -1.2       +5.3
Global-route overflow       n/a        n/a        0          0
=========================== ========== ========== ========== ==========

Clock figures are at SS with parasitics estimated from placement, so the
transitions before global route are the tree builder's. Detailed route of
05c stopped at the router's first call (``-bottom_routing_layer`` is no
longer accepted); 05c's database was left, since its scan pins stood outside
the die.
