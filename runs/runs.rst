.. ==========================================================================
.. runs.rst : table of implementation runs
.. ==========================================================================

====================
Brume-RDC run record
====================

Every run that decided something is listed below, failed ones too. Slack is
at SS, after placement with estimated parasitics and ideal clocks, after the
clock tree with placement parasitics, and at global route with its
parasitics. Hold is the worst hold slack at FF.

==== ======= ============ ========== ========== ====== ========== ===== ========== ==================================
Run  Level   Stage        WNS (ps)   TNS (ps)   Hold   Overflow   DRC   Area (um2) Record
==== ======= ============ ========== ========== ====== ========== ===== ========== ==================================
01   both    synthesis    n/a        n/a        n/a    n/a        n/a   8,280      run01_first_synthesis.rst
02a  lane    placement    -144.8     -6,170     n/a    0          n/a   8,414      run02_lane_place.rst
02b  lane    placement    -6.4       -19.9      n/a    0          n/a   8,032      run02_lane_place.rst
02c  lane    placement    -5.1       -18.0      n/a    0          n/a   8,078      run02_lane_place.rst
03a  top     placement    -2,525.7   -13.0e6    n/a    0          n/a   not kept   run03_top_place.rst
03b  top     placement    -309.2     -11,485    n/a    0          n/a   6,629      run03_top_place.rst
03c  top     placement    -68.3      -2,019     n/a    0          n/a   6,557      run03_top_place.rst
04a  top     placement    -148.6     -14,618    n/a    0          n/a   6,758      run04_top_place.rst
04b  top     placement    failed     failed     n/a    n/a        n/a   n/a        run04_top_place.rst
04c  top     placement    failed     failed     n/a    n/a        n/a   n/a        run04_top_place.rst
04d  top     placement    -46.3      -81.8      n/a    0          n/a   6,775      run04_top_place.rst
04e  top     placement    -41.9      -139.6     n/a    0          n/a   6,793      run04_top_place.rst
05a  lane    clock tree   -10.0      -10.0      +6.0   n/a        n/a   8,890      run05_lane_clock.rst
05c  lane    global route +0.1       0          -1.2   0          n/a   9,037      run05_lane_clock.rst
05d  lane    global route -19.3      -158.0     +5.3   0          n/a   8,999      run05_lane_clock.rst
06   top     clock tree   -170.1     -1,895     -94.8  n/a        n/a   9,009      run06_top_clock.rst
07   lane    sign-off     -25.3      -127.7     -0.5   0          0     8,999      run07_lane_signoff.rst
08   lane    ECO          failed     failed     n/a    n/a        n/a   n/a        run08_lane_eco.rst
09   lane    sign-off     -5.6       -18.6      -2.2   0          0     9,006      run09_lane_reroute.rst
10a  top     clock tree   -170.6     -2,253     -90.7  n/a        n/a   9,017      run10_top_route.rst
10b  top     global route -170.6     -2,255     -90.7  0          n/a   9,017      run10_top_route.rst
11   lane    sign-off     +3.7       0          +1.4   0          0     8,999      run11_lane_eco.rst
12   top     sign-off     -400.2     -31,540    -345.8 0          0     9,017      run12_top_signoff.rst
13a  top     clock tree   -100.6     -1,100     -75.2  n/a        n/a   8,984      run13_top_tree.rst
13b  top     clock tree   -77.6      -1,035     -77.3  n/a        n/a   8,826      run13_top_tree.rst
13c  top     clock tree   failed     failed     n/a    n/a        n/a   n/a        run13_top_tree.rst
13d  top     clock tree   -86.0      -1,166     0.0    n/a        n/a   8,524      run13_top_tree.rst
13e  top     global route -452.2     -53,440    -286.4 0          n/a   8,524      run13_top_tree.rst
13f  top     global route -380.6     -60,325    -323.9 0          n/a   8,598      run13_top_tree.rst
13g  top     global route -385.4     -61,577    -229.5 0          n/a   8,598      run13_top_tree.rst
14   lane    sign-off     +3.8       0          +1.7   0          0     9,000      run14_lane_route_eco.rst
15a  top     global route -19.2      -909       -0.5   0          n/a   8,742      run15_top_strips.rst
15b  top     global route -41.8      -2,108     -3.6   0          n/a   8,942      run15_top_strips.rst
15c  top     global route -40.0      -917       -1.1   0          n/a   8,888      run15_top_strips.rst
15d  top     global route -92.1      -3,673     -4.5   0          n/a   9,014      run15_top_strips.rst
15e  top     global route -49.2      -228       -76.2  0          n/a   8,810      run15_top_strips.rst
15f  top     global route -21.0      -272       -3.7   0          n/a   9,090      run15_top_strips.rst
16   top     sign-off     -98.5      -6,185     -35.8  0          1     9,014      run16_top_route.rst
17   top     sign-off     -72.9      -962       -28.5  0          0     9,090      run17_top_signoff.rst
18   top     sign-off     -1.5       -1.5       +1.0   0          0     9,090      run18_top_eco.rst
19   top     sign-off     -0.9       -1.7       +0.4   0          0     9,091      run19_top_route_eco.rst
20   top     sign-off     +7.5       0          +0.4   0          0     9,091      run19_top_route_eco.rst
21   top     sign-off     +5.1       0          -7.8   0          0     9,091      run21_top_port_skew.rst
22   top     sign-off     +0.8       0          -0.9   0          0     9,091      run22_top_signoff.rst
23   both    B0 load      n/a        n/a        -5.9   n/a        n/a   n/a        run23_b0_load.rst
24b  top     clock tree   -207.3     -3,541     -49.3  8          n/a   not read   run24_top_tree.rst
25   top     final stage  +0.8       0          -0.9   n/a        n/a   9,091      run25_parasitics.rst
27   top     routed ECO   stopped    stopped    n/a    0          2,117 n/a        run27_eco_route.rst
28   lane    sign-off     +7.5       0          +2.3   0          0     8,901      run28_lane_rebuild.rst
29   top     global route -383.1     -4,446     -36.2  0          n/a   8,861      run29_top_grt.rst
30   lane    sign-off     +3.5       0          +1.6   0          0     8,896      run30_lane_rebuild.rst
31   top     global route -78.4      -389       -9.0   0          n/a   not read   run31_top_tree.rst
32   lane    B0 edits     +3.5       0          +3.0   n/a        n/a   not read   run32_lane_b0.rst
33a  top     global route -27.3      -1,742     -21.7  0          n/a   not read   run33_top_rc.rst
33b  top     global route -37.4      -1,676     +1.6   0          n/a   not read   run33_top_rc.rst
34   lane    sign-off     +3.5       0          +1.6   0          0     8,896      run34_lane_rebuild_b0_route.rst
35   top     final stage  +3.8       0          -7.8   0          0     8,688      run35_top_route.rst
36   top     sign-off     +5.7       0          +0.3   0          0     8,800      run36_top_closure.rst
37a  lane    sign-off     +3.5       0          +1.6   0          0     8,896      run37_clean_signoff.rst
37a  top     sign-off     +3.5       0          +0.1   0          0     8,799      run37_clean_signoff.rst
37b  lane    B0 sign-off  +3.5       0          +0.9   0          fail  8,958      run37_clean_signoff.rst
37b  top     B0 final     +3.1       0          -5.3   0          n/a   n/a        run37_clean_signoff.rst
38a  lane    sign-off     +3.5       0          +1.6   0          0     8,896      run38_mended_rtl.rst
38b  top     global route -103.9     -2,608     -31.8  0          n/a   8,739      run38_mended_rtl.rst
39   top     final stage  +6.5       0          +0.5   0          0     8,746      run39_top_route_b0_sessions.rst
39a  lane    B0 sign-off  +4.3       0          -0.1   0          fail  8,957      run39_top_route_b0_sessions.rst
40   top     sign-off     +6.5       0          +0.7   0          0     8,746      run40_top_a0_signoff.rst
40a  lane    B0 final     +3.3       0          -1.1   0          fail  n/a        run40_top_a0_signoff.rst
41a  lane    sign-off     +3.1       0          +1.5   0          0     8,894      run41_lane_sram_clock.rst
41b  lane    B0 sign-off  +3.8       0          +0.4   0          fail  8,956      run41_lane_sram_clock.rst
41c  lane    B0 sign-off  +3.8       0          +0.4   0          open  8,956      run41_lane_sram_clock.rst
42   top     global route -103.9     -2,624     -31.8  0          n/a   8,739      run42_top_on_mended_lane.rst
42   top     sign-off     +4.6       0          +0.8   0          0     8,746      run42_top_on_mended_lane.rst
==== ======= ============ ========== ========== ====== ========== ===== ========== ==================================

