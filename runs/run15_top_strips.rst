.. ==========================================================================
.. run15_top_strips.rst : the top read on its global route, nets in the strips
.. ==========================================================================

=================================================================
Run 15: the top's detours, strips, layers by resistance, west channel
=================================================================

Run 13g's global route read -385.4 ps of setup at SS and -229.5 ps of hold
at FF on its own parasitics, against -129.5 ps and a met hold on the
placement estimate (``runs/run13_top_tree.rst``). Its database was read
again before any change, in a scratch session that routed it globally,
measured each net's routed length from its guides against its pins'
bounding box, and reported the worst paths with the global route's
parasitics.

What was read
=============

* Over all nets the guides came to 1.50 times the pins' bounding boxes, and
  over the 3,339 two-pin nets longer than 50 um to 1.18 times; a few nets
  were far longer. A clock repeater net from (841, 52) to (896, 26) um ran
  591 um against 81 um, up the channel to the north strip, east, and down
  the east region; ``halo_gain_west_out[10]`` of lane 0 ran 477 um against
  82 um; the root net of the register tree, ``clknet_0_clk_core_regs``,
  276 um against 115 um.
* Two kinds of detour. First, nets between two points at mid-height in
  different channels: the lanes hold M1 to M6 and M7 runs north to south,
  so the router takes them through a strip, which the estimate's straight
  line does not see. The tree builder had put the register tree's upper
  buffers at such points (the centres of sink groups lie at mid-height), so
  the clock to ``u_halo`` and to the ingress port registers ran through
  three such nets of 111 to 139 ps each. Second, the 1.08 um core margin west
  of lane 0, which lane 0's 32 west halo nets had to climb; the router took
  them round through the north strip and the next channel.
* The worst hold path at FF (``u_halo/_3129_``, -229.5 ps) and the worst
  setup path into the reference skid buffers (-233.0 ps) were both such
  clock detours: the launch clock reached 912 ps at SS where the capture
  clock reached 609 ps.
* The global router's stock layer assignment put the long nets low: M2 33.6%
  used and M6 12.9%, M7 0.1%. M2 has 46 ohm/um and M6 12 ohm/um in the
  platform's wire model, against the estimate's 32.
* A trial of ``repair_timing -setup`` on the global route's parasitics
  (``global_route -start_incremental`` around it) made no progress in 60
  iterations (-385.4 to -370.3 ps) and then stopped on ``GRT-0228``
  (horizontal edge usage 65535); such repairs stay out of the flow.

Changes
=======

* ``flow/rdc_top/strips.tcl``: a net with pins at mid-height in two columns
  has its driver moved into the nearer strip at its own x when the driver
  is a buffer, else its movable loads; a signal net whose loads there
  cannot move gets a buffer of its own in the strip. The tree stage runs it
  after the tree is built and after the clock nets' repeaters, and the
  repair stage after ``repair_design`` and again after timing repair.
* ``flow/rdc_top/closing.tcl``: ``global_route -resistance_aware
  -critical_nets_percentage 10`` (``grt_args``), used by the flow's global
  route and by ``scripts/grt_timing.tcl``.
* The top's tree and every later stage read the routed lane's hand-off views
  (run 14) in place of the globally routed lane's views, whose register
  insertion was 335.5 ps against the routed lane's 316.1 ps.
* ``flow/rdc_top/floorplan.tcl``: an 8 um channel west of lane 0; the die is
  991.9 x 199.5 um.
* ``flow/rdc_top/pdn.tcl``: the core grid's straps stop 0.3 um from the
  lanes (``pdn_halo``) instead of at the 1.0 um placement halo. At 1.0 um the
  VSS strap on M5 began at y = 187.357 um, above the first rail of the north
  strip (186.84 um), so that rail had no via: the flow's own drop analysis
  of run 15b's placement (``analyze_power_grid`` at TT, 0.2 input activity)
  read 9.97% on VSS along that row, all across the die, and 1.09% on VDD;
  run 12's sign-off read 7.44% at (291.6, 186.84). With 0.3 um the strap
  begins at 186.817 um and the via is made.
* The clock slew repair also runs in the tree stage, ahead of the leaf
  balancing: its split leaves came up to 85 ps after the balanced ones in
  15a (``slew_4_net`` at 742.6 ps against a 656.1 ps target).

Runs
====

15a is 13g's placement with the strips, the routed lane's views and the
resistance-aware global route read in ``make top-grt-timing``. 15b adds the
west channel, with a new floorplan and placement. 15c is 15a's placement
with the trunk below (``clock_trunk``). 15d adds the strip buffers, the
strips after timing repair, the grid's halo and the earlier clock slew
repair, from a new floorplan. 15e (below) repairs 15d's tree stage again
with late clock gates delayed.

