.. ==========================================================================
.. run38_mended_rtl.rst : A0 laid out again from the mended crossing RTL
.. ==========================================================================

======================================================
Run 38: A0 from the mended COMMIT and STATUS crossings
======================================================

The register crossings of ``rdc_top`` were mended at commit ``c82c27a``
(section 1) and both levels were built again from an empty build folder on
a new host, stage by stage with ``make``. The lane's RTL did not change, so
run 38a is run 37a's lane built again. Run 38b is the top on run 38a's lane.
The B0 lane's edit session was tried with the clock tree's wires kept out
of the ECO placement (run 38c, section 5).

1. RTL and bench
================

Three defects of the crossings between ``clk_axi`` and ``clk_core`` were
mended in ``rdc_boundary.sv`` and ``rdc_sequencer.sv``:

======================================== ===========================================
Defect (before ``c82c27a``)              Mend
======================================== ===========================================
A COMMIT with its write handshake at     ``core_in_reset`` follows the synchronized
edge 2, 3 or 4 of the rise of            core reset alone, not lane 0's reset three
``rst_core_n`` answered OKAY and lost    stages behind it
A register reset one ``clk_core`` edge   the sequencer takes a swath only while the
before a waiting swath's take started    live COMMIT and its ``clk_core`` copy are
it with the reset settings               both 1
A STATUS read at a swath's load showed   RUNNING, the marker clear and the
RUNNING with the previous GRID_VALID     acknowledge move to the LOAD edge, where
                                         GRID_VALID is set
======================================== ===========================================

The bench (commit ``bf33338``) tests each case: ``reset_core`` sweeps the
COMMIT handshake over edges -3 to 6 of the rise, ``reset_axi`` places the
register reset at each edge from 10 to 6 before the waiting swath's take in
both phases, and ``axi`` reads STATUS at every second edge from 0 to 20
after a COMMIT in both phases of the core reset's release. Runs of
``signoff run signoff/rdc_top.toml --only bench``::

    RTL of c82c27a:            PASS  bench  16 of 16 items passed
    RTL of 5360eb3, same bench: FAIL  bench  13 of 16 (reset_core, reset_axi, axi)

    reset_core: at edges 2, 3 and 4 CONTROL reads 0 where the COMMIT takes effect
    reset_axi:  swath 27 took 1024 of its 2048 beats and stopped (edge -9)
    axi:        STATUS 0x00060001 read 8 edges after the COMMIT, expected 0x00060000 or 0x00060009

The RTL checks of commit ``bf33338``
(``--only lock,design,bench,coverage,mutants``) passed with coverage of
99.8% of lines and 99.5% of branches and mutants at 26 of 30 and 19 of 20.
The survivor listed for the published SOL_ERROR bit's reset value in
``rdc_boundary`` stood on the lane reset that the mend removed from
``core_in_reset``, so its reason no longer held. A STATUS read at each edge from 2 to 9 of the
reset's rise (commit ``8d75ca4``) catches it (``0x00000002`` at edge 4):
27 of 30 and 19 of 20 on a worktree of ``ec8a3cc`` with that bench. The
bench took 51 s of simulation against the plan's 40 s (45 s before, on
another host).

2. Lane (run 38a)
=================

Stage times on this host were about twice run 37a's (route 158.5 min at 8
threads against 81.8), with the top's placement and the bench beside the
lane's clock tree. Every figure of the lane's final stage equals run 37a's,
and the first route iteration read 14,393 violations as in runs 34 and 37a::

    6_final of rdc_lane: cells 60266, cell_area_um2 8895.8, setup_worst_ss_ps 3.5,
                         hold_worst_ff_ps 1.6, clock_mean_clk_core_ps 328.2

The first sign-off run (``signoff run signoff/rdc_lane.toml -j 4``) started
before the lane's GDS stage had been built, since ``make lane-abstract``
does not build it::

    ERROR drc          0 of 1 items passed, 118 s
            error run: files.gds: there is no file build/rdc_lane/6_final.gds
    ERROR lvs          0 of 1 items passed, 118 s
    SIGNOFF FAIL rdc_lane (not signed off): 27 passed; failed: drc, lvs; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed, the record check among them (15 of 15). After
``make lane-gds`` a second run started at 13:55 beside the top's route and
took 2 h 0 min::

    SIGNOFF PASS rdc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       15 of 15 items passed

Its figures equal run 37a's: setup +3.5 ps at SS, hold +1.6 ps at FF,
port-register skew 35.6 ps, clock transition 46.5 ps, IR drop 1.08%,
46.09 mW, DRC and LVS clean, mutants 29 of 30. The lane's own checks on
this build and that run's parasitics::

    check_scan lane: 13 passed, 0 failed
    check_targets lane: 6 passed, 0 failed

