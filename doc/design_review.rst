.. ==========================================================================
.. design_review.rst : findings against the plan and their cover
.. ==========================================================================

=====================
Brume-RDC plan review
=====================

1. Findings
===========

The plan was reviewed against the requirements before the RTL was written, by
working concrete cases through it. Each finding that held is listed below with
its failing case, its severity, the fix now in the specification, and the test
or run that covers it. Bench runs are named as in the verification plan
(``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - ``cand_ready`` taken into a pin register: a record is presented again
       after its handshake, or lost, or valid must drop every other cycle. The
       same holds for ``axi_bready`` and ``axi_rready``.
     - serious
     - These three inputs drive the load enable of their output registers
       directly (533 ps and 914 ps windows).
     - ``test=backpressure``; every run checks valid and data held until the handshake
   * - R2
     - At power-up ``advance`` is 0, so gated stages never see a reset edge;
       FIFO pointers, ``hold``, ``advance`` and both ready outputs stay X.
     - serious
     - Every clock gate's enable is its function's enable or the reset. The
       minimum reset length covers the reset pipeline and the deepest gated
       stage.
     - ``test=reset_core``, ``test=reset_axi``, ``test=reset_both``; the four-state reset simulation is still open
   * - R3
     - After a swath's last beat ``advance`` stays 0, so the last window
       groups and the last block row's updates stay frozen, or come out with
       the next swath's settings.
     - serious
     - Each step carries a beat valid bit, the sequencer drains on empty beats
       until every lane reports idle, and the next swath's settings load only
       after the drain.
     - ``test=config`` (settings changed every swath, last lines checked, output held at the end)
   * - R4
     - Line 0 registered against the previous swath's last line (or an
       unwritten SRAM word), and column 2047 against a tied halo: false
       records on line 1 and column 2046.
     - serious
     - At line 0 the line above is the current line, and east of column 2047
       is column 2047.
     - ``test=edges``
   * - R5
     - A change of block height reads grid rows written for other lines, or
       never written.
     - serious
     - A swath after reset, after a change of BLOCK_SHIFT or BLOCK_ROWS, after
       an abandoned swath, or with GRID_RESTART seeds from G0.
     - ``test=geometry``
   * - R6
     - About 1,100 repeaters and 815 input hold buffers would be needed in B0
       against an allowance of about 560 cells in the top.
     - serious
     - A0 repeaters the long top nets for 100 ps, and every captured input
       gets a designed data delay (specification, section 8).
     - open: counted on runs 14 and 22 with 10 ps of hold uncertainty and
       a 100 ps limit (``runs/run23_b0_load.rst``), B0 would touch 2.0% of
       the lane's cells and 3.6% of the top's, within 4%, but the top's hold
       buffers (10.2%) exceed B0's 8% before any are added, and the
       ``ref_valid`` port register misses hold by 5.9 ps with 14.0 ps of
       setup room. The lane now repairs to 100 ps and drives its outputs
       with ``BUFx6f`` (run 28) and repairs its clock slew before routing
       (run 30). The top's tree stage brings its hold buffers to 5.72%
       (``runs/run24_top_tree.rst``) and 5.32% with its late leaves moved
       (``runs/run31_top_tree.rst``). With the repair stage on M4's wire RC,
       which tracks the global route, the top's global route meets hold at
       FF (+1.6 ps) with 6,454 hold buffers (``runs/run33_top_rc.rst``), and
       data loads that the global route reads over 130 ps get a buffer
       before the detailed route. On the rebuilt lane (run 34) the B0 edits
       touch 694 cells (1.15%) for 27 hold endpoints and 1,256 pins over
       100 ps; the router diverged on the touched nets alone, so B0 routes
       the whole lane again on its guides. The top's B0 load is not yet
       counted on a final A0 of the current flow
   * - R7
     - A padded ``clk_axi`` root cannot track a wire-dominated ``clk_core``
       branch from SS to FF, about 95 ps of hold on every crossing bit.
     - serious
     - Both clocks enter side by side, and the ``clk_axi`` trunk is a twin of
       the ``clk_core`` branch to the east region.
     - run 06: after the top's tree and repair, FF hold across the crossing
       bank is +8.0 ps at worst in either direction (``runs/run06_top_clock.rst``).
       Routed, the bank misses FF hold by 90.1 ps (run 12), 35.8 ps (run 16)
       and 28.5 ps (run 17, ``u_regs/_1587_`` to ``u_boundary/_751_``): the
       repair stage delayed the shadow clock gate by six buffers for its late
       enable, with no regard to the hold of the registers it clocks
       (``runs/run17_top_signoff.rst``). The final stage's swaps (data cells
       to RVT, the shadow clock to SLVT) meet hold at SS, TT and FF in runs 18
       to 22 (+0.4 ps at FF in run 20; the FF misses of runs 21 and 22 lie
       on input ports), so the bank is closed by the A0 ECO,
       not by the twin trunk alone
   * - R8
     - Clamped gain at lane seams gives a step of about 30 counts at all seven
       seams.
     - minor
     - Each lane sends its edge gains to both neighbours; the gain is flat
       only at columns 0 to 7 and 2040 to 2047.
     - ``test=seams``
   * - R9
     - A FIFO read side behind the ``advance`` gates deadlocks once ``hold``
       rises.
     - minor
     - The read side, the transport and ``hold`` run on the free clock.
     - ``test=storm``
   * - R10
     - The locked cell counts read as planned sizes admit a synthesis 3 times
       too large.
     - minor
     - The counts are described as a runaway bound, and the first synthesis
       is reported against the estimates.
     - runs record of the first synthesis (``runs/run01_first_synthesis.rst``)
   * - S1
     - A 2.14 gain cannot hold the ratio of a 12-bit image to a 10-bit
       reference: at 4.04 the ratio wraps to 0.04.
     - serious
     - The registered reference is on the image's 12-bit scale, so the nominal
       gain is 1.0, and ``M`` saturates at 65,535.
     - ``test=geometry`` (a clear area at four times the reference saturates M)
   * - S2
     - Settings loaded at the end of a drain can be half-written, or too early
       for a host that waits for done.
     - serious
     - COMMIT starts a swath and loads all settings in one cycle. Settings
       writes while COMMIT reads 1 get SLVERR.
     - ``test=axi`` (settings refused while COMMIT reads 1), ``test=config``
   * - S3
     - An asynchronously asserted reset reaches registers with synchronous
       resets inside their setup window while the other domain runs.
     - serious
     - Both edges of each reset are synchronized by a plain two-flop
       synchronizer, and the minimum lengths include its latency.
     - ``test=reset_core``, ``test=reset_axi``, ``test=reset_both``; the synchronizer structure is judged by the crossings check after layout, still open
   * - S4
     - After a core reset mid-swath the image stream cannot be realigned with
       the reference.
     - serious
     - Both ready outputs stay low after a core reset until a new COMMIT, and
       both sources must restart at a swath's first beat.
     - ``test=reset_core`` (restart at the swath's first beat after a new COMMIT)
   * - S5
     - A swath is reported done while records still wait in the candidate
       FIFOs, which then mix with the next swath's.
     - serious
     - Done waits until every FIFO, the merge and the output register are
       empty.
     - ``test=config`` and ``test=storm`` (done counted only after the last record left)
   * - S6
     - Port registers cannot all be no later than their mean arrival, so input
       hold in B0 may exceed the ECO allowance.
     - serious
     - Port registers lie within 30 ps of the mean on either side, and every
       captured input gets a designed data delay for 30 ps of late skew and
       the 10 ps margin at FF.
     - open: the port-register skew and the designed input delay need the clock tree

2. Open sign-off items
======================

The items below stand in ``signoff/pending`` with the same figures. The
delivered A0 is run 41a's lane, built from an empty build folder and
signed off, and run 42's top of the mended RTL (commit ``c82c27a``) on
that lane, judged by its whole sign-off run and its own checks
(``runs/run42_top_on_mended_lane.rst``).

* The top's register correspondence at sign-off (rtl group) fails on run
  42's final netlist, which equiv proves equal to the synthesized one; on
  run 39's build the group passed the tree stage's database and failed the
  one after its repair stage, both proved equal to the synthesized
  netlist (run 40). It is listed as a fault of the command, with the
  project's differential simulation (``make check-regsim``, 5 of 5) in its
  place.
* Outside the pending list, since sign-off does not judge those pins: one
  clock net of the top, ``skew_1417_net23748``, reads up to 68.3 ps at SS
  at three pins (its driver, ``clkbuf_leaf_46_clk_core_regs/A`` and the
  routed ECO's clone ``eco_4_buffer/A``) against the SDC's 60 ps
  clock-path limit; the mend is a larger driver or a clone fed from a
  point of its own, in a routed ECO of the top.
* The top's hold buffers exceed the A0 target of 6.0% of cell area that
  section 13 of the specification sets for B0's room (runs 36, 40 and 42:
  6.07%); the repair stage's raised hold uncertainty at the lanes' clock
  pins added about 1,200 of them.
* ``make signoff`` judged A0 in 6 h 23 min in run 37a, over the 6 hours
  asked, with B0's sessions running beside it on the same machine.
* B0 (R6). The lane's B0 on run 41a's lane (run 41c) meets B0's setup,
  hold and transition (setup +3.8 ps at SS, hold +0.4 ps at FF, no data
  pin over 100 ps, 728 cells disturbed) and keeps every GDS wire end; its
  sign-off run stays open on layout: corner-spacing markers in the deck's
  windows (M2.S.6 40, M3.S.6 115, M4.S.2 4) and 632 markers of the
  router's checker on a route the router left at 0 violations, whose cause
  has not been read. The B0 top has not been built on
  the delivered A0 top; on the top before the mend (run 37b) it missed
  hold at FF on two port inputs whose registers the frozen A0 tree clocks
  about 60 ps after the port budgets' reference (-5.3 and -1.2 ps), and 4
  data pins at up to 101.7 ps. No B0 figure comes from a clean ``make
  signoff``.
