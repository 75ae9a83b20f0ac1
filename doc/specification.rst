.. ==========================================================================
.. specification.rst : function, clocking and floorplan of the comparator
.. ==========================================================================

==============================
Brume-RDC design specification
==============================

1. Design
=========

Brume-RDC compares the transmitted-light image of a pellicled reticle with
rendered reference pixels. It shifts the reference by a sub-pixel offset,
estimates the slow pellicle haze and transmission drift as a grid of gains,
corrects the reference by that gain, scales the difference by a pattern-class
gain and runs fixed-coefficient 3x3 detection filters against thresholds.
Each pixel whose window fires gives a 64-bit candidate record.

The block is hierarchical. The lane partition ``rdc_lane`` covers a 256-pixel
strip of the 2,048-pixel swath at 4 pixels per cycle and is placed 8 times.
The top ``rdc_top`` distributes pixels, carries halo data between neighbouring
lanes, merges candidates, sequences swaths and holds the AXI4-Lite registers.
The kit is ASAP7. Ports, registers and protocols are in the interface
specification.

2. Clocks, resets and modes
===========================

``clk_core`` runs at 0.941 ns (1.0627 GHz). This one period meets 1.06 GHz,
an AXI clock of exactly half the rate (1.882 ns, 531 MHz) and
32 / 0.941 = 34.0 Gpixel/s. Paths between the two clocks are synchronous and
timed by STA. Every transfer between them passes through one boundary register
bank in the east region: the commit handshake, the shadow load of the settings
and the status words. A signal from ``clk_core`` to ``clk_axi`` is held for
at least two ``clk_core`` cycles, so that an edge of ``clk_axi`` sees it.

Each reset is synchronized on both edges by a two-flop synchronizer without
an asynchronous clear (``reset_sync``), because a reset asserted directly could
reach a register's D input inside its setup window while the other domain runs.
The core reset then passes three register stages to the lanes. Every other
register has a synchronous reset or none, since ASAP7 has no scan flop with an
asynchronous reset.

The minimum low time of ``rst_core_n`` is 16 ``clk_core`` cycles. It covers
the synchronizer (2), the distribution pipeline (3), one edge for every gated
stage (clock gates are enabled by the reset), the clearing of COMMIT in
``clk_axi`` (2 ``clk_axi`` cycles) and a margin of 5 cycles for the input
skid and transport registers. The minimum low time of ``rst_axi_n`` is 8
``clk_axi`` cycles: the synchronizer (2), one edge for the gated registers, and
the return of the slave to idle.

3. Function
===========

3.1 Notation
------------

A swath has ``L = R << b`` lines of 2,048 columns, with ``R`` block rows and
block height ``H = 2^b``. ``I(y, x)`` is the 12-bit image pixel, ``P(y, x)``
the 10-bit reference pixel and ``C(y, x)`` its clear flag at line ``y`` and
column ``x``. ``>>`` is a shift towards minus infinity and ``/`` in a weight
is exact. Every intermediate value is wide enough to hold it exactly.

3.2 Registration
----------------