=========================== ========== ========== ========== ========== ==========
Figure                      13g        15a        15b        15c        15d
=========================== ========== ========== ========== ========== ==========
Setup WNS, estimate         -129.5 ps  -208.9 ps  -97.9 ps   -197.6 ps  -210.2 ps
Setup TNS, estimate         -1,676 ps  -3,040 ps  -1,471 ps  -1,473 ps  -8,062 ps
Hold WNS at FF, estimate    met        -13.2 ps   -21.1 ps   -15.7 ps   -20.4 ps
Setup WNS, global route     -385.4 ps  -19.2 ps   -41.8 ps   -40.0 ps   -92.1 ps
Setup TNS, global route     -61,577 ps -909 ps    -2,108 ps  -917 ps    -3,673 ps
Endpoints below 0 (setup)   818        151        166        153        194
Hold WNS, global route      -229.5 ps  -0.5 ps    -3.6 ps    -1.1 ps    -4.5 ps
Transition misses, GR       142        75         88         78         26
clk_core mean / latest      n/a / 691  657 / 757  678 / 817  822 / 968  680 / 840
Hold buffers                9,811      11,613     13,689     11,604     13,682
Cells                       53,976     55,804     58,367     56,624     58,974
Global route overflow       0          0          0          0          0
=========================== ========== ========== ========== ========== ==========

Each column's global-route figures come from ``make top-grt-timing`` on that
run's database (``scripts/grt_timing.tcl``), with the resistance-aware route
for all but 13g; the estimate's figures are the tree stage's own
(``reports/4_cts.figures``).

The estimate is now pessimistic for the long nets, since the global route
puts them on M6 and M7 (M6 20.2% used, M7 2.9%, in a resistance-aware route
of 13g's database), and timing repair buffers them on its reading.

Late clock gates and repeated strip passes (15e)
================================================

From 15d's tree stage, the repair stage was run again with two changes:
each strips pass that moves a buffer is followed by ``repair_design``
(up to three rounds), and, after the first setup repair and before the hold
repair, a clock gate whose enable misses setup is clocked later by buffers
ahead of its clock pin, by the miss plus 20 ps and at most the launch slack
of its own registers less 20 ps (``flow/rdc_top/gates.tcl``). 28 gates took
178 delay buffers: the image skid's entry gates of slices 0 to 4 (up to 12
buffers each, enables at -173.3 ps) and the sequencer's lane gates of lanes
0 to 2 (3 or 4 each). On the global route's parasitics (``make
top-grt-timing``)::

    GRT parasitics max ss: worst -49.2 ps, 19 endpoints below 0, TNS -227.7
    GRT parasitics min ff: worst -76.2 ps, 766 endpoints below 0, TNS -32274.5
    slew violators (GRT parasitics): 17

Setup improved on 15d (-92.1 ps, 194 endpoints, TNS -3,673 ps) and the
transitions too (26), with 10,652 hold buffers against 13,682, but hold at
FF, met on the estimate, reads -76.2 ps on the global route: 751 of the 766
endpoints are D pins of the image and reference skid buffers in several
slices (slice 5's pin registers at -54.7 ps, a slice whose gates were not
delayed), and the worst is a scan input into a merge link's first flop.
15e was not routed. Read again in a fresh session on the placement estimate,
the first of those endpoints missed by 57.6 ps as well (54.7 ps on the global
route): the port budgets' reference is the register at the mean clock
arrival, chosen when the SDC is read, and the repair stage read its SDC
before its clock edits (the clock slew repair and the late gates), so its
hold repair worked to a stale reference. The repair stage now reads the SDC
again after each clock edit (15f).

15f, the same repair with the SDC read again, from the same tree stage::

    GRT parasitics max ss: worst -21.0 ps, 48 endpoints below 0, TNS -272.3
    GRT parasitics min ff: worst -3.7 ps, 32 endpoints below 0, TNS -42.0
    slew violators (GRT parasitics): 2

with 29 gates delayed by 180 buffers, 14,652 hold buffers, 59,965 cells and
no global-route overflow. Its worst setup endpoints are in ``u_flow`` and
the reference port (-21.0 to -16.3 ps).

The trunk (15c)
===============

``flow/rdc_top/trunk.tcl`` builds clk_core's upper levels itself: a root
buffer at the clock port, a binary tree along each strip down to 16 taps a
strip with every wire of a level the same length, a spine up the clock's
channel to the north strip's tree, each of the port's 1,704 sinks on its
nearest tap, and the tree builder run only below the taps, the clock gates
and clk_axi's port. On 15a's placement its taps arrived at 424 ps (south,
mean) and 494 ps (north) before balancing, after the tree builder's net
repair had repeated the trunk's wires, and its leaves spread from 597 to
824 ps; the top's registers came to 826.4 ps of mean insertion against
660.5 ps with the tree builder's own upper levels, and its global route read
-40.0 ps of setup against 15a's -19.2 ps. ``clock_trunk`` is therefore left
at 0, and ``trunk.tcl`` is kept with this record.