Area is the standard-cell area of the level without its macros (run 01
gives the lane's synthesized area with its SRAMs). Run 10b's slack is read
on the placement estimate, since the top's global-route stage only routes.
Run 09 failed sign-off's equivalence check and is not used. Run 12's slack
is sign-off's (setup at SS, hold at FF). Runs 13e to 13g and 15a to 15f are
global routes read with the global route's parasitics in a session of their
own. Runs 16 to 22 give sign-off's slack. Run 23 gives the worst hold at FF with
B0's 10 ps uncertainty on run 22's top. Run 25 re-times run 22 with the
flow's corrected final-stage session. Run 27 is an ECO route stopped after
its second iteration; its DRC column is the router's violations. Run 28 is
the lane's sign-off from an empty build folder (clocks and record failed).
Run 30 is the lane's rebuild with the clock slew repair before routing.
Run 31 reads the top's global route on its own parasitics, in a session of
its own, on run 30's routed lane views. Run 32 gives the B0 edit session's
slack on the placement estimate, hold with B0's 10 ps of uncertainty.
Runs 33a and 33b read the top's global route on its own parasitics: 33a
with M4's signal RC in the tree stage, 33b (the flow's build) with the
platform's there and M4's from the repair stage on. Run 34 is the lane
rebuilt from an empty build folder and signed off. Run 35 is the top routed
by the current flow on run 34's lane, read on the final stage's own
extraction; its DRC column is the router's violations. Run 36 is the top
rebuilt from its tree stage on run 34's lane with the fixes traced on run
35, read at sign-off.