The reference is shifted by the fractions ``fx`` and ``fy`` (6 bits, units of
1/64) towards the next column and the line above, and is brought to the
image's 12-bit scale so that the nominal gain is 1.0. With ``y' = max(y - 1,
0)`` and ``x' = min(x + 1, 2047)``::

    h0 = P(y, x)  * (64 - fx) + P(y, x')  * fx
    h1 = P(y', x) * (64 - fx) + P(y', x') * fx
    v  = h0 * (64 - fy) + h1 * fy
    Q(y, x) = (v + 512) >> 10                        12 bits, at most 4092

At line 0 the line above is the current line, and beyond column 2047 the
column is 2047, so no value from a previous swath or an unwritten SRAM word is
read.

3.3 Background estimate
-----------------------

A block is 16 columns wide and ``H`` lines tall. Block ``(r, j)`` of a lane
covers lines ``rH`` to ``rH + H - 1`` and strip columns ``16j`` to
``16j + 15``. Over its clear pixels::

    SI = sum of I(y, x)      SQ = sum of Q(y, x)      n = count

    M  = min(65535, (SI << 14) / SQ)    integer quotient, 0 when SQ = 0

The grid row of block row ``r`` is ``g(r) = R - 1 - r`` with REVERSE_ROWS set
and ``g(r) = r`` otherwise. The seed ``S`` of block ``(r, j)`` is grid cell
``(g(r), j)`` as the previous swath left it, or G0 when the swath seeds from
G0. The update is::

    S' = S + ((M - S) >> k)      when n >= N_MIN and SQ > 0
    S' = S                       otherwise

``M - S`` is signed and the shift is arithmetic, so ``S'`` lies between ``S``
and ``M`` and needs no saturation. ``S'`` is written to cell ``(g(r), j)`` for
the next swath. The loop is two cycles: difference and shift in the first,
add and clear-area select in the second.

3.4 Gain and correction
-----------------------

The swath's gain ``G(r, j)`` is the seed of section 3.3: the grid as the
previous swath left it, or G0. Cells are centred at strip column ``16j + 7.5``
and line ``rH + (H - 1) / 2``. The gain is interpolated first between rows and
then between columns. For line ``y``::

    t  = y - H/2       rl = t >> b       wy = t - rl * H
    ra = clamp(rl, 0, R - 1)      rb = clamp(rl + 1, 0, R - 1)
    w  = 2 wy + 1
    V(j) = (G(ra, j) * (2H - w) + G(rb, j) * w + H) >> (b + 1)

For strip column ``c``::

    t  = c - 8         jl = t >> 4       wx = t - 16 jl
    u  = 2 wx + 1
    A(c) = (V(jl) * (32 - u) + V(jl + 1) * u + 16) >> 5

``V(-1)`` is the west neighbour's ``V(15)`` and ``V(16)`` the east
neighbour's ``V(0)``. Lane 0 uses its own ``V(0)`` for ``V(-1)`` and lane 7
its own ``V(15)`` for ``V(16)``, so the gain is flat at columns 0 to 7 and
2040 to 2047. The corrected reference is::

    K(y, x) = (Q(y, x) * A(c) + 8192) >> 14          14 bits, unsigned

3.5 Difference
--------------

With the class gain ``Kc`` of the pixel's 4-pixel group (unsigned 2.6)::

    D = I(y, x) - K(y, x)                            signed
    E(y, x) = sat16((D * Kc + 32) >> 6)              signed 16 bits

``sat16`` limits to -32,768 and 32,767.

3.6 Detection
-------------

The window of centre ``(y, x)`` is ``w(i, j) = E(y + i, x + j)`` for ``i`` and
``j`` in -1, 0, 1. Windows exist for lines 1 to ``L - 2`` and columns 1 to
2046. The filters are listed below, of which the first FILTERS are built.

====== =========== ======================================================================
Filter Name        Response
====== =========== ======================================================================
F0     box         sum of all nine ``w``
F1     point       ``8 w(0,0)`` minus the other eight
F2     horizontal  ``2 (w(0,-1) + w(0,0) + w(0,1))`` minus the rows above and below
F3     vertical    ``2 (w(-1,0) + w(0,0) + w(1,0))`` minus the columns left and right
====== =========== ======================================================================

Filter ``f`` hits when ``|Ff| > THRESHOLDf``. Every response is below 2^19 in
magnitude. A window with at least one hit gives a record (interface
specification, section 5) whose magnitude field is the largest ``|Ff|`` over
the built filters, shifted right by 2.

4. Lane pipeline
================

4.1 Stepping
------------

The lane pipeline takes one step at each edge where ``advance`` is 1, through
the clock gates of its units. Nothing inside a lane stalls on its own. A step
carries a beat or an empty drain beat, and only a beat writes a line buffer,
adds to a block sum, shifts a window or makes a record. The candidate FIFO's
read side, the hold request and ``busy`` run on the free clock, so a full FIFO
always drains. Every clock gate is enabled by its function's enable or by the
reset.

Lane 0 to 7 take every step together, so a value that a lane produces at a
step is produced by its neighbours at the same step. Position counters (line
and beat) start at ``beat_first`` and advance on each beat.

4.2 Units
---------

The lane's units are listed below in data-flow order.

================= ==========================================================================
Unit              Function
================= ==========================================================================
lane_register     position counters, previous reference line, registration ``Q``
lane_background   block sums, ratio ``M``, the update loop, grid SRAM and grid-row registers
lane_correct      gain interpolation ``V`` and ``A``, corrected reference ``K``
lane_difference   ``E``, class gain, the two difference line buffers
lane_detect       3x3 windows, FILTERS responses and thresholds
lane_packer       records, 32-entry candidate FIFO, hold request
================= ==========================================================================

4.3 Halo data
-------------

Registration of strip column 255 needs the east neighbour's column 0, and the
windows of strip columns 255 and 256 need its difference columns 0 and 1. Each
lane publishes these values at its beat 0 and holds them for the line; its
west neighbour takes them half a line later, 30 steps after the two-cycle
channel has settled. The gain cells flow both ways: each lane publishes ``V(0)``
and ``V(15)`` for the next line before that line begins.

5. Memories
===========

Each lane has four SRAMs, 32 in all, each behind a wrapper. Their read data is
valid in the cycle after the read, and the design never reads and writes one
address in the same cycle.

============================ =================== ============ =====================================
Role                         Macro               Size (um)    Word
============================ =================== ============ =====================================
Reference line buffer        fakeregfile_64x64   8.36 x 28.0  4 reference pixels, halo pixel
Grid                         fakeram_256x64      16.72 x 42.0 4 cells of 16 bits; row g at 4g to 4g+3
Difference line buffers (2)  fakeregfile_64x64   8.36 x 28.0  4 values of ``E``
============================ =================== ============ =====================================

The kit's Verilog models do not match the LEF pins, so the project has its own
(``rtl/models``). The Liberty views are typical only and carry a 10% derate.
For power analysis each 256x64 draws 2.0 mW and each 64x64 1.0 mW (estimates).

4.4 Unit boundaries
-------------------

Every unit takes ``clk_core``, the synchronous reset ``rst_n``, ``advance``
and ``scan_en``, and makes its own gated clocks with ``clock_gate``. The
interface between the front (registration, background, correction) and the
back (difference, detection, packing) of the lane is listed below. All of it
comes from registers of ``lane_correct`` that change only at steps.

==================== ================================================================
Signal               Content
==================== ================================================================
corr_valid           the step's output is a beat (0 for an empty beat)
corr_line[15:0]      line of the beat in the swath
corr_beat[5:0]       beat in the line; strip columns ``4 corr_beat`` to ``+3``
corr_img[47:0]       image pixels ``I``, pixel ``p`` at ``[12p +: 12]``
corr_ref[55:0]       corrected reference ``K``, pixel ``p`` at ``[14p +: 14]``
corr_class[1:0]      pattern class of the 4 pixels
front_busy           a beat or a grid update is still inside the front
==================== ================================================================

6. Partitions and floorplan
===========================

6.1 Lane
--------

Before the first synthesis a lane was estimated at 4,500 um2 of standard
cells (26,000 cells) and 1,405 um2 of macros (three 8.36 x 28.0 um register
files and one 16.72 x 42.0 um SRAM). At the specified 52% utilization the core
is 5,905 / 0.52 = 11,356 um2, about 90 x 127 um. The floorplan script sizes
the core from the synthesized area and the scan growth, so these figures are
its starting point. The first synthesis gave 6,870 um2 of cells, 802 um2 of
scan growth (10,998 flops) and the 1,405 um2 of macros, so the core is
17,463 um2, 111.1 x 157.1 um, inside a 112.2 x 158.2 um die. Every lane is
placed in the same orientation (R0), so that the westward halo lines up.

The macros are placed from the data flow. The reference enters at the north
edge, so the reference line buffer sits at the north-west corner, mirrored so
that its pins face east. The grid SRAM sits on the east edge at mid-height
with its pins facing west, and the estimator, its update loop and the
correction multipliers are placed in front of those pins, away from the line
buffers. The two difference line buffers sit at the south-west corner with
their pins facing east, beside the filters and the packer. The image enters at
the south edge and the candidates leave there. Each halo pin lies on the edge
that faces the neighbour it serves. Free rows are left beside the SRAM pins
for hold buffers.

The lane routes signals on M1 to M6. Its power straps run on M5 and M6, and its
supply pins are on M6.

6.2 Top
-------

The lanes stand in a row along the long axis, lane 0 at the west end, with
8 um channels (10 um at most), one of them west of lane 0 for its west halo
registers. A north strip holds the reference pin registers
and skid buffers, each lane's slice above its lane, with ``ref_valid``,
``ref_ready`` and the markers at the middle of the north edge. A south strip
holds the image stage in the same way, and the candidate transport towards
the east. The east region holds the merge, the sequencer, the registers and
the reset and scan pins. The sizes follow from the lane.

=================== ============================================ ===================
Item                Derivation                                   Value
=================== ============================================ ===================
Row of lanes        8 lanes of 112.2 um, 8 channels of 8 um      962 um
East region         958.7 um2 of merge, sequencer, registers     20 um
Die width                                                        992 um
North strip         253 east-west nets                           12.7 um
South strip         529 east-west nets                           26.5 um
Die height          158.2 um of lane and both strips             199.5 um
Aspect ratio                                                     4.9 : 1
=================== ============================================ ===================

The plan started from a 90 x 127 um lane, 834 x 167 um in all. The floorplan
script derives every figure above from the synthesized netlist, so the die
follows the corrected sizes of section 10.

The candidate path is held by placement regions. The merge and the east
buffer of every link (entries, read index, count and read multiplexer) are
held in one rectangle at the east end of the south strip, below the lane
halo, sized for those cells at 50% density (about 112 x 25.5 um). Each
transport stage of a link (data register, clock gate, and the valid, busy
and credit-return flops) has its own box in the south strip, eight rows
high, with one band of rows for each link. The stages of link k are spaced
evenly between the candidate pins of lane k and the merge region, so the
longest hop between registers is about 270 um (lane 0). The regions serve
global placement only and are removed before repair, so that repair buffers
are legalized where repair puts them. Left free, the
placer gathers the merge and the east buffers in the middle of the die, and
it leaves every stage beside its lane, because a register between two fixed
ends costs the same wire anywhere on the line between them.

M7 runs vertically and the lanes block M1 to M6, so every east-west top
signal runs in the strips on M2, M4 and M6. The top routes signals on M1 to
M7, and M8 and M9 carry only power. Two pins at mid-height in different
columns (the channels, and the east region beyond the last lane) are
therefore joined through a strip, a detour that the placement estimate does
not see. A buffer on such a net is moved into the strip at its own x, and a
net whose driver cannot move gets a buffer there, so that every net runs
from a strip into one column; the flow does this after the tree is built
and after each repair. The global route assigns layers by resistance, so
that the long transport nets take M6 and M7 rather than M2 and M4, whose
wires have two to four times the resistance a micron.

The core grid's straps stop 0.3 um from each lane (the placement halo is
1.0 um), so that the M5 straps reach the first rail above the lane row.

6.3 Port windows
----------------

Budgets count from the mean clock arrival at the port registers. The window
inside the block is the period less the external budget and the 28 ps setup
uncertainty, as listed below.

================== ======== ========= ==========
Interface          Period   Budget    Window
================== ======== ========= ==========
Image              941 ps   425 ps    488 ps
Reference          941 ps   615 ps    298 ps
Candidates         941 ps   380 ps    533 ps
AXI4-Lite          1882 ps  940 ps    914 ps
Lane boundary      941 ps   250 ps    663 ps
================== ======== ========= ==========

The reference window must hold the first register behind a 320-bit bus that
fans out over the full width. Every reference input is therefore captured by a
register next to its pin, and ``ref_ready`` comes from a register whose input
is computed a cycle ahead from the skid buffers' occupancy. The lane's
boundary budget follows from the top's registered boundary: every lane input
is driven by a top register and every lane output by a lane register, so each
side keeps 250 ps for a clock-to-output and the wire across the channel.

7. Power grid and IR drop
=========================

The static-drop budget of 3% of 0.63 V (18.9 mV) is shared between the levels,
because their drops add. Each lane gets 1.5% (9.45 mV) from its M6 pins down to
the cells, and the top gets 1.5% from its M9 pins down to the lanes' pins and
its own cells. The top grid runs M7 vertical straps over the lane pins, joined
to M8 and M9 with the via cut pitches that the ASAP7 rules need. For analysis
each 256x64 macro draws 2.0 mW and each 64x64 macro 1.0 mW, 5 mW a lane.

8. Clock structure
==================

``clk_core`` and ``clk_axi`` enter side by side at the middle of the south
edge, between the image slices of lanes 3 and 4. A balanced ``clk_core`` tree
drives the eight lane clock pins, the strips and the east region. The lane's
own tree is built once in the lane, and the top's tree is balanced against the
lane's insertion delay as its timing views give it. SRAM clock pins are taken
off the macro tree and hung on the register tree. Clock transition is at most
60 ps at every corner.

The tree builder balances each gated tree on its own and treats the clock
gates as macro sinks, which left 83 ps between the lane's gated trees. At the
top it also hung registers of one channel between lanes on the leaf of the
next channel, about 120 um away; right after the tree is built, every sink
more than 40 um from its leaf buffer moves to the nearest leaf buffer of the
same ungated tree. Then every leaf whose registers arrive more than 8 ps
before the 95th percentile of the leaves is delayed by one buffer ahead of
its driver, until none is; where every leaf below a clock gate is early, the
buffer goes ahead of the gate's clock pin instead, so that the gate, whose
enable has to arrive before its own clock edge, is clocked later too. Each SRAM gets a clock buffer of its own beside its
pins, driven from the parent of the nearest leaf buffer of its gated tree.
At the top, each lane's clock pin is fed by a buffer beside the pin, and the
eight buffers hang from a balanced binary tree along the south strip, rooted
at the clock port. The lanes stand at one pitch with the port between lanes 3
and 4, so every lane is reached through the same SLVT buffers and the same
wire, in equal pieces of at most 100 um. The top's own tree is delayed at
its root until its registers meet the latest lane's registers (the lane's pin
arrival plus its mean insertion), and earlier lanes' feeds are then delayed to
the same mean. The repair stage delays the feeds again once the late clock
gates have moved the top's mean. A feed made up with delay buffers beside the
pin does not track the top's tree from SS to FF, for the reason given below
for ``clk_axi``.
Leaf drivers whose sinks see more than 54 ps at SS are enlarged, or, where
the wire is slow, the late sinks are grouped into clusters at most 30 um wide
and tall, each with a buffer of its own at its centre. The lane does this
before its global route. The top does it in its tree stage ahead of the leaf
balancing, since a split leaf comes later, and again before its timing
repair, so that hold is repaired on the final clocks. The 60 ps limit holds
at every clock pin, buffers and gates included. At the top a clock wire longer
than 100 um along its route, or one whose far pins see more than 54 ps at SS,
gets a repeater half-way along the route, on both sides of the slew repair
and after the strips have moved buffers.

