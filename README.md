# Brume-RDC reticle comparator

Brume-RDC is the pellicle-transmission reticle comparator of an in-fab
reticle requalification inspector, implemented as a hierarchical ASAP7 block.
It registers rendered reference pixels to the transmitted-light image with a
sub-pixel offset, removes slow pellicle haze and transmission drift with a
per-lane gain grid, scales the difference by a pattern-class gain and runs
3x3 detection filters, emitting one 64-bit record per candidate defect. The
lane partition `rdc_lane` (a 256-pixel strip at 4 pixels per cycle, four
SRAMs) is placed 8 times under the top `rdc_top`, at 0.941 ns (1.0627 GHz) at
the SS corner.

![Routed top](runs/top_routed.png)

The routed top of run 16 with its eight lanes (M3 and above, from its GDS).
`runs/lane_routed.png` shows the routed lane of run 14, `runs/top_place.png`
the placed top of run 04e.

## Status

**The lane `rdc_lane` is signed off**: its whole `signoff run` ends
`SIGNOFF PASS` (run 14, commit `03250e7`), with its figures recorded in
`runs/signoff.csv`. It was routed again after a buffer ECO on its routed
extraction (one split data net, three long clock nets) and closed by a
threshold-swap ECO on the new route.

**The top `rdc_top` is not signed off.** Run 15 read its global route and
found why its routed timing had been far from its estimate: nets joining two
channels at mid-height, which the router can only take through a strip
(the register clock tree's upper levels among them), and long nets on M2
and M4. The flow now moves such nets' buffers into the strips, routes with
layers by resistance, reads the routed lane's views, has a channel west of
lane 0 and a power grid whose straps reach the first rail above the lanes.
Run 16 routed that database (flow of commit `342ff3d`, final stage of commit
`99284e2`) and had a `signoff run` on it, stopped at the end of its session
before DRC, levels, goals, faults and record were judged: setup -98.5 ps at
SS (287 endpoints) and hold -35.8 ps at FF (267, the `clk_axi`/`clk_core`
crossing bank), against -400.2 ps and -345.8 ps in run 12; clock transition
passes, and port skew misses on 4 of 889 port registers (111.7 ps at SS,
against 307.4 ps on 176 in run 12); data transition 31 pins over, up to
400 ps; IR drop VDD 2.70% and VSS 2.82% (VSS was 7.44%); one router marker
at lane 0's edge; and the RTL check fails on 1,353 configuration and
sequencer registers although the netlist is proved equal to the synthesized
one. Run 17 routed the next repair stage (late clock gates delayed, commit
`e8bba84`) with no router violation: setup -72.9 ps and hold -28.5 ps on
the flow's own extraction; it has not had a sign-off run. Every open item
stands in `signoff/pending` with its figure.

The RTL is frozen at commit `fb185c1` (specification, section 12). Each
figure below names its run, listed in `runs/runs.rst` with its record.

| Target                              | Specification            | Measured                          | Run            |
|-------------------------------------|--------------------------|-----------------------------------|----------------|
| Clock, `clk_core`                   | 1.06 GHz at SS           | 0.941 ns in every SDC             | constraints    |
| Throughput                          | 32 pixels/cycle, 34 Gpixel/s | 32.000 pixels/cycle (RTL and lane netlist) | signoff bench, 07 |
| Testbench, gate level               | every run passes         | 12 runs pass on the lane's synthesized and final netlists from 4 starts | 11 |
| Coverage (lines, branches)          | 90%                      | 99.8% and 99.5%                   | signoff coverage |
| Mutants, lane / top                 | 85% and 70%              | 96.7% and 95% / 86.7% and 95%     | signoff mutants |
| Lane sign-off                       | SIGNOFF PASS             | SIGNOFF PASS, 27 checks passed    | 14             |
| Lane setup at SS, routed            | 0 ps                     | +3.8 ps WNS, 0 TNS (met)          | 14             |
| Lane hold at FF, routed             | 0 ps                     | +1.7 ps (met)                     | 14             |
| Lane port-register skew             | 47.05 ps                 | 40.7 ps (met)                     | 14             |
| Lane data transition                | 150 ps                   | 144.9 ps at FF (met)              | 14             |
| Lane clock transition               | 60 ps                    | 40.1 ps at TT (sign-off), 51.3 ps at SS on every clock pin (own targets check) | 14 |
| Lane IR drop                        | 1.5%                     | VDD 1.08%, VSS 0.97%              | 14             |
| Lane DRC, LVS, router violations    | clean                    | clean, 0                          | 14             |
| Lane power (TT workload)            | reported                 | 46.88 mW                          | 14             |
| Lane utilization                    | 52%                      | 53.1% placed, 60.0% routed with repair and hold buffers | 05d, 14 |
| Top setup at SS, placed             | within 47 ps             | -41.9 ps WNS, -139.6 ps TNS       | 04e            |
| Top global route, its parasitics    | setup 0, hold 0          | -21.0 ps setup (48 endpoints), -3.7 ps hold, 2 transition misses (run 13g: -385.4 and -229.5 ps) | 15f |
| Top clock transition, routed        | 60 ps                    | 46.7 ps at SS (flow's extraction; run 12: 84.3 ps) | 16 |
| Top detailed route                  | 0 violations             | 1 (M6 spacing at lane 0's edge); run 17: 0 | 16, 17 |
| Top setup at SS, routed             | 0 ps                     | -98.5 ps WNS, 287 endpoints, -6.19 ns TNS (missed; run 17, flow's extraction: -72.9 ps) | 16, 17 |
| Top hold at FF, routed              | 0 ps                     | -35.8 ps, 267 endpoints, on the crossing bank (missed; run 17: -28.5 ps) | 16, 17 |
| Top port-register skew              | 47.05 ps                 | 111.7 ps at SS, 4 of 889 registers over (missed; run 12: 307.4 ps, 176) | 16 |
| Top data transition                 | 150 ps                   | 31 pins over at SS, worst 400 ps (missed; run 12: 131 pins, 1.31 ns) | 16 |
| Top IR drop                         | 1.5%                     | VDD 2.70%, VSS 2.82% (missed; run 12: 2.80% and 7.44%) | 16 |
| Top DRC, LVS                        | clean                    | LVS clean; DRC not finished when run 16's sign-off run was stopped (clean in run 12) | 16, 12 |
| Top RTL against netlist             | matches                  | 1,353 of 11,770 registers differ (open); netlist proved equal to the synthesized one | 16 |
| Top power (TT workload)             | reported                 | power check passes; figure not written, run stopped (run 12: 397.3 mW) | 16, 12 |
| Top channels                        | at most 10 um            | 8.0 um, one of them west of lane 0 | 15d           |
| Lane cells (estimate 26,000)        | planned size             | 46,998 synthesized, 61,830 routed | 14             |
| Top cells of its own (estimate 14,000) | planned size          | 27,945 synthesized, 58,974 routed (run 17: 59,965) | 01, 16, 17 |
| Die outlines                        | from 52% lane utilization | lane 112.212 x 158.220 um (17,754 um2), top 991.926 x 199.530 um (197,919 um2) | 05d, 15d |
| B0 ECO (10 ps hold, 100 ps slew)    | within 4% of cells       | not built                         | open           |

## Closed and open

Closed: the specification, interface and review (`doc/`), the RTL of both
levels (frozen), the testbench and reference model, coverage and mutants in
CI, constraints of both modes, the lane from synthesis to GDS and its
sign-off (scan, floorplan, power grid, placement, clock tree with SRAM clock
buffers and leaf balancing, global and detailed route, a buffer ECO on the
routed extraction, fill, extraction, a threshold-swap ECO, GDS, views in
three corners written one corner a session; `SIGNOFF PASS`, run 14), the
top's floorplan and placement within the placed target, the top's clock
trees with lane feeds balanced to the lanes' insertion and the `clk_axi`
twin trunk, and the own checks: scan shift, four-state reset (passes on the
RTL), targets and flat timing, each with faulty cases. On the routed lane
(run 14) scan shift passes (13 passed, 0 failed) and every target passes,
clock transition included.

Open, all at the top (run 16, whole sign-off run): setup -98.5 ps at SS
(two sequencer registers, the image skid's entry gates of slice 0), hold
-35.8 ps at FF on the `clk_axi`/`clk_core` crossing bank, whose twin trunk no
longer tracks once routed (R7), data transition on one chain of repeaters
(up to 400 ps), static IR drop at the lanes' centres (VDD 2.70%, VSS 2.82%,
against 1.5%), one router marker at lane 0's edge, and the RTL check (1,353
registers, the configuration path to the lanes and the sequencer, whose
cause was not read). Run 17 routed a later repair stage cleanly but has not
been signed off. Flat timing across the hierarchy, the targets check and
scan shift were last run on run 12. The B0 ECO is not built.

Known weaknesses: the flat-timing check counts outputs that drive no net
(the tree builder's dummy loads) as unannotated drivers, so its annotation
item fails in every session (runs/run12). The detailed router here cannot
route a few changed nets alone on a routed block (runs/run08, run14), so
the routed buffer ECO routes the whole block again on its guides (about an
hour for the lane). Repairs on the global route's own parasitics stopped on
EST-0104, crashed the incremental global router (runs/run10), did not finish
a first pass of `repair_design` in an hour (runs/run13) and made no progress
in `repair_timing` before stopping on GRT-0228 (runs/run15), so the top is
repaired on the placement estimate, which since run 15 reads worse than its
global route. The top's routed hold is 25 to 30 ps worse than its global
route's (runs/run16). `clk_axi`'s leaves are balanced at SS only. Top mutant
survivors and those the ports cannot show are listed in
`doc/verification.rst`. The top's image skid buffers and candidate transport
make its own logic twice the estimate.

## Tools

The project needs the sign-off command `signoff`, installed on the machine,
which judges every level against `signoff/*.limits.toml`. It also uses
OpenROAD, Yosys (with its built-in `read_slang`), Verilator, Icarus Verilog,
KLayout and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, all
used in place.

## Test

    make ci

This runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the floorplan check cases, the lane flow through global and legal
placement, the floorplan and scan check on the placed lane, `signoff run
--early` on the placed lane and on the synthesized top (after the placed
lane's views are written), and prints `ci: N passed, N failed`. It takes
about 25 minutes, most of it in the mutant runs and the lane placement; the
last run in a fresh clone, at commit `99284e2`, ended `ci: 10 passed, 0
failed` after 47 minutes at low priority beside a sign-off run and a
detailed route (19 minutes alone, at commit `fcf2544`).
`.ci/run` installs what it needs and calls it.

## Build

`build/` may be a link to a cache folder. Each stage saves a database under
`build/<block>/` and runs again only when the content of its inputs changes.
The final stage comes in two: `6_1_fill` places fillers and extracts the
routed database, and `6_final` runs the block's threshold-swap ECO
(`flow/<block>/eco.tcl`, none at the top) on that extraction.

    make lane-gds         # rdc_lane: synthesis to GDS
    make lane-routed-image top-routed-image   # pictures of the final GDS
    make lane-abstract    # routed lane's LEF and Liberty (SS, TT, FF), one corner a session
    make top-gds          # rdc_top with eight lanes, to GDS
    make signoff          # both levels to GDS, both sign-off runs, the own checks
    make -k checks        # scan shift, four-state reset, targets, flat timing

The own checks and their faulty cases are listed in `doc/verification.rst`,
section 5 (`make checks-cases`).

## Layout

| Folder         | Content                                                    |
|----------------|------------------------------------------------------------|
| `rtl/`         | SystemVerilog RTL, one module per file; `rtl/models/` SRAM models |
| `tb/`          | testbench, reference model and the four-state reset bench  |
| `doc/`         | specification, interface, constraints, verification, review |
| `constraints/` | SDC by level and mode                                      |
| `flow/`        | Tcl flow: synthesis, scan, floorplan, power grid, placement, clock tree, route, final, views |
| `signoff/`     | sign-off configurations, locked limits, open items         |
| `scripts/`     | the project's own checks                                   |
| `runs/`        | run table, run records, layout pictures; `signoff.csv`, the recorded sign-off figures written by `signoff run --record` |
| `tests/cases/` | inputs of the project's own check cases                    |
