.. ==========================================================================
.. verification.rst : testbench, reference model and runs
.. ==========================================================================

==============================
Brume-RDC verification
==============================

1. Testbench
============

The top-level testbench ``rdc_top_tb`` (``tb/rdc_top_tb.sv``) drives the
comparator ``rdc_top`` only through its ports and checks every output against
the interface specification. It is written from the interface specification
and the design specification alone. The lane partition is tested where it
stands, so every run exercises all eight copies of ``rdc_lane``.

Verilator builds the testbench with ``--binary --timing``. Each run is
selected by ``+test=NAME`` and an optional ``+seed=N``, and the sign-off tool
appends ``+period_ns``. ``clk_core`` runs at that period and ``clk_axi`` at
twice it, both rising together. ``scan_en``, ``scan_mode`` and ``scan_in``
are held at 0. A run ends with ``BENCH PASS`` only when no check has failed.
Each failure prints a line starting with ``ERROR`` and the run ends with
``BENCH FAIL`` and ``$error``. A watchdog ends a run that is still going
after 600,000 ``clk_core`` cycles.

Every variable of the testbench and of the model's bookkeeping has an initial
value in its declaration, and both clocks and both resets start at 0. The
design itself starts in whatever state the simulator gives it. Both resets
are low from time 0 for their minimum length, and no output is judged before
the reset has taken effect, which is at the third edge of each clock. From the
fourth ``clk_core`` edge ``img_ready``, ``ref_ready`` and ``cand_valid`` must
be 0, and from the fourth ``clk_axi`` edge every AXI ready and valid output.

1.1 Reference model
-------------------

The package ``rdc_model`` (``tb/rdc_model.sv``) computes, for each swath,
the registered reference ``Q``, the gain ``A``, the corrected reference ``K``,
the difference ``E``, the records of every lane in raster order and the grid
left for the next swath. It follows the design specification, section 3,
operator by operator, on the whole 2,048-column swath, so that halo data at
lane seams, edge replication at line 0 and column 2047, and the flat gain at
the swath edges need no special case. ``FILTERS`` is imported from
``rdc_pkg``. The model keeps the grid of all lanes from swath to swath and
decides for each swath whether it seeds from G0 (interface specification,
section 7.1). A core reset makes the grid invalid.

1.2 Stimulus
------------

Reference pixels form a clear background with a ripple of about 20 counts and
random chrome rectangles, with the clear flags and pattern classes derived
from them. Image pixels are made from the model's own intermediate values in
one of three ways, listed below.

=============== ==============================================================
Style           Image pixel
=============== ==============================================================
residual        ``K`` of the model, plus optional noise and planted defects
haze            ``Q`` times a smooth transmission field (ramp, or a sawtooth
                that restarts in every lane)
saturation      ``4 Q`` in every fourth grid column, ``K`` elsewhere
=============== ==============================================================

A residual swath with every threshold at 0 gives records only around planted
defects, so any difference of one count in ``Q``, ``A`` or ``K`` at any pixel
shows up as an unexpected record. A haze swath moves the grid far from its
seed, and the residual swath after it checks the grid update through its
gain.

1.3 Checks
----------

The checks made in every run are listed below.

==================== ===========================================================
Interface            Check
==================== ===========================================================
Candidates           Every record equals the model's next record of its lane.
                     The lane is ``(column - 1) >> 8``, because lane ``k``
                     evaluates strip columns 1 to 256. The order between lanes
                     is free. Missing and unexpected records are reported
                     apart. ``cand_valid`` and ``cand_data`` hold until the
                     handshake.
Image and reference  Each port takes exactly ``64 L`` beats. The first beat of
                     a swath needs a COMMIT for it, and the previous swath must
                     have delivered all its beats and records by then.
AXI4-Lite            ``BRESP``, ``RRESP`` and read data are compared with a
                     model of the register map at the handshake edge. B and R
                     come only for an outstanding request. Valid and data hold
                     until the handshake.
CONTROL              COMMIT reads 0 with nothing committed, 1 from the edge at
                     which the write takes effect while the swath before it
                     still runs, and 0 from the edge at which the readies of
                     its own swath rise.
STATUS               SWATHS_DONE never counts a swath before its last record
                     has left, and never trails a swath that another has
                     followed. RUNNING, GRID_VALID and the marker bits are
                     compared with the running or the last swath.
Idle ports           ``img_ready`` and ``ref_ready`` are 0 once every committed
                     swath has taken all its beats on that port.