Run 37a is one ``make signoff`` from a clean clone of commit ``3f28eb9``
into an empty build folder, read at sign-off. Run 37b is the B0 ECO on the
databases of runs 34 and 36, read with B0's figures (10 ps hold
uncertainty): the lane at sign-off, whose DRC failed, and the top on its
final session's own extraction.

Run 38a is the lane built again from an empty build folder on another
host, equal to run 37a's lane in every final-stage figure, read at sign-off.
Run 38b is the top of the mended RTL (commit ``c82c27a``) on run 38a's lane,
read at its global-route stage, whose slack comes from its stage figures;
its detailed route had not ended when the row was written.

Run 39 is run 38b's top carried through its detailed route, routed ECO and
final stages in the same build folder, read at its final stage, whose
slack comes from the stage's own extraction; its DRC column is the
router's count. Run 39a is the B0 lane on run 38a's lane with the route's
rounds in sessions of their own, read at sign-off with B0's figures.

Run 40 is run 39's top judged by its whole sign-off run (failed: rtl, a
fault of the command, and clocks, a 62.6 ps clock transition at TT), with
its own checks and the A0 hand-off. Run 40a is the B0 lane with every
signal net routed again, read on its final session's own extraction with
B0's figures; its DRC column is that of the sign-off groups run on its
first round's database.

Run 41a is the lane built again from an empty build folder by the flow whose
clock slew repair reads the output pins that drive clock nets, read at
sign-off. Runs 41b and 41c are the B0 lane on run 41a's lane by
``make lane-b0-gds``, read at sign-off with B0's figures: 41b with the
mend buffer at its slow load, 41c with it half-way from the driver.
