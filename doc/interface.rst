.. ==========================================================================
.. interface.rst : ports, registers and protocols of the comparator
.. ==========================================================================

=================================
Brume-RDC interface specification
=================================

The comparator ``rdc_top`` takes one image beat and one reference beat per
``clk_core`` cycle, 32 pixels each, and emits 64-bit candidate records. It is
configured over AXI4-Lite in ``clk_axi``. This document gives everything that
is seen at the ports and registers. The arithmetic is in the specification,
section 3.

1. Clocks and resets
====================

The clocks are listed below. ``clk_axi`` is divided 2:1 from the same source as
``clk_core`` and rises with every second rising edge of ``clk_core``. No clock
is asynchronous to another.

=========== ============== ================ =========================================
Clock       Period (func)  Period (shift)   Domain
=========== ============== ================ =========================================
clk_core    0.941 ns       5.0 ns           ingress, lanes, halo, merge, sequencer
clk_axi     1.882 ns       5.0 ns           AXI4-Lite slave and register file
=========== ============== ================ =========================================

Each domain has its own active-low reset, listed in the next table. Both edges
of each reset are synchronized to its clock by a plain two-flop synchronizer.
The edges of that clock are numbered from the last one before the port falls
or rises, which is edge 0 of the fall or of the rise. A reset takes effect at
edge 3 of the fall, and from that edge every register of the domain holds its
reset value (the lanes' registers from edge 6, which no port shows). Edge 2 of
the rise is the last edge in reset and edge 3 the first normal edge. ``scan_mode`` bypasses both synchronizers. The minimum length
covers the synchronizer, the reset pipeline to the lanes and the longest
handshake.

============ =========== ======================= ==================================
Port         Clock       Minimum low time        Effect
============ =========== ======================= ==================================
rst_core_n   clk_core    16 ``clk_core`` cycles  section 8.1
rst_axi_n    clk_axi     8 ``clk_axi`` cycles    section 8.2
============ =========== ======================= ==================================

2. Modes
========

The two modes are set by two static ports.

======== ========= =========== ==================================================
Mode     scan_en   scan_mode   Behaviour
======== ========= =========== ==================================================
func     0         0           normal operation
shift    1         1           every flip-flop is on a scan chain, every clock
                               gate is open, reset synchronizers are bypassed
======== ========= =========== ==================================================

3. Top-level ports
==================

All data interfaces use valid/ready. A transfer takes place at a rising edge of
its clock where both valid and ready are 1. Valid never falls, and data never
changes, while valid is 1 and ready is 0, except from the edge at which a reset
of the port's domain takes effect (section 8).

3.1 Image input (south edge, ``clk_core``)
------------------------------------------

The image port is listed below.

=============== ===== ==========================================================
Port            Dir   Description
=============== ===== ==========================================================
img_valid       in    a beat is offered
img_ready       out   the comparator takes the beat; driven by a register
img_data[383:0] in    32 image pixels of 12 bits (section 4)
=============== ===== ==========================================================

3.2 Reference input (north edge, ``clk_core``)
----------------------------------------------

The reference port is listed below.

=============== ===== ==========================================================
Port            Dir   Description
=============== ===== ==========================================================
ref_valid       in    a beat is offered
ref_ready       out   the comparator takes the beat; driven by a register
ref_data[319:0] in    32 reference pixels of 10 bits (section 4)
ref_clear[31:0] in    clear-area flag of each pixel
ref_class[15:0] in    pattern class of each 4-pixel group, 2 bits each
ref_sol         in    first beat of a line
ref_sos         in    first beat of a swath
=============== ===== ==========================================================

3.3 Candidate output (east edge, ``clk_core``)
----------------------------------------------

The candidate port is listed below. ``cand_ready`` drives the load enable of
the output register directly, so a record is presented exactly once.

=============== ===== ==========================================================
Port            Dir   Description
=============== ===== ==========================================================
cand_valid      out   a record is offered; driven by a register
cand_ready      in    the receiver takes the record
cand_data[63:0] out   candidate record (section 5); driven by a register
=============== ===== ==========================================================

3.4 AXI4-Lite (east edge, ``clk_axi``)
--------------------------------------

The slave has one outstanding write and one outstanding read. It has no
``AxPROT`` inputs. The ports are listed below.

================= ===== ========================================================
Port              Dir   Description
================= ===== ========================================================
axi_awvalid       in    write address valid
axi_awready       out   write address ready
axi_awaddr[11:0]  in    byte address
axi_wvalid        in    write data valid
axi_wready        out   write data ready
axi_wdata[31:0]   in    write data
axi_wstrb[3:0]    in    byte strobes
axi_bvalid        out   write response valid
axi_bready        in    write response ready
axi_bresp[1:0]    out   ``OKAY`` (0) or ``SLVERR`` (2)
axi_arvalid       in    read address valid
axi_arready       out   read address ready
axi_araddr[11:0]  in    byte address
axi_rvalid        out   read data valid
axi_rready        in    read data ready
axi_rdata[31:0]   out   read data
axi_rresp[1:0]    out   ``OKAY`` (0) or ``SLVERR`` (2)
================= ===== ========================================================

3.5 Clocks, resets and test (``clk_core`` pins at the south edge middle)
------------------------------------------------------------------------

The remaining ports are listed below. Scan chain ``i`` of lane ``k`` is on
``scan_in[8 + 6k + i]`` and ``scan_out[8 + 6k + i]``. Chains 0 to 5 of the top
are in ``clk_core`` and chains 6 and 7 in ``clk_axi``.

================ ===== =========================================================
Port             Dir   Description
================ ===== =========================================================
clk_core         in    core clock
clk_axi          in    register clock
rst_core_n       in    core reset, active low
rst_axi_n        in    register reset, active low
scan_en          in    scan shift enable
scan_mode        in    test mode: bypasses the reset synchronizers
scan_in[55:0]    in    scan chain inputs
scan_out[55:0]   out   scan chain outputs
================ ===== =========================================================

4. Beat format
==============

A line is 2,048 pixels, sent as 64 beats. Lane ``k`` covers the strip of
columns ``256k`` to ``256k + 255`` and takes 4 pixels of every beat, so one
beat is spread over the whole swath. For lane ``k`` and pixel ``p`` (0 to 3) of
beat ``b``, the fields below belong to strip column ``4b + p``, which is
column ``256k + 4b + p`` of the swath.

=========================== ================================================
Field                       Content
=========================== ================================================
img_data[48k + 12p +: 12]   image pixel, unsigned
ref_data[40k + 10p +: 10]   reference pixel, unsigned
ref_clear[4k + p]           1 where the pixel lies in a clear area
ref_class[2k +: 2]          pattern class of the lane's 4 pixels
=========================== ================================================

``ref_sol`` is 1 on beat 0 of every line and ``ref_sos`` is 1 on beat 0 of
line 0 of a swath. The image port has no markers. Its beats pair with the
reference beats in order of arrival.

5. Candidate record
===================

One record is emitted for each pixel whose window fires at least one detection
filter. Its fields are listed below.

============= ======================================================================
Bits          Field
============= ======================================================================
[10:0]        column of the window centre, 1 to 2046
[26:11]       line of the window centre in the swath, 1 to L - 2
[30:27]       hit mask, bit ``f`` for filter ``f`` (bits at and above FILTERS are 0)
[47:31]       largest filter magnitude ``max |F_f|`` shifted right by 2
[63:48]       difference ``E`` at the centre, signed
============= ======================================================================

The records of lane ``k`` (window centres ``256k + 1`` to ``256k + 256``) leave
in raster order (by line, then by column). The order between records of
different lanes is free. Every record of a swath leaves ``cand_data`` before
that swath is reported done.

6. Register map
===============

The registers are 32 bits wide, at word addresses. The map is listed below.
Settings registers are staged: a swath uses the values that were loaded when
it started (section 7). Fields not listed read 0 and ignore writes.

======= =============== ====== =================================================
Offset  Name            Access Fields
======= =============== ====== =================================================
0x000   ID              RO     [31:0] 0x5244_4301
0x004   CONTROL         RW     [0] COMMIT: write 1 to start the next swath,
                               reads 1 until that swath has loaded the settings
0x008   STATUS          RO     [0] RUNNING, [1] SOL_ERROR, [2] SOS_ERROR,
                               [3] GRID_VALID, [31:16] SWATHS_DONE
0x010   GEOMETRY        RW     [3:0] BLOCK_SHIFT b (4 to 10), [14:8] BLOCK_ROWS
                               (1 to 64)
0x014   OFFSET          RW     [5:0] FX, [13:8] FY
0x018   BACKGROUND      RW     [3:0] K, [31:16] N_MIN
0x01C   INIT_GAIN       RW     [15:0] G0, unsigned 2.14
0x020   CLASS_GAIN      RW     [8c +: 8] gain of class ``c``, unsigned 2.6
0x024   FLAGS           RW     [0] GRID_RESTART, [1] REVERSE_ROWS
0x030   THRESHOLD0      RW     [19:0] threshold of filter 0
0x034   THRESHOLD1      RW     [19:0] threshold of filter 1
0x038   THRESHOLD2      RW     [19:0] threshold of filter 2 (FILTERS >= 3)
0x03C   THRESHOLD3      RW     [19:0] threshold of filter 3 (FILTERS = 4)
======= =============== ====== =================================================

The reset values are listed below. Every other field resets to 0.

=========== ======================================================
Register    Reset value
=========== ======================================================
GEOMETRY    BLOCK_SHIFT 4, BLOCK_ROWS 1
INIT_GAIN   0x4000 (gain 1.0)
CLASS_GAIN  0x4040_4040 (every class gain 1.0)
THRESHOLDn  0xF_FFFF (n < FILTERS)
=========== ======================================================

6.1 Access rules
----------------

Each of the following gets ``SLVERR`` and changes nothing: an address whose
bits [1:0] are not 0, an address outside the map, a write to ID or STATUS, a
write to a settings register (0x010 to 0x03C) while COMMIT reads 1, and a
GEOMETRY write whose value after the byte strobes has BLOCK_SHIFT outside 4 to
10 or BLOCK_ROWS outside 1 to 64. A read that gets ``SLVERR`` returns 0. Byte
strobes apply to every writable register. Writing 0 to COMMIT has no effect.
THRESHOLDn for n at or above FILTERS (2 in this build) reads 0 and ignores
writes, with ``OKAY``, except while COMMIT reads 1, when a write to it gets
``SLVERR`` like every settings register.

A write takes effect at the second ``clk_axi`` edge after the later of its
address and data handshakes. A read whose address handshake comes before that
edge returns the value before the write.

6.2 Requests that meet
----------------------

The outcome of each pair of requests that can meet on one register or
resource is listed below.

=============================================== ===================================================
Case                                            Outcome
=============================================== ===================================================
write and read of one register in one cycle     the read returns the value before the write
read accepted one cycle after the write         the read returns the value before the write
read accepted from two cycles after the write   the read returns the new value
address and data of a write in different cycles the write takes place when both have arrived
COMMIT written while a swath runs               the commit waits; the next swath starts when the
                                                running one is done
COMMIT written during a core reset              ignored, COMMIT reads 0 after the reset. A
                                                write counts as during the reset when its
                                                later handshake is from ``clk_core`` edge -3
                                                of the fall of ``rst_core_n`` to edge 1 of its
                                                rise (section 1)
COMMIT written as a core reset ends             the swath starts when the write's later
                                                handshake is at edge 2 of the rise or later
COMMIT written while COMMIT reads 1             no effect, one swath starts
settings written while COMMIT reads 1           ``SLVERR``, the staged value is kept
settings written while a swath runs             staged for the next swath; the running swath
                                                keeps its own copy
GRID_RESTART set                                the next swath seeds from G0
both resets at once                             every register returns to its reset value
=============================================== ===================================================

7. Swath protocol
=================

7.1 Normal operation
--------------------

The host writes the settings, then writes COMMIT. When no swath is running and
COMMIT is 1, the sequencer copies every settings register into its shadow copy
in one cycle. RUNNING is set at the next edge, together with the new swath's
marker bits and GRID_VALID. The sequencer then clears COMMIT, and ``img_ready``
and ``ref_ready`` rise. A STATUS read returns the fields as they stood just
after the ``clk_core`` edge 2 cycles before its address handshake, or 3 cycles
before when edge 3 of the last core reset's rise was not a ``clk_axi`` edge. A
CONTROL read whose address handshake is at or after the edge at which the
readies rise returns COMMIT 0. A swath has ``L = BLOCK_ROWS << BLOCK_SHIFT``
lines, so each port accepts exactly ``64 L`` beats. After the last beat both
ready outputs stay low. The lanes are then stepped on empty beats until every
pipeline, every grid update, every candidate FIFO, the merge and the output
register are empty. The sequencer then clears RUNNING and increments
SWATHS_DONE. The host may write COMMIT for the next swath while the current one
runs, so the gap between swaths is the drain and the commit alone. Records
carry no swath number. A host that must assign records to swaths writes the
next COMMIT only after STATUS shows the previous swath done.

The grid is valid for a swath when the previous swath finished with the same
BLOCK_SHIFT and BLOCK_ROWS, no core reset came between them and GRID_RESTART is
0. Otherwise the swath seeds every cell from G0. STATUS.GRID_VALID shows
whether the running (or last) swath read the grid.

7.2 Marker checks
-----------------

The sequencer counts beats and lines itself. A reference beat whose
``ref_sol`` or ``ref_sos`` differs from its position sets SOL_ERROR or
SOS_ERROR. The beat is still processed at the counted position. Both bits are
cleared when a swath starts.

8. Resets
=========

8.1 Core reset alone
--------------------

``rst_core_n`` clears the ingress buffers, the lanes, the merge and the
sequencer. The halo channels have no reset, because every halo value is
sampled at least 8 steps after it is published. The running swath is abandoned, its records are lost,
and the grid becomes invalid. ``img_ready``, ``ref_ready`` and ``cand_valid``
are 0 from the third ``clk_core`` edge after the port falls until a new swath
starts. A transfer completed at that third edge itself is lost with the
abandoned swath, because the logic that took it is reset at the same edge. Both sources must restart at a swath's first beat, and the host starts
that swath with a new COMMIT. The AXI slave keeps working. A STATUS or CONTROL
read whose address handshake is from edge 4 of the fall of ``rst_core_n`` to
edge 3 of its rise returns 0.

8.2 Register reset alone
------------------------

``rst_axi_n`` returns the slave and every RW register to its reset value and
clears COMMIT. STATUS keeps showing the core. No AXI ready or valid output is 1
from the third ``clk_axi`` edge after the port falls until the reset has ended.
An address or data handshake completed at that third edge gets no response. A
running swath goes on with its shadow copy of the settings.

9. Lane partition ports
=======================

``rdc_lane`` is placed 8 times with no parameter override. Every lane input is
driven by a register of the top with no logic between, and every lane output
comes straight from a register of the lane, except that ``cand_ready`` goes
into the lane's FIFO read logic. The lane's ports are listed below.

======================== ===== =============================================================
Port                     Dir   Description
======================== ===== =============================================================
clk_core                 in    core clock
rst_core_n               in    synchronous reset, active low, from the top's reset pipeline
scan_en                  in    scan shift enable, also the clock gates' test enable
scan_in[5:0]             in    scan chain inputs
scan_out[5:0]            out   scan chain outputs
lane_index[2:0]          in    position in the row, 0 at the west end; static
advance                  in    the pipeline takes one step at this edge
beat_valid               in    the step carries a beat (1) or an empty drain beat (0)
beat_first               in    the beat is beat 0 of line 0 of a swath
beat_img[47:0]           in    4 image pixels, pixel ``p`` at ``[12p +: 12]``
beat_ref[39:0]           in    4 reference pixels, pixel ``p`` at ``[10p +: 10]``
beat_clear[3:0]          in    clear-area flags
beat_class[1:0]          in    pattern class of the 4 pixels
cfg_block_shift[3:0]     in    b
cfg_block_rows[6:0]      in    block rows of the swath
cfg_fx[5:0]              in    horizontal fraction
cfg_fy[5:0]              in    vertical fraction
cfg_k[3:0]               in    update shift
cfg_nmin[15:0]           in    minimum clear pixels of a block
cfg_init_gain[15:0]      in    G0
cfg_grid_seed            in    1: this swath seeds from G0 and does not read the grid
cfg_reverse              in    reversed grid-row order
cfg_class_gain[31:0]     in    class gains
cfg_threshold[20F-1:0]   in    thresholds, filter ``f`` at ``[20f +: 20]``, F = FILTERS
hold                     out   fewer than 16 FIFO entries are free
busy                     out   a beat, a grid update or a record is still inside the lane
cand_valid               out   FIFO head is valid
cand_ready               in    the top takes the head
cand_data[63:0]          out   FIFO head record
halo_ref_out[9:0]        out   reference pixel of strip column 0, current line
halo_ref_in[9:0]         in    east neighbour's ``halo_ref_out``
halo_diff_out[31:0]      out   difference ``E`` of strip columns 0 ([15:0]) and 1 ([31:16])
halo_diff_in[31:0]       in    east neighbour's ``halo_diff_out``
halo_gain_west_out[15:0] out   the lane's cell-0 gain, to the west neighbour
halo_gain_east_in[15:0]  in    east neighbour's ``halo_gain_west_out``
halo_gain_east_out[15:0] out   the lane's cell-15 gain, to the east neighbour
halo_gain_west_in[15:0]  in    west neighbour's ``halo_gain_east_out``
======================== ===== =============================================================

9.1 Lane timing rules
---------------------

The configuration inputs are stable from at least 4 cycles before the first
beat of a swath until the swath is done. ``advance``, ``beat_*`` and
``rst_core_n`` reach every lane with the same latency. Every halo signal passes
through exactly two free-running ``clk_core`` registers of the top between
lanes, so an output is seen at the neighbour two cycles after it changes. Lane
0's ``halo_gain_west_in`` is its own ``halo_gain_west_out`` and lane 7's
``halo_gain_east_in`` is its own ``halo_gain_east_out``, through the same two
registers, which holds the gain flat at the swath's edges. Lane 7's
``halo_ref_in`` and ``halo_diff_in`` are tied to 0 and not read. The meaning of
the halo values in time is the lane's own, given in the specification,
section 4.