Resets               ``img_ready``, ``ref_ready`` and ``cand_valid`` are 0 from
                     the third ``clk_core`` edge after ``rst_core_n`` falls
                     until a new COMMIT. ``axi_awready``, ``axi_wready``,
                     ``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` are 0
                     from the third ``clk_axi`` edge after ``rst_axi_n`` falls
                     to the second after it rises. CONTROL and STATUS read 0
                     from edge 4 of the fall of ``rst_core_n`` to edge 3 of
                     its rise.
==================== ===========================================================

The register model takes a write at the edge of its later handshake and
makes it visible two ``clk_axi`` edges later. A read whose address handshake
comes at the write's edge or one cycle after it expects the value before the
write, and a read two cycles after it expects the new value. The same holds
for COMMIT, so CONTROL reads 0 one cycle after a COMMIT and 1 two cycles after
it, because no swath can load a COMMIT before it has taken effect. A COMMIT
written while COMMIT reads 1 changes nothing. The thresholds of absent filters
(``n >= FILTERS``) read 0 and take writes with ``OKAY`` and no effect.

The register side keeps working at the first two ``clk_axi`` edges after
``rst_axi_n`` falls. A response handshake at the third edge is still checked,
but an address or data handshake taken at that edge is dropped, and any
response to it later fails the run. In the same way the core keeps working at
the first two ``clk_core`` edges after ``rst_core_n`` falls, and the sources
go on offering beats up to the third edge, so a beat taken there belongs to
the abandoned swath. The next swath is checked from its first beat, which
shows a beat that was kept.
A STATUS read is compared with the swaths as they stood at the latency that
the interface specification gives in section 7.1, and each swath counts as
loaded from the edge at which its readies rise.

2. Runs
=======

The runs are listed below with the review findings (design review table) and
the cases they cover. Together they must stay under 40 s of simulation.

================= ====== ====================================================== ==========
Run               Seed   Content                                                Covers
================= ====== ====================================================== ==========
workload          1      three 32-line swaths back to back, sources always      throughput,
                         valid, ``cand_ready`` always 1, sparse defects, light  power
                         register traffic; prints ``FIGURE pixels_per_cycle``
backpressure      3      random ``cand_ready`` (45%, then 20%), ``axi_bready``  R1
                         and ``axi_rready`` (50%), gaps on both sources, dense
                         register traffic, about 700 records a swath
reset_core        5      core reset of 16 cycles in mid-swath, then beats,      R2
                         a STATUS read and a settings write in the first cycle
                         after it and the swath again from its first beat with
                         a new COMMIT; a 48-cycle reset with a COMMIT written
                         inside it; a reset 0 to 23 cycles after each COMMIT
                         request; a COMMIT with its write handshake at each
                         edge from -3 to 6 of the rise of ``rst_core_n`` and
                         CONTROL read where it takes effect, which is ignored
                         up to edge 1 and from edge 2 starts its swath with
                         no second COMMIT; a STATUS read with its address
                         handshake at each edge from 2 to 9 of the rise, odd
                         edges with edge 3 on a ``clk_axi`` edge and even ones
                         with it between two, which must read 0 because no
                         COMMIT follows; a beat taken at the third edge
reset_axi         7      register reset of 8 cycles in mid-swath with responses R2
                         held back and a COMMIT pending, which must be lost;
                         the first access after it; a reset 0 to 23 cycles
                         after each COMMIT request; a write and a read first
                         offered at the first, second and third edge, one
                         handshake taken at the third; a swath of 2 block rows
                         waiting behind one of 1 block row, with the reset
                         taking effect at each edge from 10 to 6 before the
                         edge at which the waiting swath's readies rise when
                         no reset comes, in both ``clk_axi`` phases, where the
                         waiting swath must take all 2,048 beats with its own
                         settings or not start
reset_both        11     both resets together at their minimum length at random R2
                         points of a swath, 0 to 23 cycles after each COMMIT
                         request, and before a final swath; every register
                         back at its reset value
config            13     thresholds, k, N_MIN, class gains and offsets changed  R3
                         on every swath while the previous one drains, defects
                         on the last lines and columns, ``cand_ready`` held at
                         the end of the last swath while STATUS is polled
edges             17     fx and fy from 0 to 63, a chrome last line before a    R4
                         bright first line, defects on lines 0, 1, L-2 and L-1
                         and columns 1, 2046 and 2047, reversed rows
geometry          19     BLOCK_SHIFT 4 and 5, BLOCK_ROWS 1 and 2, GRID_RESTART, R5, S1
                         G0 changes, serpentine order, a clear area at four
                         times the reference that must saturate M at 65535,
                         BLOCK_SHIFT 9 with one block row, so the row weight
                         reaches 1,023, an opaque particle on a full-scale
                         reference patch in each lane at G0 2.5 and class gain
                         3.98, so that ``E`` must saturate at -32,768
seams             23     a gain ramp and a per-lane sawtooth across all seven   R8
                         seams, each followed by a residual swath, defects on
                         both sides of every seam
storm             29     every window of a band fires while ``cand_ready`` is   R9, S5
                         held for 3,000 cycles; storms in one lane with the
                         port held after the last beat; the last records of a
                         swath in each lane alone, STATUS read back to back
axi               31     reset values, every settings register with all and     register
                         partial strobes, unaligned and unmapped addresses,     map, 6.1,
                         writes to ID and STATUS, GEOMETRY out of range, COMMIT 6.2, 7.1,
                         under strobes and written as 0, one register written   7.2
                         and read in one cycle, address before data and data
                         before address, settings and CONTROL read 0, 1 and 2
                         cycles after a write, settings refused while COMMIT
                         reads 1, a second COMMIT while COMMIT reads 1, the
                         absent thresholds, SOL_ERROR and SOS_ERROR each
                         alone, then cleared; STATUS read at every second edge
                         from 0 to 20 after the COMMIT handshake of swaths
                         whose load changes GRID_VALID and the marker bits,
                         in both phases of the core reset's release, where
                         every read must return the whole word before or
                         after the load
tall              37     BLOCK_SHIFT 4 and BLOCK_ROWS 33, so grid rows 0 to 32  R5
                         are written and read and every bit of the row address
                         takes both values, a line ramp that gives every grid
                         row its own gain, then two residual swaths at
                         threshold 0 on the same geometry, reversed rows first
================= ====== ====================================================== ==========

3. Readings of the contract
===========================

Where the interface specification leaves an outcome open, the testbench
avoids the case or accepts each allowed outcome, as listed below.

=================================================== ==========================================
Case                                                Testbench
=================================================== ==========================================
register reset while a COMMIT crosses to the core   either the swath starts with the staged
or the sequencer takes a waiting swath              settings and takes all its beats, or it
                                                    never starts and COMMIT reads 0
CONTROL read after a COMMIT written with no swath   1 at the edge at which the COMMIT takes
running, before its readies rise                    effect, then either value, because the
                                                    load that clears COMMIT shows at no port
CONTROL and STATUS read at edges 1 to 3 of the      not checked, because the testbench drops
fall of ``rst_core_n``                              a pending COMMIT at the fall and a COMMIT
                                                    written from edge -3 is ignored
SOL_ERROR and SOS_ERROR after their beat            a bit may not show before its beat plus
                                                    the STATUS latency, and the bits are
                                                    compared in full once the swath is done,
                                                    because their latency is not given
grid validity after a register reset alone          not relied on, because those swaths
                                                    set GRID_RESTART
partial-strobe GEOMETRY write                       unwritten bytes hold legal values, so the
                                                    range check gives one answer
THRESHOLDn for ``n >= FILTERS`` written while       ``OKAY`` or ``SLVERR``, because the register
COMMIT reads 1                                      also lies in the settings range of section
                                                    6.1, and nothing changes either way
settings write before a COMMIT has taken effect     avoided, because the slave takes one write
                                                    at a time
=================================================== ==========================================

4. Not covered
==============

The testbench does not reach inside the design, so the grid SRAM contents are
seen only through the gain of the next swath, and an error of one count in a
grid cell can stay hidden when it changes no corrected pixel. Resets are not
placed in each cycle of the status transfer from the core to the register
side. BLOCK_SHIFT 6 to 8 and 10 are not run, BLOCK_SHIFT 9 only with one block
row and a seeded grid, and BLOCK_ROWS above 2 only at BLOCK_SHIFT 4 with 33
rows, so grid rows 33 to 63 are never written. The grid that the BLOCK_SHIFT 9
swath writes is never read, so the N_MIN test of a block with 4,096 or more
clear pixels is not checked. A swath of 64 rows would take about 8 s of
simulation. ``E`` can
saturate only at the negative limit, because ``I - K`` is at most 4,095 and
the class gain below 4, so the positive limit of ``sat16`` is never reached.
Scan shift is not simulated yet.

The port-register rule of the specification, section 8 (registers within
30 ps of the mean clock arrival and a designed input delay for the B0 hold
margin), is a check of the clock-tree run and not of the testbench. It has not
run yet, because no clock tree is built.

5. Own sign-off checks
======================

The sign-off command leaves four checks to the project: a scan shift
simulation of every chain, a four-state reset simulation of the RTL, the
targets that it does not measure, and timing of the top and its eight lanes
as one flat design. Each is a short script with a target in
``mk/checks.mk``. A check prints one ``PASS`` or ``FAIL`` line for each item
and exits non-zero on any failure. A missing file, tool or figure, a crash or
an unread report is a failure. The checks read the stage given by ``STAGE``
(``6_final`` for sign-off, ``4_cts`` for a clock tree) under ``BUILD``, and
the ``--out`` folders of the signoff runs given by ``LANE_SIGNOFF`` and
``TOP_SIGNOFF``. The targets and scripts are listed below.

======================= ============================ ===============================================
Target                  Script                       Checks
======================= ============================ ===============================================
check-scan-lane         scripts/check_scan.tcl       lane chains shift through their recorded length
check-scan-top          scripts/check_scan.tcl       the top's chains and the 48 lane chains
check-fourstate         scripts/check_fourstate.tcl  no unknown control output after each reset
check-targets-lane      scripts/check_targets.tcl    utilization, clock transition, Vt mix, hold
                                                     buffers, IR drop, cell count
check-targets-top       scripts/check_targets.tcl    channels, clock transition, Vt mix, hold
                                                     buffers, IR drop of both levels, cell count
check-flat              scripts/check_flat.sh,       setup and hold of the flat design in both
                        scripts/flat_timing.tcl      modes at SS and FF
check-regsim            scripts/check_regsim.tcl     the top's final netlist against its RTL,
                                                     cycle by cycle, with stub lanes
checks-cases            scripts/scan_cases.sh,       each check on good and faulty inputs
                        fourstate_cases.sh,
                        targets_cases.sh,
                        flat_cases.sh,
                        regsim_cases.sh
======================= ============================ ===============================================

``make -k checks`` runs all seven checks. ``check-regsim`` stands in for the
sign-off command's RTL check at the top, which cannot judge the top's final
netlist (``runs/run17_top_signoff.rst``, section 3).

5.1 Scan shift
--------------

Icarus simulates the netlist of the stage with the kit's Verilog cell models,
used in place, and the SRAM models of ``rtl/models``. The kit models exist for
the RVT cells only, so each cell of the netlist is renamed to its RVT twin in
a copy, which keeps its function. Each scan flop is wrapped to delay ``QN`` by
10 ps, because with zero-delay models a flop behind a deeper clock branch
could take its neighbour's new value in the same edge. The fanout trees of the
flow give a buffer the name of its output net, which Icarus refuses, so the
copy renames such a buffer.

``scan_en`` is 1, both resets are held high, and at the top ``scan_mode`` is
1 and both clocks run together at 200 MHz. Every chain shifts its own random
pattern at once, starting from the unknown power-up state. Each chain's length
and order come from the chain record (``scan_chains.txt``), written by the stitcher and, at the top, rewritten by the reordering after the tree. A chain of
``n`` flops passes when, from edge ``n`` on, each ``scan_out`` bit equals the
``scan_in`` bit ``n`` edges earlier, inverted when ``n`` is odd, for 256 more
edges. Because the patterns differ, a chain that reaches the port of another
chain of the same length fails too. At 16 edges after the longest chain has
filled, each flop's ``QN`` is compared with the bit that its position in the
record must hold, which finds two flops that are swapped.

At the top, chain ``i`` of lane ``k`` is on port ``8 + 6k + i``. The lane
netlist is linked into every lane instance, so the lanes' flops are read as
well (``SCAN_TOP_LANES=netlist``, about an hour). With
``SCAN_TOP_LANES=stub`` each lane is replaced by one inverting shift
register of the recorded length per chain, which checks the top's chains and
its wiring of the lane chains in a few minutes.

5.2 Four-state reset simulation
-------------------------------

Icarus cannot elaborate some of the RTL's SystemVerilog (loop variables in
part selects), so Yosys elaborates ``rdc_top`` with all lanes (``read_slang``,
``proc``) and writes it back as Verilog for Icarus. Case statements are turned
into mux trees first, so an unknown select gives an unknown result. This is
more pessimistic than the RTL's ``if``, never less. The clock gates use the
kit's ``ICGx1`` model and the SRAMs their models. Nothing is initialised and
no ``+initreg`` is given.

The testbench ``tb/rdc_fourstate_tb.sv`` drives both resets low from time 0
for their minimum lengths (16 ``clk_core`` and 8 ``clk_axi`` cycles), then
runs random image, reference and register traffic (COMMIT, GEOMETRY,
THRESHOLD0 and STATUS accesses) with random ``cand_ready``, ``axi_bready`` and
``axi_rready``. In mid-traffic it applies the core reset alone, the register
reset alone and both together, each at its minimum length. Data inputs are
unknown whenever their valid is 0. The outputs below are read at every
falling ``clk_core`` edge from the third edge of their clock with the reset
low, and from then to the end.

================= ==============================================================
Domain            Outputs that must be 0 or 1
================= ==============================================================
clk_core          ``img_ready``, ``ref_ready``, ``cand_valid``; ``cand_data``
                  while ``cand_valid`` is 1
clk_axi           ``axi_awready``, ``axi_wready``, ``axi_arready``,
                  ``axi_bvalid``, ``axi_bresp``, ``axi_rvalid``, ``axi_rresp``;
                  ``axi_rdata`` while ``axi_rvalid`` is 1
================= ==============================================================

The top has no busy, done or interrupt output, since those states are read
from STATUS. A reset of one domain alone from power-up is not run, because the
other domain is then uninitialised by definition.

5.3 Targets
-----------

The targets are the requirements'. The items are listed below.

===================== ===================================== ========================
Item                  Measure                               Limit
===================== ===================================== ========================
utilization (lane)    cells, taps and macros over the core, 52% within 2 points,
                      repair buffers apart                  as the floorplan check
channels (top)        widest gap between neighbouring lanes 10 um
clock/transition      slew at every pin of the clock        60 ps at SS, TT and FF
                      network, loads and the output pins
                      that drive it, clocks propagated
vt/slvt               SLVT cells over all standard cells    35%
hold/area             buffers named ``hold*`` over the      under 8% in B0
                      standard cell area                    (A0 reports it)
ir/lane, ir/top       ``ir_drop_pct`` of each level's       1.5% each
                      signoff ``report.json``
ir/total              the sum of both levels                3%
cells                 standard cells against the estimate   reported only
                      and the planned size of section 10
===================== ===================================== ========================

On ``6_final`` the clock transition uses the signoff parasitics of the level
(``OUT/parasitics``); on other stages it uses parasitics estimated from
placement and says so. ``REVISION=B0`` judges the hold buffer share. The
driving output pins are read because a register file's clock pins read
their slew on its library's 20% to 80% thresholds, three quarters of what
its SRAM clock buffer's output reads on the cells' 10% to 90%, so the loads
alone can pass while the buffer's output is over the limit: on run 38a's
lane, the lane of the A0 hand-off, the three register file buffers read
64.6 to 64.7 ps at SS (``runs/run41_lane_sram_clock.rst``).

``make check-targets-lane`` and ``check-targets-top`` run the script twice:
under the functional SDC every item (log ``targets_LEVEL.log``), and under
the shift SDC the clock transition alone, as ``clock/transition/shift/SS``,
``TT`` and ``FF`` (``targets_LEVEL_shift.log``); the other items do not
depend on the mode. A run that ends without its summary line fails the
target, and a clock pin that the timer does not find fails its corner's
item. At the top the script reads the kit's RVT views as well, since the
top's final ECO swaps cells to them; a cell type with signal pins that no
view times fails the run (no case gives it such a cell). The case ``lane_sram_clock`` makes the SRAM clock buffers
``BUFx2_ASAP7_75t_L`` on the tree stage's database and must fail
``clock/transition/ss`` and ``clock/transition/shift/ss`` at one of their
outputs; ``lane_bad_mode`` must fail on a mode that is neither. No case
gives the check a clock pin that the timer does not find.

5.4 Flat timing
---------------

``sta`` reads each level's ``OUT/layout/final.v``, links ``rdc_top`` with all
eight lanes, reads the top's SPEF and the lane's SPEF once for each instance
(``read_spef -path g_lane[k].u_lane``), then ``rdc_top_func.sdc`` or
``rdc_top_shift.sdc`` with clocks propagated. The lanes' SRAM derates are
read from ``rdc_lane_macros.sdc``, because the top's SDC does not read them.
Each mode and corner gets its own session, as in sign-off. Setup is judged at
SS, hold at SS and FF, and setup at FF is reported. ``FLAT_HOLD_PS=10``
applies the hold uncertainty of B0.

The port budgets must count from the same register as in sign-off, where the
lanes are macros and ``at_mean_arrival`` averages the top's registers alone.
The script therefore disables the clock inputs inside every lane while the
SDC is read and enables them again before timing. The mean it counted from is
printed in the log.

Every driver that reaches a load must have parasitics. The annotation is
judged before the constraints are read, so a session that stops later still
reports it. A driver that reaches no load (a dummy load of the tree builder,
an unused SRAM read bit, a gate whose net has no sink) has nothing to
annotate and is counted apart. The drivers that fail are listed in
``MODE_CORNER.unannotated``.

5.5 Netlist against RTL
-----------------------

Yosys writes the RTL of ``rdc_top`` back as Verilog with ``rdc_lane`` as a
black box, as for the four-state simulation, and the final netlist is read
with the kit's cell models, each cell renamed to its RVT twin and each flop's
output delayed by 10 ps as in the scan simulation. One stub replaces every
lane in both copies. Its outputs are a hash of the cycle count, the lane index
and the port, and its ``busy`` and ``cand_valid`` stay low in the last
quarter of every 2,048 cycles, so that each swath can drain.

One testbench drives both copies with ``scan_en`` and ``scan_mode`` at 0:
both resets, then a random legal AXI4-Lite workload over the 13 register
addresses (unmapped and misaligned ones too, COMMIT included), random image
and reference beats with their markers, random ``cand_ready`` and random
``scan_in``. At every ``clk_core`` edge each output but ``scan_out`` and
each input pin of every lane stub is compared. An unknown bit of the RTL
matches anything, and an unknown bit of the netlist where the RTL is 0 or 1
is a mismatch. The default run is 6,000 ``clk_core`` cycles (about 5
minutes), three complete swaths.

Not covered: the lanes' logic, swath geometries other than the shortest
(BLOCK_SHIFT 4, BLOCK_ROWS 1), a reset in mid-traffic and scan mode. Some
configuration bits never toggle at the lanes in the default run (for
example 32 of 320 threshold bits and 8 of 256 class-gain bits).

5.6 Runs
--------

The checks and their cases were run on the placed databases (``3_place``) of
both levels, built from the working tree of commit 3a83120, and the lane
checks also on a lane clock tree (``4_cts``) built by the flow's clock-tree
stage as it stood in the same working tree. The results are listed below.

========================== ==================================================
Check or case              Result on 3_place
========================== ==================================================
check_scan lane            6 of 6 chains shift after exactly 1,833 edges
                           and every flop holds its bit (13 items pass)
check_scan top, stubs      8 top chains (1,911, 1,912 and 158 flops) and 48
                           lane chains pass (66 items)
check_scan top, linked     every chain and all 99,768 flops of the top and
                           the eight lanes pass (114 items), in 52 minutes
                           and 3.9 GB
scan case lane_cut         chain 3 fails ``chain3/shift``
scan case lane_swap        chain 2 passes its shift and fails ``chain2/order``
scan case top_lane_pins    lane 0's inputs 4 and 5 crossed fail ``chain12/shift``
check_fourstate            passes, with 410 image beats, 45 records and 97
                           AXI responses in the traffic
fourstate cases            an unreset ``axi_bvalid`` and an unreset
                           ``cand_valid`` each fail at power-up
check_targets lane         SLVT 0.8%, utilization 53.0% pass; clock
                           transition fails (no tree); IR fails (no report)
check_targets top          SLVT 2.1%, channel 8.03 um pass; clock transition
                           and IR fail as above
targets cases              an SLVT share of 40.5%, hold buffers of 8.9% in B0,
                           an IR figure of 1.72% (lane) and 1.93% (top), a
                           report of the wrong level, a missing report and a
                           missing database each fail their item
check_scan lane, 4_cts     passes as on 3_place, through the clock tree and
                           7,042 hold buffers
check_targets lane, 4_cts  SLVT 2.1%, utilization 53.1% (60.0% with repair
                           buffers) pass; clock transition fails at 76.2 ps
                           (SS), 73.7 ps (TT) and 73.2 ps (FF), 20 of 13,564
                           clock pins over 60 ps at SS, with parasitics
                           estimated from placement; hold buffers 5.70% of
                           the cell area
check_flat                 not run: no signoff output exists yet
flat cases                 a missing output folder and missing SPEF files fail
                           every session; placed netlists with parasitics
                           estimated from placement are timed in all four
                           sessions, with figures that mean nothing before a
                           clock tree exists
========================== ==================================================

On the routed top the checks were run on runs 18 and 20
(``runs/run18_top_eco.rst``, ``runs/run19_top_route_eco.rst``), from the
working trees of commits ``82fdcac`` and ``f9f3721``, with run 20's sign-off
output as ``TOP_SIGNOFF`` and run 14's as ``LANE_SIGNOFF``, and on runs 21
and 22 (``runs/run21_top_port_skew.rst``, ``runs/run22_top_signoff.rst``)
from the working trees of commits ``301bc51`` and ``f8607fd`` with their own
sign-off outputs. The results are listed below.

========================== ==================================================
Check or case              Result on the routed top
========================== ==================================================
check_scan top, stubs      66 passed, 0 failed (runs 18 and 20)
check_regsim               5 passed, 0 failed on runs 17, 18 and 20: 108
                           output bits and 2,528 lane-input bits equal at
                           every ``clk_core`` edge of 6,000
regsim case top_fx_buffer  the inverter driving ``fx[0]`` made a buffer fails
                           ``mismatch`` (46,336 bit mismatches, first at
                           cycle 208 on ``g_lane[0].u_lane.cfg_fx[0]``)
check_fourstate            passes on the RTL (410 image beats, 45 records)
check_flat, run 20         3 passed, 7 failed: setup at SS -22.6 ps (the
                           top's ``scan_in`` ports into the lanes' first scan
                           flops), hold at FF -17.7 ps in func mode (input
                           ports into ``u_ingress``) and -4.5 ps in shift
                           mode, hold at SS 0.9 ps; the annotation item
                           fails in every session on 3,673 dummy loads of
                           the tree builder, as in run 12
flat case unknown_cell     a cell type with no view fails every session
check_scan stubs, 21, 22   66 passed, 0 failed on each
check_regsim, runs 21, 22  5 passed, 0 failed on each
check_flat, run 21         3 passed, 7 failed: setup at SS -24.0 ps, hold at
                           FF -26.3 ps in func mode and -12.8 ps in shift
                           mode, annotation as above
check_flat, run 22         3 passed, 7 failed: setup at SS -24.0 ps (the
                           same ``scan_in`` paths), hold at FF -19.6 ps in
                           func mode and -6.1 ps in shift mode, hold at SS
                           1.3 ps, annotation as above
check_flat, run 22, top    7 passed, 3 failed: setup at SS -27.6 ps, hold at
mean                       FF -5.0 ps in both modes, annotation passes in
                           every session
flat cases annotated,      a lane with open dummy loads passes the
unannotated_net            annotation item in every session, and one top net
                           left out of the SPEF fails it in every session
check_targets top, 21, 22  4 passed, 3 failed on each: SLVT 4.1%, channel
                           8.03 um, IR 1.41% and 2.49% pass; clock
                           transition 84.6 ps at SS at ``wire23491/A`` on
                           run 22 (9 of 15,932 clock pins over 60 ps), the
                           end of a 137 um trunk wire from ``wire23492``
                           (24 fF, read on run 21), which the repeater
                           stage did not take
                           (why was not read); hold buffers 10.2%
check_targets top, run 20  4 passed, 3 failed: SLVT 4.2%, widest channel
                           8.03 um, IR 1.41% top and 2.49% with the lane
                           pass; clock transition fails at every corner on
                           the tree's inner pins (84.7 ps at SS at
                           ``wire23491/A``, 9 of 15,933 clock pins over
                           60 ps), where sign-off's clock check reads
                           register clock pins only (41.7 ps); hold buffers
                           are 10.2% of the cell area (the 8% limit is
                           B0's)
========================== ==================================================

The check was then changed in two ways and run again on run 22's top with
run 14's lanes (sign-off outputs ``rdc_top_run22`` and ``rdc_lane``, two
threads). The port budgets now count from the top's own registers. In the
flat session the mean of all registers had fallen to 343.6 ps at FF against
362.3 ps in sign-off, which made every input port look 19 ps short of hold.
It now counts from 613.3 ps at SS and 389.3 ps at FF, and at SS it picks
the same register as sign-off (``u_merge/g_link[3].u_link/_1668_``, 658.6 ps
late arrival). Outputs that reach no load are no longer counted, and the
case ``unannotated_net`` shows that a net left out of the top's SPEF still
fails the item. The figures are listed below.

========================== ================== ==================
Item                       Before             After
========================== ================== ==================
Setup, func, SS            -24.0 ps           -27.6 ps
Hold, func, SS             1.3 ps             1.3 ps
Hold, func, FF             -19.6 ps           -5.0 ps
Hold, shift, SS            not recorded       1.3 ps
Hold, shift, FF            -6.1 ps            -5.0 ps
Setup, shift, SS           not recorded       891.1 ps
Annotation                 fails, 3,673       passes, 3,673
                           drivers            drivers reach no load
========================== ================== ==================

Each remaining miss is real, and sign-off's hierarchical timing passes it
because the lane's timing view leaves part of the lane out:

* Setup at SS into the lanes (-24.0 ps from ``u_ingress/_51_`` through
  ``beat_first`` into ``g_lane[0].u_lane/u_register/_17534_``, -27.6 ps
  from ``scan_in[11]`` into ``g_lane[0].u_lane/_275_/SI``). The view's
  setup and hold values come from ``write_timing_model``, which times the
  lane without the 5% derates, and the top has no way to derate a check
  value. Sign-off read +18.4 ps at ``beat_first``, 42.4 ps better than flat
  timing, and the derates cost that path 41.2 ps. The abstract stage now
  raises every setup and hold value by what the derates cost its port's
  worst path (13.7 to 41.2 ps at SS, 8.7 to 24.0 ps at FF). Timed in
  ``sta`` against these views with ``rdc_top_func.sdc`` and run 22's SPEF,
  the top reads setup -22.8 ps at ``beat_first`` (flat -24.0 ps), -8.9 ps at
  lane 0's ``scan_in[3]`` (sign-off +13.5 ps) and -16.7 ps at lane 7's
  (sign-off +5.7 ps). Hold at FF stays at -0.3 ps in the same session with
  either view.
* The 18.7 ps left on the ``scan_in`` paths is input transition. The view's
  checks are single values taken with no transition at the lane's inputs,
  and the top's scan wires arrive at lane 0's ``scan_in[3]`` with 83 ps,
  which slows the lane's first buffer by about 20 ps. This is not fixed.
* Hold at FF (-5.0 ps in both modes, from ``halo_gain_east_out[2]`` of lane
  0 into ``u_halo/_2871_``). Sign-off reads +6.5 ps. The view's clock to
  output figure for that pin is 243.6 ps, which the top derates to 231.4 ps,
  and the flat path takes 219.7 ps from the lane's clock pin. Why the view's
  arc is longer than the path's shortest figure was not read.

The views with the derated checks were written into a scratch folder, not
into the build. The top's own sign-off was not run against them. The misses
need a repair of the top's paths into the lanes, which its flow will see
once it reads the new views.

On run 18 the flat check had run with the RVT cells as black boxes, which the linker
allows, so its figures there mean nothing; the script now fails on any
cell type without a view.

On the top of the mended RTL (run 39's databases, run 40,
``runs/run40_top_a0_signoff.rst``, section 4), with run 40's sign-off
output as ``TOP_SIGNOFF`` and run 38a's as ``LANE_SIGNOFF``, the results
are listed below.

========================== ==================================================
Check                      Result on run 39's top
========================== ==================================================
check_scan top, netlists   114 passed, 0 failed: the eight lanes as netlists,
                           56 chains simulated
check_regsim               5 passed, 0 failed
check_targets top          4 passed, 3 failed: SLVT 6.7%, channel 8.03 um,
                           IR 1.40% and 2.48% pass; clock transition fails
                           at every corner on one leaf in ``u_halo`` (69.4,
                           62.6 and 61.6 ps at SS, TT and FF); hold buffers
                           6.07% (the 8% limit is B0's)
check_flat                 8 passed, 2 failed: hold at FF -1.2 ps in both
                           modes, from lane 6's ``u_packer/_10812_`` to
                           ``u_flow/_55_/D``; setup at SS +5.1 ps
========================== ==================================================

Run 40's targets check read the loads of the clock network alone; the top
has not been judged by the check that reads the driving pins as well.

On the lane built again by the mended flow (run 41a,
``runs/run41_lane_sram_clock.rst``), with its own sign-off output as
``LANE_SIGNOFF``, the results are listed below.

========================== ==================================================
Check                      Result on run 41a's lane
========================== ==================================================
check_targets lane         6 passed, 0 failed: clock transition 52.6 ps at SS
                           (``clkbuf_sram_4/Y``), 46.8 ps at TT and 46.6 ps
                           at FF over 13,967 clock pins; SLVT 3.6%,
                           utilization 53.1%, IR 1.08%; hold buffers 5.50%
check_targets lane, shift  3 passed, 0 failed: the same 52.6, 46.8 and
                           46.6 ps at the same pins under the shift SDC
check_scan lane            13 passed, 0 failed: 6 of 6 chains shift
targets cases              11 passed, 3 failed: ``lane_sram_clock`` fails
                           ``clock/transition/ss`` and
                           ``clock/transition/shift/ss`` at
                           ``clkbuf_sram_3/Y`` (313.9 ps), ``lane_bad_mode``
                           fails ``run``; the three top cases fail for want
                           of the top's placed database in that build folder
========================== ==================================================

On run 41c's B0 lane (``REVISION=B0``, its own sign-off output):
``check_targets lane`` 8 passed, 0 failed, hold buffers 5.56% (under 8%),
728 cells disturbed (1.21%), clock transition at most 52.6 ps at SS; under
the shift SDC 3 passed, 0 failed, with the same 52.6 ps at SS
(``clkbuf_sram_4/Y``), 47.5 ps at TT and 47.3 ps at FF.
Not run yet: the hold buffer limit on a B0 top.

On run 42's top (``runs/run42_top_on_mended_lane.rst``), on run 41a's
lane, with run 42's sign-off output as ``TOP_SIGNOFF`` and run 41a's as
``LANE_SIGNOFF``, the results are listed below.

========================== ==================================================
Check                      Result on run 42's top
========================== ==================================================
check_targets top          6 passed, 1 failed: clock transition 68.3 ps at SS
                           at ``eco_4_buffer/A``, 3 of 19,483 clock pins over
                           60 ps; 49.9 ps at TT and 48.1 ps at FF pass; SLVT
                           7.0%, channel 8.03 um, IR 1.39% and 2.47% pass;
                           hold buffers 6.07% (the 8% limit is B0's)
check_targets top, shift   2 passed, 1 failed: the same figures
check_scan top, netlists   114 passed, 0 failed: 56 chains simulated
check_regsim               5 passed, 0 failed
check_flat                 10 passed, 0 failed: setup at SS +2.6 ps, hold at
                           SS +1.8 ps and at FF +0.5 ps in both modes
targets cases              14 passed, 0 failed, on that build folder (the
                           top's cases read run 42's placed top, with the
                           RVT views and the untimed-cell guard)
========================== ==================================================

6. Runs from a random power-up state
====================================

The sign-off gate-level simulation runs every bench run from three random
starts and from all ones, which also fill the testbench's uninitialised
variables. With the testbench of commit 3a83120 every run failed from such a
start. ``cand_valid`` and ``cand_data`` are random until the core reset takes
effect at the third ``clk_core`` edge, and the sink already drove
``cand_ready`` at the first edge, so the testbench judged a random record::

    ERROR at 1.412 ns: record with no swath running: line 24383 column 320 mask 0001 magnitude 15377 E 18308
    ERROR at 1.412 ns: record outside the window columns: line 65535 column 2047 mask 1111 magnitude 131071 E -1

The testbench now judges no core output at the first three ``clk_core`` edges
after power-up (section 1), and every variable that it reads starts at a value
of its own declaration. A reset in mid-run is still judged from its first
edge, because the logic keeps working until the third.

The gate-level check itself could not run. It stops on missing inputs, which
``signoff/pending`` already lists::

    error final/build: files.odb: there is no file build/rdc_top/6_final.odb
    error synth/build: corner SS: there is no file build/rdc_lane/rdc_lane_ss.lib

The same starts were therefore applied to the RTL, built as the bench check
builds it (Verilator, ``--x-initial unique``), with
``+verilator+rand+reset+2`` and seeds 1 to 3, and with
``+verilator+rand+reset+1`` for all ones. The results are listed below.

=========================== ======================= =======================
Start                       Testbench of 3a83120    Testbench now
=========================== ======================= =======================
zeros (bench check)         12 of 12 pass           12 of 12 pass
random, seed 1              0 of 12 pass            12 of 12 pass
random, seeds 2 and 3       not run                 24 of 24 pass
all ones                    0 of 12 pass            12 of 12 pass
=========================== ======================= =======================

The netlists have not been simulated from these starts. The bench check's
runs take 24.5 s of simulation together, of which ``test=tall`` takes 9.4 s.

7. Mutants
==========

The mutant check draws 30 mutants over all modules and 20 more in control
logic at each level, and runs the top testbench on each. The figures before
and after the tests of this section are listed below. The lane's draw stayed
the same. The top's draw moved between the two runs, because
``rtl/rdc_merge_stage.sv`` was added to the RTL in between.

============ ================= ================= ================= =================
Level        All, before       All, after        Control, before   Control, after
============ ================= ================= ================= =================
rdc_top      26 of 30 (86.7%)  27 of 30 (90%)    19 of 20 (95%)    19 of 20 (95%)
rdc_lane     28 of 30 (93.3%)  29 of 30 (96.7%)  19 of 20 (95%)    19 of 20 (95%)
============ ================= ================= ================= =================

A saturated difference is now run (``test=geometry``), which catches the
inverted sign of the saturated value. STATUS is read at each edge from 2 to 9
of the rise of ``rst_core_n`` (``test=reset_core``), which catches a published
SOL_ERROR bit with a reset value of 1. That mutant reads 0x0000_0002 at edge 4
when edge 3 of the rise falls between two ``clk_axi`` edges. The lane's second
draw (``--seed 2``) was run for review. It found the line number of lines 512
and above, and the row weight of a block row of 512 lines, unchecked, and the
tall grid run and the BLOCK_SHIFT 9 swath were added for them. That draw now
gives 26 of 30 (86.7%) and 13 of 20 (65%), below the control bar of 70%. It is
not the sign-off draw, and its survivors are listed below with the others.

7.1 Survivors
-------------

The survivors are listed below with the reason that each stays. Only the last
could be caught at the ports, by a test too long for the time budget.

============================================= =================================================
Survivor                                      Reason
============================================= =================================================
``lane_divider``: quotient bit 10 set when    Equivalent. The quotient shifts through all 16
a division starts                             bits before the ratio is used.
``rdc_merge``: bit 2 of the lane last         Changes only the order in which lanes are
granted cleared                               served. The interface leaves the order between
                                              lanes free, and every record still leaves, one
                                              a cycle.
``rdc_sequencer``: drain wait ends after 8    A lane's busy is 1 while a beat, a grid update
cycles instead of 16                          or a record is inside it (interface
                                              specification, section 9). A beat leaves the
                                              pipeline only by steps (design specification,
                                              section 4.1), so busy holds from the lane's
                                              first beat until its last record has left,
                                              which holds the drain longer than either wait.
``rdc_merge_stage``: busy of the first        Lanes step together, so the other lanes' busy
stage of lane 1's link stuck at 0             covers lane 1 until its records stream out
                                              without a gap and keep ``cand_valid`` at 1.
                                              The ends of swath with records in one lane
                                              alone (``test=storm``) do not catch it.
``lane_background``: gain halo published at   Equivalent. The next-line gains are final after
beat 44 instead of 40 (earlier top draw)      beat 38, and the neighbour takes them at its
                                              beat 48, at least 4 cycles later, past the
                                              two-cycle channel.
``lane_register``: east halo pixel taken at   Equivalent. The neighbour's value holds from two
every beat, or at every beat but 32           cycles after its beat 0 until its next beat 0,
                                              and it is used at the step after beat 63.
Second lane draw: lost resets of              Equivalent at the minimum reset length, which
``valid_4``, ``delay_valid``, ``row_index``   flushes these stages or restarts them at the
and ``hits_5``, ``beat_first`` ignored for    swath's first beat.
the beat count
Second lane draw: ``register_busy`` and a     Covered by the lane's other busy terms, as the
term of ``front_busy`` stuck at 0, the        drain wait above.
correction busy count one short
Second lane draw: ``pending_fresh`` stuck     Equivalent. A step without a beat comes only in
at 1                                          the drain, where the held beat is 63, which
                                              starts no per-line action.
Second lane draw: west gain halo taken at     Equivalent, as the east halo pixel above.
every step
Second lane draw: bit 12 of a block's clear   Needs a swath with blocks of 4,096 or more
count cleared in the N_MIN test               clear pixels whose grid is read (section 4).
============================================= =================================================
