.. ==========================================================================
.. run40_top_a0_signoff.rst : the mended top's whole sign-off run, its
..                            hand-off, and the B0 lane's whole route
.. ==========================================================================

==============================================================
Run 40: the mended A0 top at sign-off and handed off; B0 lane
==============================================================

Run 39's databases were kept in their build folder (the top of commit
``c82c27a`` on run 38a's lane, routed to GDS), and nothing of A0 was built
again. Run 40 is the whole sign-off run of that top, the readings of its
two misses, its own checks and the A0 hand-off. Run 40a is the B0 lane
routed again with every signal net on its guides.

1. Sign-off of the top
======================

``signoff run signoff/rdc_top.toml -j 10`` (signoff 1.6d) on run 39's
databases, in the default folder, beside the B0 lane's route, the top's
scan shift check and a trial of the hand-off; it took 1 h 45 min::

    SIGNOFF FAIL rdc_top (not signed off): 28 passed; failed: rtl, clocks;
        not applicable: frozen, antenna, rebuilt, faults

The two misses, in sign-off's own words::

    fail registers: 1381 of 11814 registers' next states differ from the RTL: nmin, axi_rdata[0],
        axi_rdata[1], axi_rdata[2], axi_rdata[3] and 1376 more
    fail slew/func/TT: 62.634 ps (at most 60), u_halo/_2997_/CLK; 11 of 11784 pins over
    fail slew/shift/TT: 62.634 ps (at most 60), u_halo/_2997_/CLK; 11 of 11784 pins over

