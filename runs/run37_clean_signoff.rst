.. ==========================================================================
.. run37_clean_signoff.rst : one make signoff from a clean checkout, and the
.. B0 ECO traced and mended on run 34's lane and run 36's top
.. ==========================================================================

================================================================
Run 37: a clean ``make signoff``, and B0 traced on both levels
================================================================

Two things ran side by side. ``make signoff`` ran from a clean clone of
commit ``3f28eb9`` into an empty build folder (run 37a, sections 1 to 3).
On the build folder of runs 34 and 36, the B0 stage was traced and mended
at both levels (run 37b, sections 4 to 7), with its sessions started by
make where stated and by hand where stated.

1. The clean pass (run 37a)
===========================

``git clone`` of the project at commit ``3f28eb9`` into a new folder, its
``build`` a link to an empty folder, then ``make signoff`` at 17:57. The
graph of steps (``mk/signoff.mk``) wrote its verdicts to
``build/signoff/steps.txt``::

    PASS signoff rdc_lane
    PASS A0 lane checks
    PASS signoff rdc_top
    PASS A0 top checks
    PASS A0 checks of both levels
    make signoff, A0 (both levels, sign-off runs and own checks): 6 h 23 min

The B0 steps did not run to an end: the B0 lane's stage started once the
A0 top was routed and was stopped by hand, since the B0 scripts of
``3f28eb9`` carry the faults of section 4 and its B0 could not have ended
within the session; ``make signoff`` therefore ended with an error.

Stage times and peak memory (``logs/stages.txt`` of each level)::

    rdc_lane  synth 0.9, floorplan 0.2, global place 2.9, place 2.5, placed views 3.0,
              cts 12.4, grt 17.7, route 81.8 (20.7 GB), eco 1.7, fill 0.9, final 4.9,
              gds 0.2, views 4.7 min
    rdc_top   synth 0.3, floorplan 0.3, global place 3.1, place 4.6, tree 10.6, cts 13.0,
              grt 16.1, route 102.1 (19.1 GB), eco 2.2, fill 1.5, final 10.9, gds 0.6 min
    sign-off  rdc_lane 38.5 min (-j 4), rdc_top 86 min (-j 12); the top's scan shift
              check 94 min beside it

The top's route took 102.1 min against run 36's 79.9: the B0 top's route of
run 37b (6 threads, 17 GB) ran beside it for its first hour. The A0 pass
missed the 6 hours by 23 minutes.

The lane is the same as run 34's: every stage's figures, the netlist and
the lane's Liberty views compare equal (``cmp``), and the first detailed
route iteration read 14,393 violations in both. The top is not quite run
36's: its tree stage's figures are equal, but its clock tree stage's TNS
differs by 0.9 ps (one endpoint's required time by 0.23 ps), and its
detailed route read 20,262 violations after the first iteration against
20,391. The cause was not traced.

2. Sign-off
===========

::

    SIGNOFF PASS rdc_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rdc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    PASS  record       17 of 17 items passed

The lock check is not applicable in the clean clone, which has no lock
folder beside it. The record check compared each level's figures with
``runs/signoff.csv`` and passed at both levels, so the file was not
written again.

=============================== ===================== =====================
Figure                          rdc_lane              rdc_top
=============================== ===================== =====================
Setup at SS                     +3.5 ps               +3.5 ps (``scan_in[40]`` into lane 5)
Hold at FF                      +1.6 ps               +0.1 ps (``ref_valid`` to ``u_ingress/u_ref_port/_407_/D``)
Data transition                 under 150 ps          138.7 ps at SS
Clock transition                46.5 ps               43.1 ps
IR drop                         1.08%                 1.388%
Cells / area / power            60,266 / 8,895.8 um2  55,045 / 8,799.3 um2
                                / 46.09 mW            / 392.75 mW
DRC, LVS, routing rules         clean                 clean
=============================== ===================== =====================

3. Own checks
=============

::

    check_scan lane: 13 passed, 0 failed
    check_targets lane: 6 passed, 0 failed
    check_regsim top: 5 passed, 0 failed
    PASS fourstate: every control output is known from the third edge of each reset on
    check_scan top: 114 passed, 0 failed
    check_targets top: 7 passed, 0 failed
    INFO hold/area: 7329 buffers named hold*, 534.3 um2, 6.07% of 8799.3 um2 of cells
    check_flat: 10 passed, 0 failed
      flat/setup/func/ss: worst 2.1 ps; flat/hold/func/ff: worst 0.1 ps; flat/hold/shift/ff: worst 0.1 ps

The top's hold buffers stay at 6.07% of its cell area, over the A0 target
of 6.0% (``top_hold_buffers`` in ``signoff/pending``).

``make b0-load`` on run 37a's final databases and sign-off parasitics (B0's
10 ps hold uncertainty and 100 ps data transition, both modes, SS and FF,
lane, top and flat), after the pass::

    PASS b0/lane/load: 648 cells touched (187 added or resized, 461 displaced), 1.08% of 60266 (at most 4%)
    PASS b0/lane/hold_area: hold buffers 488.3 um2 after the ECO, 5.49% of cell area (under 8%)
    PASS b0/lane/setup_room: 0 hold endpoints without setup room at SS for their delay cells
    PASS b0/top/load: 1219 cells touched (343 added or resized, 876 displaced), 2.21% of 55045 (at most 4%)
    PASS b0/top/hold_area: hold buffers 544.0 um2 after the ECO, 6.18% of cell area (under 8%)
    FAIL b0/top/setup_room: 2 hold endpoints without setup room at SS for their delay cells
      u_ingress/g_slice[2].u_ref_skid/_0850_/D (0.1 ps at FF, setup 19.6 ps)
      u_ingress/g_slice[2].u_ref_skid/_0860_/D (0.1 ps at FF, setup 18.3 ps)