A delay chain at the root of ``clk_axi`` cannot track a wire-dominated
``clk_core`` path across corners, because buffers speed up about twice as
much as wires from SS to FF. The trunk of ``clk_axi`` is therefore a twin of
the ``clk_core`` branch that feeds the east region (same route, layer, buffer
type and spacing), so that both arrive together at the boundary bank at every
corner.

Port registers lie within 30 ps of the mean clock arrival, on either side.
Because the minimum input delay is 0, every captured input is given a designed
data delay in A0 that covers 30 ps of late skew and the 10 ps hold margin of
B0 at FF, inside its setup window. Input hold then keeps B0's margin without
an ECO buffer.

9. Scan and clock gating
========================

Every flip-flop is a scan flop (ASAP7 ``SDFH``). The project's own scripts
swap the flops after synthesis and stitch the chains by location after global
placement. Chains stay within one clock domain and one level and hold at most
2,000 flops. Each lane has six chains, the top six in ``clk_core`` and two in
``clk_axi``, and the top connects every lane chain to its own port pair.
``SDFH`` has only an inverted output, so a chain inverts at every stage. Once
the top's tree is built, each of its chains is regrouped by clock leaf within
windows of 40 consecutive flops, so that few scan hops join two leaves; a
chain keeps its flops, its ports and its synchronizer pairs, and the chain
record is rewritten in the new order. Within a window the leaves, and the
flops within a leaf, follow each other from the latest clock arrival to the
earliest, so that a hop is captured no later than it is launched. Clock
gates are instantiated through ``clock_gate`` on ``ICGx1`` cells with their
test enable on ``scan_en``. They gate every pipeline stage by ``advance`` and
every configuration register by its write, each enable ORed with the reset.

