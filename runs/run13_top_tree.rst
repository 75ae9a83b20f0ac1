.. ==========================================================================
.. run13_top_tree.rst : the top's tree stage again, read from run 12's misses
.. ==========================================================================

=====================================================
Run 13: top clock tree, far sinks and scan by leaf
=====================================================

Run 12's routed top missed hold by 345.8 ps at FF and setup by 400.2 ps at SS
(``runs/run12_top_signoff.rst``). Its database was read before any change
(``report_checks -format full_clock_expanded`` and the leaf nets of the
latest registers):

* The worst hold endpoint, ``u_halo/_2623_``, sat in the channel between
  lanes 5 and 6 (x = 719 um) but was clocked from
  ``clkbuf_leaf_27_clk_core_regs`` in the next channel (x = 836 um): the
  wire from that leaf to a repeater beside the register, then a skew buffer,
  took 233.7 ps, and the register's clock arrived at 981.2 ps against a
  mean of 633.0 ps. The core reset synchronizer (x = 977 um) hung in the
  same way on a leaf at x = 840 um, 116 um away, so it launched at 956.3 ps;
  that is the start of the -400.2 ps path into the sequencer's lane gates and
  the 307.4 ps port skew.
* So the tree builder, not routing, put these sinks on distant leaves; the
  repeaters that followed hid it until the route.

Changes, all in the tree stage (``make top-cts``, from run 12's placement):

* ``reassign_far_sinks`` (``flow/common/clock.tcl``): right after the tree
  is built, each sink more than 40 um from its leaf buffer moves to the
  nearest leaf buffer of the same ungated tree. 107 sinks moved, most from
  120 to 130 um away to under 12 um (``logs/4_1_tree.log``).
* Leaf balancing puts the delay ahead of a clock gate where every leaf
  below the gate is early, so the gate is clocked later too (143 gates in
  the first round), and runs up to 14 rounds: after 8, the earliest leaf
  still stood 56 ps short of the target; it now ends within 8 ps.
* ``flow/scan_reorder.tcl``: before any hold repair, each chain is regrouped
  by clock leaf within windows of 40 consecutive flops. At the tree stage,
  6,415 of the 8,112 endpoints within 10 ps of a hold miss at FF were scan
  inputs, mostly hops between leaves whose delays scale differently from SS
  to FF. A first version regrouped whole chains; its hops ran across the
  die and setup repair ended at -572.2 ps on a scan input (13c, stopped).

Figures of the flow's own reports, at SS for setup and FF for hold, on the
placement estimate:

=========================== ========== ========== ========== ==========
Tree stage                  Run 10a    13a        13b        13d
=========================== ========== ========== ========== ==========
Far sinks moved             n/a        107        107        107
Gates delayed (1st round)   n/a        n/a        143        143
Scan reordered              no         no         no         window 40
Setup WNS at SS             -170.6 ps  -100.6 ps  -77.6 ps   -86.0 ps
Setup TNS at SS             -2,253 ps  -1,100 ps  -1,035 ps  -1,166 ps
Hold endpoints to repair    n/a        8,047      8,215      3,924
Hold WNS at FF after repair -90.7 ps   -75.2 ps   -77.3 ps   0.0 ps
Hold buffers                14,305     13,992     13,851     9,810
Latest clk_core register    762.0 ps   714.4 ps   713.8 ps   713.8 ps
Cells                       60,044     59,651     57,483     53,389
=========================== ========== ========== ========== ==========

Along the chains, leaf changes fell from 8,901 to 3,323, and 289 buffers of
the old scan hops were removed. The setup misses left at 13d are 23 clock
gate enables (``u_img_skid`` entry and beat gates, the sequencer's lane
gates of lanes 0 to 2), ``u_flow/_55_`` and ``img_ready``. A gate is clocked
about 110 ps before its registers (the gate and its own subtree), and its
enable comes from the image port's registers through about 700 um of
repeated wire (``u_ingress/place17638`` to ``place17647``), so the enable
needs either a later gate clock than balancing gives or a pipeline stage in
the RTL; neither is made in this run.

Of 238 ``clk_core`` registers traced to a port (six levels of logic), 2 are
more than 47 ps from the mean clock arrival at this stage: the core reset
synchronizer's two flops, at +115.4 ps, fed across the east region.

Global route
============

``make top-grt`` on 13d: no overflow, 864,043 um of wire (run 10b: 0 and
866,993 um)::

    Total          7891627       1348103           17.08%             0 /  0 /  0

The stage only routes (``grt_repairs 0``), so its figures are the placement
estimate's. Read again with the global route's parasitics, in a session of
its own (``make top-grt-timing``, ``scripts/grt_timing.tcl``),
the same database gives::

    GRT parasitics max ss: worst -452.2 ps, 769 endpoints below 0, TNS -53439.6
    GRT parasitics min ff: worst -286.4 ps, 2080 endpoints below 0, TNS -133172.9
    slew violators (GRT parasitics): 147

The worst setup endpoint is ``g_lane[7].u_lane/scan_in[2]``, then the
``u_img_skid`` gate enables. The placement estimate is therefore 370 ps
optimistic at the top, as run 12's route showed (tree stage -170.6 ps,
routed -400.2 ps): the top's nets cross the lane row only in the strips
and channels, since the lanes hold M1 to M6, and the estimate does not see
the detours. The top's repairs have to read the global route's parasitics
before the next detailed route; run 13 does not route.