3. Top (run 38b)
================

The top's stages on run 38a's lane, from ``make top-place`` and then
``make top-gds`` once the lane's routed views were written::

    rdc_top  synth 0.4, floorplan 0.4, global place 5.0, place 6.5, tree 16.2,
             cts 29.1, grt 29.2 min (3.1 GB)

The detailed route started at 14:12 at 14 threads (commit ``ec8a3cc``) and
was still running when this record was written, so the top has no routed,
final or signed-off figure from this run. The stages' own figures, on the
placement estimate up to the repair stage and on the global route's
parasitics after it::

    4_cts:   setup -103.9 ps at SS (TNS -2,734.1), hold -20.0 ps at FF
    5_1_grt: setup -103.9 ps at SS (TNS -2,607.8), hold -31.8 ps at FF, 54,383 cells,
             8,738.8 um2; GRT slew: 32 buffers inserted, 2 data loads left over 115.0 ps

Run 36's repair stage read -105.1 ps and -20.4 ps on the same estimate, and
its routed top met setup and hold. The worst path is the one of earlier runs,
from the core reset synchronizer's output (``u_core_reset/_7_``) to the
enable of the sequencer's lane clock gates (``g_lane[1].u_lane_gate``),
804 ps over 19 buffers against the gate's clock, 182 ps ahead of the
launching flop's. The routed figures of run 36 closed it, and the mend does
not touch that path.

CI in a fresh clone of commit ``ed0dc5f`` (``make ci`` with an empty
``HOME``, at the lowest priority beside the top's route) ended
``ci: 11 passed, 0 failed`` after 78 minutes; its first eight steps were::

    PASS lane_rtl
    PASS top_rtl
    PASS floorplan_cases
    PASS handoff_cases
    PASS lane_global
    PASS lane_place
    PASS lane_floorplan
    PASS lane_early

and then ``lane_abstract``, ``top_synth`` and ``top_early`` passed. The top's detailed route was in its third iteration (1,259 violations) at
16:36, so its stamp was not written in this session.

4. Hand-off
===========

The hand-off now writes SDC files that stand alone (commit ``e30e2c5``),
checked by ``make handoff-cases`` (11 passed). ``make handoff-a0`` did not
run on this run's databases, since the top's sign-off did not run.

5. B0 lane with the tree's wires kept (run 38c)
===============================================

``make lane-b0`` on run 38a's lane, with the edit session's legalisation
run under placement blockages over the M1 and M2 shapes of every clock tree
net, widened by two sites on each side (``flow/b0/eco.tcl``,
``flow/b0/route_touched.tcl``). Lines of the session::

    B0 edits: setup at ss 1.0 ps, 0.0 ps total
    B0 edits: hold at ff 3.0 ps, 0.0 ps total
    ECO: 42537 placement blockages over the clock tree's M1 and M2 wires
    cells_disturbed            720
    ECO: 0 clock tree nets over ECO cells keep their wires
    ECO: 1145 touched nets without wires, 1239 more nets over 720 ECO cells lose theirs

Run 37b's session had 1,335 nets over the same 720 cells, clock nets among
them. The first round of the touched route ended at 1 violation after 16
iterations, and its held net was released for a second round.
The first round's one violation was a short on M2 between a touched net
and a held one::

    violation type: Short
        srcs: net:u_background/_00355_ net:u_background/net7133
        bbox = (72.1530, 97.0740) - (72.2750, 97.0920) on Layer M2

The second round, in the same session, stopped in its first iteration on
a router error, and the stage failed::

    [ERROR DRT-0053] updateGCWorker cannot find frNet in DRWorker.
    Error: eco.tcl, 471 ECO route: detailed route stopped: DRT-0053
    6_final of rdc_lane_b0: FAILED

Run 37b's first round had ended at 0 violations, so a second round had not
run since the DRT-1231 rounds of run 36. Why the router lost the net
between rounds was not traced; a second round in a session of its own,
from a database written after the first, is the next thing to try. The B0
lane therefore has no routed or signed-off figure from this run, and the
blockages are judged only at placement (0 clock tree nets over ECO
cells).

6. Not run, and open
====================

* The top of the mended RTL: its detailed route, routed ECO, final
  stages, sign-off run, own checks and A0 hand-off (``top_a0_mended`` in
  ``signoff/pending``).
* The B0 top on the new A0 top, and B0 in one clean ``make signoff``.
* The integration notes' sections 4.2 and 4.3, which need the hand-off of
  the delivered layout (``handoff_clocking``).
* The bench's 51 s against its 40 s budget, and no check that tells the
  2-cycle STATUS delay from the 3-cycle one.