10. Sizes
=========

The estimates are 26,000 cells for a lane and 14,000 for the top's own logic,
222,000 in all. ``FILTERS`` (planned 3, accepted 2 to 4) sets the lane's size
and is chosen after the first synthesis to bring the lane nearest 26,000
cells. The locked cell counts (52,000 and 28,000) are twice the estimates, and
sign-off allows 1.5 times that, so they only bound a runaway synthesis. The
planned size is corrected when synthesis shows it far off, never padded or
cut.

The first synthesis gave the figures below, and they replace the estimates as
the planned sizes. FILTERS is 2, the accepted value nearest the estimate,
since the filter count moves the lane by only about 1,500 cells.

================== ========== ========== ========== ==========
Level              Estimate   FILTERS 3  FILTERS 2  Flops
================== ========== ========== ========== ==========
rdc_lane           26,000     49,353     47,233     10,998
rdc_top (own)      14,000     n/a        27,945     11,784
Block              222,000    n/a        405,809    99,768
================== ========== ========== ========== ==========

Most of the lane's flops are state that the function needs: the block-sum
ring and finished-row totals behind the sequential divider, the 2,048 flops of
the candidate FIFO, the image and position carried through the registration
and correction steps, and the window registers.

The candidate FIFO holds 32 records and raises ``hold`` while fewer than 16
entries are free. The path from ``hold`` to the lanes' clock gates has three
registers, so at most 3 x 4 = 12 more records arrive after ``hold`` rises.

