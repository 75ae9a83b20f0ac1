.. ==========================================================================
.. run31_top_tree.rst : the top's tree stage, late leaves and core reset
.. ==========================================================================

=====================================================
Run 31: the top's tree stage, late leaves and reset
=====================================================

The top was built from the placement of a fresh build (commit ``bae9f5f``,
identical to run 29's top flow up to placement) through its tree, repair
and global-route stages in separate folders, at 4 threads.
The routed lane's views did not exist yet, so SS and FF views were written
from the lane's tree stage with ``flow/abstract.tcl`` (insertion 317.1 ps
at SS, against 316.1 ps for the routed lane of run 24). The placed lane's
views carry ideal clocks and were not used: their insertion file reads
1,867.8 ps, taken from the unbuffered clock net. Every figure below is on
those views.

1. Late leaves
==============

The tree builder fed the halo leaves in the west channels from
``clkbuf_3_2_0_clk_core_regs`` at x = 724 um, through up to 20 repeaters
along the north strip. About 380 registers stood more than 100 ps after
the mean of 677.5 ps, the halo registers up to 407 ps and lane 0's reset
register ``_24_`` 523 ps (1,200.1 ps). Leaf balancing only delays early
leaves, so they stayed late, and they made run 29's -388.7 ps
(``_24_`` into ``u_boundary/_875_``).

Commit ``e321f4b`` hangs a leaf more than 50 ps after the median on a
nearby net of the same gated tree (``hang_late_sinks`` in
``flow/rdc_top/trunk.tcl``), moves late port registers to a nearer net of
their tree (``flow/rdc_top/repair.tcl``), and keeps scan flops in chain
order within a leaf.

2. Figures
==========

The tree stage's figures are listed below. "Routed" is the global route
read on its own parasitics in a separate session, since the flow's
``5_1_grt`` figures are on the placement estimate.

================================= ==================== ==================== ====================
Figure                            Run 29 flow          Commit ``e321f4b``   Same, SDC and reset
                                                                            moved (trial A)
================================= ==================== ==================== ====================
Setup WNS / TNS at SS, 4_cts      -388.7 / -4,913 ps   -221.2 / -3,442 ps   -141.4 / -3,256 ps
Hold WNS at FF / SS, 4_cts        -23.2 / -9.4 ps      -23.4 / -8.1 ps      -12.9 / -20.9 ps
Hold buffers, share of cell area  7.96%                5.32%                4.66%
Worst clock pin, 4_cts            54.2 ps              53.6 ps              not read
Overflow at global route          0                    0                    0
Routed setup WNS / TNS at SS      not read             -16.5 / -338 ps      -16.9 / -386 ps
Routed hold WNS at FF             not read             -54.9 ps             -72.4 ps
================================= ==================== ==================== ====================

3. Core reset
=============

On the estimate the worst setup is the core reset: ``u_core_reset/_7_`` at
x = 985 um reaches ``u_flow``'s lane registers with a 1,040 ps data path.
On the global route's parasitics the same path to ``u_flow/_70_`` takes
590 ps against 978 ps on the estimate, so the miss exists only in the
estimate on which the stage repairs. The flow SDC also timed the reset
ports through their synchronizer's ``scan_mode`` bypass at the func period,
a path that only shift mode has; commit ``80511e1`` bounds it at the shift
mode's reset budget.

Three trials were run and not kept:

* A: the synchronizer placed halfway along the north strip. Setup on the
  estimate improved by 80 ps, routed hold at FF worsened by 17.5 ps.
* C: A with the synchronizer's second flop clocked 150 ps early and a
  final hold pass: -87.1 ps on the estimate, routed setup -26.7 ps.
* D: a final hold pass alone: routed setup TNS -798 ps against -338 ps,
  routed hold no better (-67.5 ps).

4. On the routed lane
=====================

The build folder's top was then run through the same stages at commit
``80511e1`` on run 30's routed lane views (4 threads; tree 11.6 min, repair
24.3 min, global route 10.1 min). Its figures, on the placement estimate
as the flow reports them, are listed below.

================================= ====================
Figure                            Run 30's lane views
================================= ====================
Setup WNS / TNS at SS, 4_cts      -226.2 / -2,788.7 ps
Hold WNS / TNS at FF, 4_cts       -13.0 / -895.2 ps
Hold at SS, 4_cts                 met
Hold buffers inserted             6,766
Worst clock pin, 4_cts            54.8 ps (1 over the 54 ps target)
clk_core mean / latest register   694.9 / 862.1 ps
Setup WNS / TNS at SS, 5_1_grt    -226.2 / -2,612.2 ps
Hold WNS / TNS at FF, 5_1_grt     -15.5 / -1,207.2 ps
Routed setup WNS / TNS at SS      -78.4 / -389.2 ps (25 endpoints)
Routed hold WNS / TNS at FF       -9.0 / -95.3 ps (32 endpoints)
Routed data transition            4 pins over the limit
================================= ====================

The routed figures come from ``scripts/grt_timing.tcl`` on the same
database. The worst setup endpoints are ``u_flow/_60_`` and ``_58_``
(-78.4 ps) on the core reset, then ``u_flow/_68_`` (-34.6 ps),
``u_merge/_1569_`` (-21.7 ps) and ``u_sequencer/_3251_`` (-20.5 ps). On the
routed lane's views hold at FF is 45.9 ps better than on the tree-stage
views of section 2.

5. Left open
============

On the routed lane's views the top's global route misses setup by 78.4 ps
on the core reset into ``u_flow`` and hold at FF by 9.0 ps on 32
endpoints. On the tree-stage views it was within 17 ps of setup (61
endpoints, all in ``ref_skid``) and missed hold at FF by 54.9 ps on 1,409
endpoints, the worst at lane 0's ``halo_gain_east_in`` pins. The placement estimate
reads long top nets about 40% slower than the global route does, so the
tree stage repairs setup that is not there and leaves hold that is. The
next step is the repair on the global route's parasitics (review finding
3). The image skid's entry gates of slices 0 to 2 (enables 155 to 186 ps
late on the estimate) were not changed. No detailed route was run.
