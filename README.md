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

![Routed lane](runs/lane_routed.png)

The routed lane of run 14 (M3 and above, from its GDS). `runs/top_routed.png`
shows the routed top of run 12 with its eight lanes, `runs/top_place.png`
the placed top.

## Status

**The lane `rdc_lane` is signed off**: its whole `signoff run` ends
`SIGNOFF PASS` (run 14, commit `03250e7`), with its figures recorded in
`runs/signoff.csv`. It was routed again after a buffer ECO on its routed
extraction (one split data net, three long clock nets) and closed by a
threshold-swap ECO on the new route.

**The top `rdc_top` is not signed off.** It was routed to GDS with no
router violation and had a whole `signoff run` in run 12 (commit
`830c9ec`, on the run 11 lane): DRC, LVS, equivalence, gate-level
simulation, routing, grid and the SDC checks pass, and it is far from
closed on setup (-400.2 ps at SS), hold (-345.8 ps at FF), port skew
(307 ps), clock and data transition and IR drop (VSS 7.44%). Run 13
found the tree builder's far sinks behind the worst misses and rebuilt the
top's tree stage (far sinks, balancing ahead of clock gates, scan chains by
leaf, repeaters every 80 um): hold is met there and setup is -129.5 ps on
the placement estimate (run 13g), but timed on its global route's
parasitics the same database reads -385.4 ps and -229.5 ps, so the top's
repairs still have to see its long, detoured nets before it is routed
again. Every open item stands in `signoff/pending` with its figure.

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
| Top after its tree stage            | setup 0, hold 0          | -129.5 ps setup, hold met, 9,811 hold buffers (placement estimate) | 13g |
| Top global route, its parasitics    | setup 0, hold 0          | -385.4 ps setup, -229.5 ps hold, 142 transition misses (open) | 13g |
| Top clock transition, tree stage    | 60 ps                    | 53.0 ps at SS (run 06: 119.0 ps)  | 13g            |
| Top global route overflow           | 0                        | 0                                 | 13g            |
| Top detailed route                  | 0 violations             | 0                                 | 12             |
| Top setup at SS, routed             | 0 ps                     | -400.2 ps WNS, 416 endpoints (missed) | 12         |
| Top hold at FF, routed              | 0 ps                     | -345.8 ps, 1,500 endpoints (missed) | 12           |
| Top port-register skew              | 47.05 ps                 | 307.4 ps (missed)                 | 12             |
| Top IR drop                         | 1.5%                     | VDD 2.80%, VSS 7.44% (missed)     | 12             |
| Top DRC, LVS                        | clean                    | clean                             | 12             |
| Top power (TT workload)             | reported                 | 397.3 mW                          | 12             |
| Top channels                        | at most 10 um            | 8.03 um                           | 04e            |
| Lane cells (estimate 26,000)        | planned size             | 46,998 synthesized, 61,830 routed | 14             |
| Top cells of its own (estimate 14,000) | planned size          | 27,945 synthesized, 53,976 after the tree stage | 01, 13g |
| Die outlines                        | from 52% lane utilization | lane 112.212 x 158.220 um (17,754 um2), top 983.934 x 199.530 um (196,324 um2) | 05d, 04e |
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

Open, all at the top: its timing and the items that follow from it. Run 12
(routed, signed off on the run 11 lane) missed setup by 400.2 ps and hold by
345.8 ps, port skew (307.4 ps against 47.05 ps), clock transition (78.7 ps in `u_halo`), data
transition (up to 1.31 ns on long halo and transport nets) and static IR
drop (VDD 2.80%, VSS 7.44%); flat timing across the hierarchy fails with it
(setup -400.2 ps, hold -357.2 ps). Run 13 mended the cause of the worst
misses in the tree stage (sinks hung on leaves 120 um away) and most hold
buffers (scan chains regrouped by leaf), but clock-gate enables still
miss setup there (a gate is clocked about 110 ps before its registers and
its enable crosses about 700 um of the die), and the global route's
parasitics read -385.4 ps and -229.5 ps on the same database (run 13g). The top has
not been routed since, so its IR drop and sign-off stand at run 12's. The
B0 ECO is not built.

Known weaknesses: the flat-timing check counts outputs that drive no net
(the tree builder's dummy loads) as unannotated drivers, so its annotation
item fails in every session (runs/run12). The detailed router here cannot
route a few changed nets alone on a routed block (runs/run08, run14), so
the routed buffer ECO routes the whole block again on its guides (about an
hour for the lane). At the top, repairs at global route on its own
parasitics stopped on EST-0104 or crashed the incremental global router
(runs/run10), and a trial of `repair_design` on them had not finished its
first pass after an hour (runs/run13), so the top is repaired in its tree
stage on the placement estimate, which is 370 ps optimistic there.
`clk_axi`'s leaves are balanced at SS only. Top mutant survivors and those
the ports cannot show are listed in `doc/verification.rst`. The top's image
skid buffers and candidate transport make its own logic twice the
estimate.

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
last run in a fresh clone, at commit `fcf2544`, took 19 minutes and ended
`ci: 10 passed, 0 failed`.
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