11. Throughput
==============

Each lane takes 4 pixels a step, so 8 lanes take 32 pixels a cycle, or
32 / 0.941 ns = 34.0 Gpixel/s, whatever the filter count. The figure is
measured over each swath from its first to its last image transfer, with the
candidate output always ready. The drain and the commit fall between swaths,
outside the figure. The output carries one record a cycle, so sustained rate
holds while fewer than one pixel in 32 gives a record. Records above that rate
wait in the lane FIFOs. A lane with no record waiting absorbs a burst of 21
records, even when every lane takes such a burst at once. A longer burst can
stall the inputs, as a line of records along a feature edge does whatever the
average density.

12. RTL freeze
==============

The RTL of both levels is frozen at commit ``fb185c1``. A later change to
``rtl/`` needs a reason from a report, a review finding or a failing test.

13. The B0 ECO
==============

A0 is built and signed off on the base figures: 5 ps hold uncertainty and a
150 ps data transition limit. B0 is a script on the routed A0 databases that
meets 10 ps hold uncertainty and 100 ps data transition. It changes no
function, gives up no setup at either level, and keeps SRAMs, pins, clock tree
and power grid. It may touch at most 4% of the standard cells of a level,
counted without fillers, taps and decaps (2,473 of the lane's 61,830 and
2,399 of the top's 59,972 in runs 14 and 22), and hold buffers stay under 8%
of cell area. A lane fix is made once in the lane master and is checked in all
eight placements by flat timing at the top.

What B0 needs is built into A0. Both levels repair data transitions to
100 ps before routing, and each lane output has a driver sized for its longest
context in the top. On runs 14 and 22, where neither was yet done, B0 would
touch about 2.0% of the lane's cells and 3.6% of the top's, most of them for
transitions (run 23). Every captured input has the designed data delay of section 8, and
free rows are kept beside SRAM pins and port registers for hold buffers.
The top's A0 hold buffers are held under 6.0% of its cell area, so that the
about 1.5 points of hold buffers that B0 adds leave the share under 8%.

A0 is signed off at the base figures, but its flow repairs hold to 10 ps
above the 5 ps uncertainty at SS and FF. Hold inside a block reads a few
picoseconds worse in flat timing than against the block alone, and each of
the eight placements sees the lane master from a different context, so the
lane needs that margin at A0 already. Most of the lane's hold buffers serve
scan hops from one flop's output straight into the next flop's scan input.
B0 re-times both levels at 10 ps and repairs what still falls short.
