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
CONTROL              COMMIT reads 0 with nothing committed, 1 while the swath
                     before it still runs and 0 once its own swath has started.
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
                     while it is low. CONTROL and STATUS read 0 during a core
                     reset.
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
The specification leaves the latency of the status words open, so the
testbench allows them to trail the core by 12 ``clk_core`` cycles, and it
pauses the CONTROL and STATUS checks for 24 ``clk_core`` cycles after each
reset edge.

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
                         request; a COMMIT in the first register cycle after
                         the reset; a beat taken at the third edge
reset_axi         7      register reset of 8 cycles in mid-swath with responses R2
                         held back and a COMMIT pending, which must be lost;
                         the first access after it; a reset 0 to 23 cycles
                         after each COMMIT request; a write and a read first
                         offered at the first, second and third edge, one
                         handshake taken at the third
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
geometry          19     BLOCK_SHIFT 4 and 5, BLOCK_ROWS 1 and 2, GRID_RESTART, R5
                         G0 changes, serpentine order, a clear area at four
                         times the reference that must saturate M at 65535
seams             23     a gain ramp and a per-lane sawtooth across all seven   R8
                         seams, each followed by a residual swath, defects on
                         both sides of every seam
storm             29     every window of a band fires while ``cand_ready`` is   R9
                         held for 3,000 cycles; storms in one lane with the
                         port held after the last beat
axi               31     reset values, every settings register with all and     register
                         partial strobes, unaligned and unmapped addresses,     map, 6.1,
                         writes to ID and STATUS, GEOMETRY out of range, COMMIT 6.2, 7.2
                         under strobes and written as 0, one register written
                         and read in one cycle, address before data and data
                         before address, settings and CONTROL read 0, 1 and 2
                         cycles after a write, settings refused while COMMIT
                         reads 1, a second COMMIT while COMMIT reads 1, the
                         absent thresholds, SOL_ERROR and SOS_ERROR each
                         alone, then cleared
tall              37     BLOCK_SHIFT 4 and BLOCK_ROWS 12, so grid rows 8 to 11  R5
                         are written and read, a line ramp that gives every
                         grid row its own gain, then two residual swaths at
                         threshold 0 on the same geometry, reversed rows first
================= ====== ====================================================== ==========

3. Readings of the contract
===========================

Where the interface specification leaves an outcome open, the testbench
avoids the case or accepts each allowed outcome, as listed below.

=================================================== ==========================================
Case                                                Testbench
=================================================== ==========================================
COMMIT written in the first cycles after a core     either outcome, and when no swath starts
reset ends                                          CONTROL must read 0
register reset while a COMMIT crosses to the core   either the swath starts with the staged
                                                    settings, or it never starts and COMMIT
                                                    reads 0
grid validity after a register reset alone          not relied on, because those swaths
                                                    set GRID_RESTART
partial-strobe GEOMETRY write                       unwritten bytes hold legal values, so the
                                                    range check gives one answer
THRESHOLDn for ``n >= FILTERS`` written while      ``OKAY`` or ``SLVERR``, because the register
COMMIT reads 1                                      also lies in the settings range of section
                                                    6.1, and nothing changes either way
end of a reset after its port rises                 outputs are checked while the port is low,
                                                    because the release edge is not given
settings write before a COMMIT has taken effect     avoided, because the slave takes one write
                                                    at a time
=================================================== ==========================================

4. Not covered
==============

The testbench does not reach inside the design, so the grid SRAM contents are
seen only through the gain of the next swath, and an error of one count in a
grid cell can stay hidden when it changes no corrected pixel. Resets are not
placed in each cycle of the status transfer from the core to the register
side. BLOCK_SHIFT above 5 is not run, and BLOCK_ROWS above 2 is run only at
BLOCK_SHIFT 4 with 12 rows, so grid rows 12 to 63 are never written. Scan
shift is not simulated yet.

The port-register rule of the specification, section 8 (registers within
30 ps of the mean clock arrival and a designed input delay for the B0 hold
margin), is a check of the clock-tree run and not of the testbench. It has not
run yet, because no clock tree is built.