B0's load fits 4% of each level's cells; the endpoints without setup room
are port inputs of ``u_ingress``, as on run 36 (five there).

4. B0 lane: causes of run 36's misses
=====================================

Run 36's routed B0 lane missed hold at FF (-4.7 ps on 8 scan hops), setup
at SS (-14.9 ps) and one M3 short. Each was read on its databases.

Hold. ``u_register/_19013_/QN`` to ``u_detect/_13626_/SI`` (a scan hop)
read +11.5 ps on A0 and -4.7 ps routed in B0, with the same clocks within
1.6 ps. The hop's net had a second, far load (``u_register/_09200_``, 30 um
away), which the transition repair moved to a new buffer. The edit session
had no estimate source, so the shortened net kept its A0 extraction (5.3 fF
of wire; 0.4 fF once estimated) and hold repair read the hop 12 ps slower
than it is. A probe on A0's lane: after ``insert_buffer`` on the net,
``report_net`` still read 5.34 fF of wire; with ``est::set_parasitics_src
placement`` and the net estimated again, 0.36 fF, and the hop -2.6 ps.

Setup. The worst path (``_287_`` to ``u_register/_18307_``) ran through a
new repeater of the transition repair (``u_register/wire16972``) whose
routed net read 25.2 ps of wire delay and 81 ps at its far load: the new
nets are routed round the held ones. The edit session's estimate read the
path at +3.5 ps.

Short. The router's report named ``u_background/_00370_`` and
``u_background/net7133``; the first had been held, was released after
round 1 with its wire destroyed, and had no guides left (the hold clears
them), so round 2 left it unrouted: run 36's B0 lane had one open net as
well as the short (a scan of its database: ``unrouted nets: 1``).

5. B0 fixes (commit ``e7c367d``)
================================

* The edit session sets the estimate source to placement once the A0
  extraction is read, so that each net an edit touches is estimated again
  and every other net keeps its extraction (a probe's hold repair left a
  14.5 fF net of A0 as it was).
* The final session swaps threshold flavours on the routed extraction
  (``flow/b0/swaps.tcl``): on endpoints under 3 ps at SS, the data cell of
  largest stage delay goes one flavour faster, pass after pass; then on hold
  paths under the target, setup swaps are undone and path cells tried
  slower, each kept only if setup and hold stay at their targets. Clock
  cells are never swapped.
* Transition misses that only the routed extraction shows are mended in a
  second round: the first final session buffers them
  (``b0_slew_buffers``), places the buffers with every other cell locked,
  and writes ``6_2_mend.odb``; make then runs the route and final sessions
  again on the new cells' nets alone.
* A held net that the route releases gets guides from its own wire before
  the wire is destroyed, as does a net over an ECO cell that has none; held
  nets within 1.5 um of a violation between routed nets are released; a
  signal net left without a wire counts as a router violation.

6. B0 lane
==========