Every other group passes: bench 16 of 16, coverage (lines 99.8%, branches
99.5%), mutants (90% of all, 95% of the control ones), gatesim 24 of 24,
equiv, structure, placement, grid, crossings, macros, lvs 7 of 7, drc
(258 rules, 0 markers), routing 6 of 6, slack 30 of 30, electrical 13 of
13, IR drop, power, sdc, constrained, exceptions, corners, parasitics,
levels (the lane's run says PASS), goals and record. Its figures::

    setup worst at SS +6.488 ps (func), hold worst at FF +0.674 ps (func and shift)
    data transition worst 139.0 ps at SS (wire38059/A, limit 150 ps)
    clock arrival at SS: clk_core 594.6 ps, clk_axi 575.5 ps; port skew 39.2 ps of 47.05 ps
    IR drop 1.380% (VDD, 9.66 mV at g_lane[6].u_lane), 1.401% (VSS, 9.80 mV)
    power 392.55 mW (the lanes at 46.09 mW each, SRAMs included)
    cells 54,417, cell area 8,746.2 um2, utilization 77.4%, wire 786,473 um, 593,125 vias
    throughput 34.006 Gpixel/s at 32 pixels a cycle; die 197,919 um2

The two pending rows of sections 2 and 3 were written while the run was
going, after it had read ``signoff/pending``. ``signoff run --only rtl
--out build/signoff/rdc_top_rtl`` on the same databases then gave the rtl
group as open on its row (``SIGNOFF PARTIAL ... open: rtl``). A second
whole run on the same databases with both rows in place (run 40b,
``-j 4 --out build/signoff/rdc_top_40b``, beside the B0 lane's route) read
both groups as open::

    OPEN  rtl          5 of 6 items passed, 2008 s
    OPEN  clocks       14 of 16 items passed, 7379 s

and passed every other group, drc included (3 h 22 min at 4 jobs)::

    SIGNOFF OPEN rdc_top (not signed off): 28 passed; open: rtl, clocks;
        not applicable: frozen, antenna, rebuilt, faults


2. The rtl check on the top's stages
====================================

The rtl group fails its register correspondence on the final netlist
while equiv proves that netlist equal to the synthesized one. The same was
read in run 17 on the top of that time (``runs/run17_top_signoff.rst``,
section 3). To see where the check turns, the databases of the two clock
tree stages of the same build were given to ``signoff run --only rtl`` and
``--only equiv``, each with a copy of ``signoff/rdc_top.toml`` whose
``files.odb`` names that database. These databases hold instances that
share a name with a net (``scan_en_tree_1_1``), which the sign-off's
netlist reader refuses, so each was first given the final stage's two
renames (``rename_net_named_insts`` and ``rename_port_named_nets`` of
``flow/common/setup.tcl``) in a session of its own::

    Database                      rtl                                   equiv
    4_1_tree (tree built)         PASS 7 of 7, 299 s                    PASS 6 of 6, 39 s
    4_cts (after repair.tcl)      FAIL registers: 1381 of 11814, 240 s  PASS 6 of 6, 43 s
    6_final (this run)            FAIL registers: 1381 of 11814         PASS 6 of 6, 78 s

On 4_1_tree the check notes that 104 of 37,804 compare points rest on
20,000 random cycles (in ``u_merge.g_link[0].u_link``). On 4_cts and on
6_final it lists the same registers and the same unpartnered ones
(``u_sequencer.state``, ``u_sequencer.wait_count``; ``axi_bresp[1]``,
``nmin[0]``). The repair stage (``flow/rdc_top/repair.tcl``) adds, removes
and resizes buffers and gates and swaps thresholds; it changes no
register. Both databases are proved equal to the one synthesized netlist,
so they are equal to each other, and a check of the same RTL against them
cannot pass one and fail the other. The item is listed as a fault of the
command (``rdc_top:rtl:registers``, ``tool:``). Standing in for it is
``make check-regsim`` (``scripts/check_regsim.tcl``), the differential
simulation of the top's RTL against its final netlist with stub lanes,
which passes 5 of 5 on run 39's netlist.

3. The clock transition at TT
=============================

The clocks group fails at TT on 11 register clock pins of ``u_halo``
(62.6 ps at ``u_halo/_2997_/CLK``, limit 60 ps). A timing session of its
own on the sign-off run's TT and SS extraction read the net::

    net     clknet_leaf_7_clk_core_regs, 67 sinks at x 363 to 367 um, y 101 to 125 um
    driver  clkbuf_leaf_7_clk_core_regs (BUFx16f_ASAP7_75t_L) at 367, 105
            TT: 31.6 ps at its output, 62.6 ps at the farthest sink (y 125)
            SS: 45.3 ps at its output, 69.4 ps at the farthest sink
    wire    12.3 fF, 5.84 kOhm in 190 resistors

The 11 pins over the limit are the sinks at the leaf's north end, 20 um
from the driver. The routed ECO stage (``flow/rdc_top/route_eco.tcl``)
reads clock transition at SS and FF, and leaves a clock net whose driver
is slower than half its target (27 ps) to the tree; this driver reads
45.3 ps at SS, so the stage passed it by. In the same session the driver
swapped to the faster thresholds read::

    BUFx16f_ASAP7_75t_R    66.0 ps at the farthest sink at TT
    BUFx16f_ASAP7_75t_SL   60.8 ps
    and its BUFx2 feed to SL   60.7 ps

About 54 ps of the transition is the wire's, so no swap meets 60 ps, and
the mend is a second leaf buffer for the north sinks, which needs a routed
ECO of the top. That route takes about 140 minutes on this host, with the
final stage, a new sign-off run and a new hand-off after it, more than was
left of the session; the miss is listed (``rdc_top:clocks:slew/*``).

4. The top's own checks
=======================

On run 39's final netlist and database, with run 40's sign-off folder as
``TOP_SIGNOFF`` and run 38a's lane sign-off as ``LANE_SIGNOFF``:

``make check-scan-top`` (the eight lanes as netlists, 65 min)::

    PASS lanes: lanes 0 1 2 3 4 5 6 7 in the netlist, each with 6 chains
    PASS chains: 56 of 56 chains simulated
    check_scan top: 114 passed, 0 failed

``make check-targets-top``::

    PASS vt/slvt: 6.7% of 54417 cells are SLVT (at most 35%)
    INFO hold/area: 7283 buffers named hold*, 530.9 um2, 6.07% of 8746.2 um2 of cells (the 8.0% limit applies to B0)
    PASS channels: 8 lanes, widest channel 8.03 um (at most 10.0)
    FAIL clock/transition/ss: worst 69.4 ps at u_halo/_2997_/CLK, 39 of 16053 clock pins over 60 ps (extracted parasitics)
    FAIL clock/transition/tt: worst 62.6 ps at u_halo/_2997_/CLK, 11 of 16053 clock pins over 60 ps (extracted parasitics)
    FAIL clock/transition/ff: worst 61.6 ps at u_halo/_2997_/CLK, 7 of 16053 clock pins over 60 ps (extracted parasitics)
    PASS ir/top: 1.40% (at most 1.5%)
    PASS ir/total: 1.08% lane and 1.40% top, 2.48% together (at most 3.0%)
    check_targets top: 4 passed, 3 failed

The three clock transition misses are the leaf of section 3, read at each
corner. ``make check-flat THREADS=2`` (the lanes' netlists and extraction
flattened into the top, four sessions side by side)::

    PASS flat/setup/func/ss: worst 5.1 ps, TNS 0.0 ps
    PASS flat/hold/func/ss: worst 4.6 ps, TNS 0.0 ps
    FAIL flat/hold/func/ff: worst -1.2 ps, TNS -1.2 ps
    PASS flat/setup/shift/ss: worst 447.7 ps, TNS 0.0 ps
    PASS flat/hold/shift/ss: worst 4.6 ps, TNS 0.0 ps
    FAIL flat/hold/shift/ff: worst -1.2 ps, TNS -1.2 ps
    check_flat: 8 passed, 2 failed (the four annotation items pass)

The hold miss is one endpoint, the same in both modes::

    g_lane[6].u_lane/u_packer/_10812_/CLK   354.0 ps (lane register, clock network)
    ... place8872, place8871, _05311_, output9472 (the lane's output buffer)
    u_flow/_52_ (OR5), u_flow/_53_ (AOI21), u_flow/_55_/D at 464.5 ps
    u_flow/_55_/CLK 454.4 ps, uncertainty 5.0 ps, hold time 6.2 ps: slack -1.2 ps

The top's sign-off times the lanes by their Liberty views. A timing
session of its own on the sign-off run's FF extraction and SDC read the
same endpoint there::

    g_lane[6].u_lane/clk_core at 196.5 ps, g_lane[6].u_lane/hold at 457.0 ps (the view's arc: 260.5 ps)
    u_flow/_55_/D at 474.1 ps, required 465.6 ps: slack +8.4 ps

Flattened, the data reaches ``u_flow/_52_/A`` at 447.9 ps, against
457.0 ps at the lane's pin through the view. The flat report gives the
clock at the lane's register (354.0 ps), not at the lane's pin; with the
pin at the same 196.5 ps, the lane's own path from its clock pin to its
output takes about 251.4 ps, so the view's shortest arc is about 9 ps
slower than the lane's path, and hold that the view meets by 8.4 ps
misses by 1.2 ps. Run 22's flat check had read the
same kind of gap on another lane output (``doc/verification.rst``,
section 5). Run 37a's top passed the same check (hold +0.1 ps). The miss is
listed (``top_flat_hold``); its mend is a hold margin on the paths from the
lanes' outputs, or lane views whose shortest arcs are the lane's, with a
routed ECO of the top.

5. The A0 hand-off
==================

``make handoff-a0 HANDOFF_THREADS=4`` on run 38a's lane and run 39's top,
with the sign-off runs of run 38a (lane) and of section 1 (top), wrote
``build/handoff/A0`` in 25 minutes (1.7 GB). A first pass of the same
target on the layout groups' sign-off folder of run 39 had gone through
every step, the top's for the first time, and given the same clock
figures. Its own checks::

    PASS sdc/write: 8 files in build/handoff/A0/sdc/ss (and tt, ff)
    PASS sdc/sources: 8 files in .../handoff/A0/sdc/ss, 10 source commands, each file in the folder (and tt, ff)
    PASS sdc/read/ss/rdc_top_func.sdc: 3154 constraints, as in .../references/rdc_top_func_ss.sdc
    PASS sdc/read/ss/rdc_top_shift.sdc: 3152 constraints, as in .../references/rdc_top_shift_ss.sdc
    PASS sdc/read/ss/rdc_lane_func.sdc: 1403 constraints, as in .../references/rdc_lane_func_ss.sdc
    PASS sdc/read/ss/rdc_lane_shift.sdc: 1402 constraints, as in .../references/rdc_lane_shift_ss.sdc
    (the same four at TT and at FF: 18 passed, none failed)

Each ``sdc/read`` item is ``sta`` reading a delivered mode file on the
delivered netlist and views, with nothing from the sign-off installation,
and comparing the constraints it reads back with those that the sign-off
SDC gives on the database. The clock figures (``reports/clocks.txt``)::

    level     point               corner registers    early     late   middle signoff_mean
    rdc_top   clk_core_registers  SS         11476    533.1    616.5    574.8        594.6
    rdc_top   clk_core_registers  TT         11476    410.8    473.5    442.1        454.8
    rdc_top   clk_core_registers  FF         11476    342.6    393.9    368.2        377.1
    rdc_top   clk_axi_registers   SS           316    523.7    596.6    560.2        575.5
    rdc_top   clk_axi_registers   TT           316    401.8    456.7    429.2        439.3
    rdc_top   clk_axi_registers   FF           316    333.7    378.5    356.1        363.0
    rdc_top   clk_core_lane_pins  SS             8    297.5    339.8    318.6            -
    rdc_top   clk_core_lane_pins  TT             8    233.2    265.9    249.5            -
    rdc_top   clk_core_lane_pins  FF             8    197.7    225.1    211.4            -
    rdc_lane  clk_core_registers  SS, TT, FF (sign-off mean)                 303.1, 225.8, 182.3

    paths                              SS       TT       FF
    setup_clk_core_to_clk_axi       592.3    683.3    733.1
    setup_clk_axi_to_clk_core       439.0    579.2    659.1
    hold_clk_core_to_clk_axi         66.1     42.0     25.8
    hold_clk_axi_to_clk_core         46.5     21.5      6.3

They are the figures of the integration notes, sections 4.2 and 4.3, and
the timing summary (``reports/summary.txt``) is that of section 10.

6. Run 40a: the B0 lane routed whole
====================================

Run 39a's B0 lane routed only the nets that its edits touched, with every
other net held as special wires, and sign-off's checker and deck then read
corner spacing, Min Area and via enclosure markers all over the lane, and
10 wire ends missing from the GDS. Run 40a routes every signal net again
on its guides after the same edits (``B0_ROUTE_MODE=whole``), as A0's
routed ECO stage does, to see whether the markers come from the holding.

The edit session (``make lane-b0 B0_ROUTE_MODE=whole``) gave run 39a's
edits again: 701 cells added and 19 resized (720 disturbed), 1,134 nets
touched. Its first route session ran at 4 threads, although 8 were asked:
the flow's setup takes the thread count from ``THREADS``, which the B0
environment sets to 4 (commit ``77f2694`` passes ``B0_ROUTE_THREADS``
there). The kernel's out-of-memory killer ended it at 02:32 after 36
minutes, at 17.4 GB, with the top's sign-off run, the hand-off's trial and
the four flat timing sessions beside it. The route and final sessions were
then run by hand from the edit session's database, the route at 10
threads::

    ECO: detailed route of 60042 nets, 112.9 min, 0 violations
    violations after each iteration: 14,562, 1,908, 1,198, 32, 13, 13, 0

The final session's threshold swaps bought back the setup that the new
wires cost, and its extraction found transitions over B0's 100 ps that it
mended with buffers for a second round::

    B0 swaps: before, setup ss -12.6 ps, hold -1.1 ps
    B0 swaps: after, setup ss 3.3 ps, hold -1.1 ps, 17 cells swapped
    cells_disturbed_final 737, slew_pins_routed 23 (worst 107.4 ps at u_register/_09219_/A)
    cells_mended 5, nets_mended 10

The second round routed the 10 mended nets with every other net held, and
its final session read::

    ECO: detailed route of 27 nets in 1 rounds, 13.0 min, 0 violations
    setup worst at SS +3.3 ps, hold worst at FF -1.1 ps (1 endpoint), no data pin over 100 ps
    cells_disturbed_final_mend 742 (1.23% of 60,266), hold buffers 5.52% of cell area

7. The B0 lane's layout markers: lost patch wires
=================================================

The database of the first round's final session (the whole route with its
swaps, before the mend) was copied out of the build, streamed, and given
to ``signoff run signoff/rdc_lane_b0.toml -D build=... --only
routing,drc,lvs,slack,electrical,frozen``. The whole route had changed
nothing of run 39a's markers::

    fail gds/wires: 12 wires, vias or pins of the database are missing from the GDS
    fail rule/M2.S.6: 106, rule/M3.S.6: 762, rule/V1.M2.EN.2: 12453, rule/V1.S.3: 5, rule/M2.S.2: 1
    fail rules/Corner_Spacing/M2 to M6: 393, 3185, 801, 42, 1
    fail rules/Min_Area/M2: 13112, M3: 897 (and 2 more rules)
    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
    OPEN slack: hold at FF -1.06 ps on the scan hop u_detect/_12630_/QN to u_packer/_10594_/SI
    FAIL electrical: 21 pins over 100 ps at SS (before the mend)
    PASS frozen: 6 of 6

The note names the cause. The B0 final session loaded the routed database,
extracted it and saved the database and the DEF after its swaps; in A0 the
fill stage saves before it extracts, and the final stage reads that
extraction. The route's own database before fill (``6_1_routed.odb``,
written by the route session before any extraction) was then filled and
written in a session of its own with no extraction, streamed, and given to
``--only routing,drc,lvs``::

    PASS drc (the deck in its windows), PASS lvs (0 wires missing from the GDS)
    OPEN routing: rules/Corner_Spacing/M4: 1 (scan_en_tree_1_712 and u_background/_02866_ at 52.425 124.212 um)

That run's drc and lvs groups failed only because nothing failed any more
under their pending rows. The route that kept its patches is clean but
for one corner spacing marker. Commit ``a4251cd`` makes every B0 session
keep them: the route session extracts once it has written the final
database, the final session reads that extraction, and the edit session
reads A0's own final extraction, so that the wires that the touched route
holds keep their patches too. Those sessions have not run since; the B0
rows of ``signoff/pending`` stay until they do.