A trial of the repairs on those parasitics, in a scratch session outside
the flow (``global_route``, ``estimate_parasitics -global_routing``, then
``repair_design -slew_margin 34`` as the tree stage runs it), was stopped
after 71 minutes: ``repair_design`` had not finished its first pass (its
table showed only iteration 0, 55,449 nets left), and had run the detailed
placer 21 times. Repairs on the
global route's parasitics are therefore not in the flow.

Repeaters on long nets (13f)
============================

The worst setup path of 13e on the global route's parasitics runs from
``scan_in[52]`` to lane 7's ``scan_in[2]``; one net on it, 82.5 fF from
``wire22500`` to ``wire26378``, took 514.9 ps. The tree stage's
``repair_design`` now also repeats every net longer than 80 um (its
estimated length), ``max_wire_length`` in ``flow/rdc_top/closing.tcl``.
From 13d's placement (``make top-grt-timing``):

========================== ============ ============
13d to 13f                 13d          13f
========================== ============ ============
Repair buffers (design)    2,621        3,236
Setup WNS, estimate        -86.0 ps     -129.5 ps
Hold at FF, estimate       met          met
Setup WNS, GRT parasitics  -452.2 ps    -380.6 ps
Setup TNS, GRT parasitics  -53,440 ps   -60,325 ps
Hold WNS, GRT parasitics   -286.4 ps    -323.9 ps
Transition misses, GRT     147          141
Cells                      53,389       53,978
Global route overflow      0            0
========================== ============ ============

On the global route's parasitics the worst setup path is now the image skid
beat gate's enable of slice 0 (from ``u_flow/_56_``, 19 repeaters), and the
worst hold endpoint is the core reset synchronizer's first flop: its clock
runs from ``clkbuf_leaf_39_clk_core_regs`` (x = 840 um) through 280.5 ps of
wire to a skew buffer beside it (x = 956 um). The far-sink step had not
moved it, since the tree builder's own net repair had put a repeater
(``wire22914``) between the leaf and the flop; it now looks through such
repeaters (13g).

Far sinks behind repeaters (13g)
================================

With the far-sink step looking through the tree builder's repeaters, the
synchronizer's first flop moved too (153.6 um from its leaf, now 52.8 um
from ``clknet_leaf_25_clk_core_regs``) and one repeater left driving nothing
was removed; 108 sinks moved in all. From 13d's placement again (``make
top-grt-timing``)::

    GRT parasitics max ss: worst -385.4 ps, 818 endpoints below 0, TNS -61576.7
    GRT parasitics min ff: worst -229.5 ps, 1944 endpoints below 0, TNS -138863.3
    slew violators (GRT parasitics): 142

On the placement estimate the tree stage reads setup -129.5 ps (TNS
-1,675.6 ps) and hold met, with 9,811 hold buffers, 53,976 cells, the
latest ``clk_core`` register at 690.7 ps and clock transition 53.0 ps; the
global route has no overflow. Of the 238 traced ``clk_core`` port
registers, one is more than 47 ps from the mean, ``u_ingress/u_ref_port/_406_``
at +71.5 ps (94 um from its nearest leaf); the reset synchronizer's flops
are no longer beyond it.

What stays open at the top, for its next route: the clock-gate enables
that cross the die (-385.4 ps on the global route's parasitics), repairs
that read the global route's parasitics, the hold misses those parasitics
show (-229.5 ps), and every item of run 12's sign-off.