``make lane-b0`` ran the edit, route and first final sessions (38.4 min,
17.5 GB). The mend round was then run by hand, the first final session
again and the route and final sessions of round 2 (``B0_ROUND=2``), with the
scripts of commit ``e7c367d``, and the stage's outputs accepted as current
(``RESTAMP=1``). Lines of the sessions::

    B0 edits: setup at ss 1.0 ps, 0.0 ps total
    B0 edits: hold at ff 3.0 ps, 0.0 ps total
    ECO: 1145 touched nets without wires, 1335 more nets over 720 ECO cells lose theirs
    ECO: detailed route of 2480 nets in 1 rounds, 31.5 min, 0 violations
    B0 swaps: before, setup ss -11.1 ps, hold 0.9 ps
    B0 swaps: after, setup ss 3.5 ps, hold 0.9 ps, 13 cells swapped
    B0 transition: u_packer/net8179, 38 loads, BUFx6f_ASAP7_75t_L slew_b0m_1 at 91.6 4.9
    B0 transition: u_background/_02200_, 2 loads, BUFx4f_ASAP7_75t_L slew_b0m_2 at 66.8 156.9
    B0 transition: u_packer/net8928, 12 loads, BUFx4f_ASAP7_75t_L slew_b0m_3 at 67.3 9.8
    B0 transition: u_detect/_01064_, 4 loads, BUFx4f_ASAP7_75t_L slew_b0m_4 at 49.5 55.9
    ECO: 8 touched nets without wires, 8 more nets over 4 ECO cells lose theirs
    ECO: detailed route of 16 nets in 1 rounds, 5.3 min, 0 violations

The 58 pins over 100 ps after round 1 lay mostly on two nets of
``u_packer`` (48 and 34 loads) whose M1 and M2 wires crossed ECO cells and
were routed again: ``u_packer/net8179`` read 9.6 fF of wire against 9.3 on
A0, and 115.7 ps at its far loads against 90.0. Swapping the four drivers
faster alone left 34 pins (a probe), so they were buffered.

Figures of the final session (``reports/6_final.b0_figures``), B0's SDC:

=============================== ============= ================ ==============
Figure                          A0 (run 34)   B0, run 36       B0, run 37b
=============================== ============= ================ ==============
Setup worst / TNS at SS         +3.5 / 0 ps   -14.9 / -101.3   +3.5 / 0 ps
Hold worst at SS                +9.4 ps       +0.5 ps          +6.3 ps
Hold worst / TNS at FF          -3.4 / -42.8  -4.7 / -19.0     +0.9 / 0 ps
Pins over 100 ps                1,256         8                0
Router violations               n/a           1 (and 1 open)   0
Cells disturbed (4% = 2,410)    n/a           694              737 (1.22%)
Hold buffers, share of area     n/a           5.52%            5.52%
=============================== ============= ================ ==============

7. B0 top
=========

``make top-b0`` ran the edit session on run 36's top and the B0 lane of
section 6 (its views, ``make lane-b0-abstract``); its route session stopped
after the route on the fillers (``DPL-0050 No fillers found for RVTN``:
A0's final swaps left RVT cells, and the fill took LVT and SLVT fillers
only). The route and final sessions then ran by hand with the fixes of
commit ``6d45ba0`` (RVT fillers; swaps judged on the worst slack over every
path group), and the stage's outputs were accepted as current. Lines of the
sessions::

    B0 edits: setup at ss -59.7 ps, -60.9 ps total
    B0 edits: hold at ff -3.3 ps, -8.7 ps total
    ECO: 1536 touched nets without wires, 1953 more nets over 854 ECO cells lose theirs
    ECO: detailed route of 3489 nets in 1 rounds, 58.2 min, 0 violations
    B0 swaps: before, setup ss -8.1 ps, hold -5.3 ps
    B0 swaps: after, setup ss 3.1 ps, hold -5.3 ps, 43 cells swapped
    cells_mended               7
    ECO: detailed route of 46 nets in 1 rounds, 8.0 min, 0 violations
    B0 swaps: before, setup ss -6.4 ps, hold -5.3 ps
    B0 swaps: after, setup ss 3.1 ps, hold -5.3 ps, 4 cells swapped

The edit session's -59.7 ps at SS is its placement estimate of the nets
that it touched; the routed extraction read -8.1 ps before the swaps (a
probe of the edit database on A0's extraction alone read -2.1 ps, on
``u_ingress/g_slice[0].u_ref_skid/_1105_/D``).

Figures of the last final session (``reports/6_final.b0_figures``), B0's
SDC, both modes alike:

=============================== ============= ==============================
Figure                          A0 (run 36)   B0, run 37b
=============================== ============= ==============================
Setup worst / TNS at SS         +6.1 / 0 ps   +3.1 / 0 ps
Hold worst at SS                -3.0 ps       +2.8 ps
Hold worst / TNS at FF          -4.7 / -183.5 -5.3 / -6.6 ps (2 endpoints)
Pins over 100 ps                1,020         4 (101.7 ps at worst)
Router violations               n/a           0
Cells disturbed (4% = 2,201)    n/a           905 (1.64%)
Hold buffers, share of area     6.07%         6.22%
=============================== ============= ==============================

The two hold misses are port inputs whose registers the A0 tree clocks
late against the port budgets' reference (360.2 ps at FF)::

    ref_valid -> u_ingress/u_ref_port/_407_/D    -5.3 ps  (capture clock 417.6 ps; data through
                                                          two HB2xp67 and a BUFx2, all RVT)
    cand_ready -> u_merge/_1548_/D               -1.2 ps  (capture clock 421.2 ps)

Every data cell of the first path is RVT already, and the edit session left
it with 12.7 ps of setup at SS, under the 23 ps that a delay cell costs; on
the second each slower swap that gained hold cost setup (``u_merge/_0925_``:
+1.3 ps of hold for -4.1 ps of setup, undone). The clock tree is frozen in
B0, so these two stay open. The four transition pins, 100.3 to 101.7 ps,
are loads of one net in ``u_merge/g_link[3].u_link`` after the mend.

8. B0 lane sign-off
===================

``signoff run signoff/rdc_lane_b0.toml -j 4 --record`` on the B0 lane of
section 6 (its GDS and views by ``make lane-b0-gds lane-b0-abstract``)::

    SIGNOFF FAIL rdc_lane_b0 (not signed off): 26 passed; failed: routing, drc, lvs;
      not applicable: antenna, rebuilt, levels, faults, record
    PASS  frozen       6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    FAIL  lvs          6 of 7 items passed
            fail gds/wires: 10 wires, vias or pins of the database are missing from the GDS:
              on M2 at 98.616 26.955 um, on M2 at 60.996 31.203 um, ... and 5 more
    FAIL  routing      5 of 15 items passed
            fail rules/Corner_Spacing/M2: 476, M3: 2973, M4: 650, M5: 33
            fail rules/Lef58EolKeepOut/M2: 3, rules/Metal_Spacing/M2: 1
    FAIL  drc          2 of 7 items passed
            fail rule/M2.S.6: 127, rule/M3.S.6: 670, rule/V1.M2.EN.2: 12326, rule/V1.S.3: 6
              (the deck ran on 39 of the die's 192 windows)

The record check wrote the 13 B0 lane figures to ``runs/signoff.csv``.
Timing, transition and the frozen items pass at B0's figures; the layout
fails. The router had reported 0 violations, with every net that it did
not route held as special wires; how many of the markers lie against held
wires was not counted. A scan of both databases within 0.06 um of four
drc markers found, beside nets that the route left as they were, nets that
it had routed again, clock nets among them, because their M1 or M2 wires
crossed an ECO cell::

    clknet_3_6_0_u_packer/g_entry[3].entry_clock     73 wire shapes on A0, 93 on B0
    clknet_3_6_0_u_packer/g_entry[19].entry_clock    70 on A0, 92 on B0
    clknet_leaf_3_u_background/row_a_clock          130 on A0, 134 on B0

A clock net routed again breaks the frozen tree's wiring, though not its
cells, which ``[frozen]`` compares. The B0 lane's layout stays open (rows
``rdc_lane_b0:drc:*``, ``rdc_lane_b0:routing:rules/*`` and
``rdc_lane_b0:lvs:gds/wires`` in ``signoff/pending``; with them, a rerun
of the lvs check alone read ``OPEN``). The B0 top's sign-off run was
started after it and stopped, since its route is the same kind.

9. What B0 still needs
======================

From sections 7 and 8, in the order that they block sign-off:

* The route of the touched nets must not route clock nets again: an ECO
  cell under a clock net's M1 or M2 wire should be placed elsewhere before
  legalisation, or the wire kept and the cell moved, since the tree is
  frozen.
* The route's result must be judged by the rules of routed nets once every
  held net is a routed net again; the router's count with held special
  wires (0) missed 4,132 corner-spacing markers. The 10 M2 shapes of the
  database that the GDS lacks were not traced.
* The B0 top's two late port registers need hold that the data side cannot
  give within setup. Their cause is A0's tree, which clocks them 57 and
  61 ps after the port budgets' reference where the review's finding S6
  plans for 30 ps; with the tree frozen in B0 they stay open.
* B0 in one clean ``make signoff``, the B0 sign-off run of the top and
  ``make handoff-b0`` follow once the lane's layout passes.
