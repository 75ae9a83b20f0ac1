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

The routed lane (M3 and above, from its GDS). `runs/top_routed.png` shows the
routed top with its eight lanes, `runs/top_place.png` the placed top.

## Status

The lane is routed to GDS and closed by a threshold-swap ECO on its routed
database (run 11): its whole `signoff run` passes setup, hold, port skew,
clocks, DRC, LVS, equivalence and gate-level simulation, and stays open on
one item, data transition on six pins of one 37-load net (151.9 ps at FF
against 150 ps), which needs a routed ECO. The top is routed to GDS with
no router violation and has had a whole `signoff run` (run 12): DRC, LVS,
equivalence, gate-level simulation, routing, grid and the SDC checks pass,
and it is far from closed on setup (-400.2 ps at SS), hold (-345.8 ps at
FF), port skew (307 ps), clock and data transition and IR drop (VSS 7.44%).
**The design is not signed off.** Every open item stands in
`signoff/pending` with its figure.

The RTL is frozen at commit `fb185c1` (specification, section 12). The lane
figures come from run 11 (routed in run 07, ECO at commit `f4a6bcd`), the
top figures from run 04e (placement), run 10 (tree stage and global
route, commit `6ac8543`) and run 12 (detailed route of that global route,
final stage and sign-off run at commit `830c9ec`), all listed in
`runs/runs.rst`.

| Target                              | Specification            | Measured                          | Run            |
|-------------------------------------|--------------------------|-----------------------------------|----------------|
| Clock, `clk_core`                   | 1.06 GHz at SS           | 0.941 ns in every SDC             | constraints    |
| Throughput                          | 32 pixels/cycle, 34 Gpixel/s | 32.000 pixels/cycle (RTL and lane netlist) | signoff bench, 07 |
| Testbench, gate level               | every run passes         | 12 runs pass on the lane's synthesized and final netlists from 4 starts | 11 |
| Coverage (lines, branches)          | 90%                      | 99.8% and 99.5%                   | signoff coverage |
| Mutants, lane / top                 | 85% and 70%              | 96.7% and 95% / 86.7% and 95%     | signoff mutants |
| Lane setup at SS, routed            | 0 ps                     | +3.7 ps WNS, 0 TNS (met)                  | 11             |
| Lane hold at FF, routed             | 0 ps                     | +1.4 ps (met)                   | 11             |
| Lane port-register skew             | 47.05 ps                 | within the limit (sign-off clocks check passes; 40.2 ps after the mean on the flow's reading) | 11 |
| Lane data transition                | 150 ps                   | 151.9 ps at FF on 6 pins of one net (missed) | 11     |
| Lane clock transition               | 60 ps                    | sign-off clocks check passes; 89.4 ps at one split buffer's input (own targets check, missed) | 11 |
| Lane IR drop                        | 1.5%                     | 1.08%                             | 11             |
| Lane DRC, LVS, router violations    | clean                    | clean, 0                          | 11             |
| Lane utilization                    | 52%                      | 53.0% placed, 60.0% routed with repair and hold buffers | 05d, 07 |
| Top setup at SS, placed             | within 47 ps             | -41.9 ps WNS, -139.6 ps TNS       | 04e            |
| Top after its tree stage            | setup 0, hold 0          | -170.6 ps setup, -90.7 ps hold (open) | 10a       |
| Top clock transition, tree stage    | 60 ps                    | 51.2 ps at SS (run 06: 119.0 ps)  | 10a            |
| Top global route overflow           | 0                        | 0                                 | 10b            |
| Top detailed route                  | 0 violations             | 0                                 | 12             |
| Top setup at SS, routed             | 0 ps                     | -400.2 ps WNS, 416 endpoints (missed) | 12         |
| Top hold at FF, routed              | 0 ps                     | -345.8 ps, 1,500 endpoints (missed) | 12           |
| Top port-register skew              | 47.05 ps                 | 307.4 ps (missed)                 | 12             |
| Top IR drop                         | 1.5%                     | VDD 2.80%, VSS 7.44% (missed)     | 12             |
| Top DRC, LVS                        | clean                    | clean                             | 12             |
| Top power (TT workload)             | reported                 | 397.3 mW                          | 12             |
| Top channels                        | at most 10 um            | 8.03 um                           | 04e            |
| Lane cells (estimate 26,000)        | planned size             | 46,998 synthesized, 61,826 routed | 07             |
| Top cells of its own (estimate 14,000) | planned size          | 27,945 synthesized, 60,044 after the tree stage | 01, 10a |
| Die outlines                        | from 52% lane utilization | lane 112.212 x 158.220 um (17,754 um2), top 983.934 x 199.530 um (196,324 um2) | 05d, 04e |
| B0 ECO (10 ps hold, 100 ps slew)    | within 4% of cells       | not built                         | open           |

## Closed and open

Closed: the specification, interface and review (`doc/`), the RTL of both
levels (frozen), the testbench and reference model, coverage and mutants in
CI, constraints of both modes, the flow from synthesis to GDS for the lane
(scan, floorplan, power grid, placement, clock tree with SRAM clock buffers
and leaf balancing, global and detailed route, fill, extraction, GDS, views
in three corners written one corner a session), the lane's whole sign-off run
with the checks listed above, the top's floorplan and placement within the
placed target, the top's clock trees with lane feeds balanced to the lanes'
insertion and the `clk_axi` twin trunk, and the own checks: scan shift,
four-state reset (passes on the RTL), targets and flat timing, each with
faulty cases. Scan shift passes on the routed lane's netlist (runs/run11).

Open: the lane's data transition on one net (151.9 ps at FF), and the
clock transition at one clock-slew split buffer's input that the own
targets check finds (89.4 ps, runs/run11); the
top's timing: after its tree stage setup -170.6 ps (the sequencer's
lane-gate enables and the image skid entry gates of slices 0 and 1) and
hold -90.7 ps (a group of `u_halo` registers behind a distant clock buffer,
runs/run10), and once routed -400.2 ps and -345.8 ps at sign-off, with port
skew 307 ps at the core reset synchronizer, clock transition 78.7 ps in
`u_halo`, data transition up to 1.31 ns on long halo and transport nets and
static IR drop of 2.80% (VDD) and 7.44% (VSS) (runs/run12);
the top's own
cell count (60,044 after the tree stage, against 42,000), most of it hold
buffers on scan hops; flat timing across the hierarchy, which fails with
the top (setup -400.2 ps at SS, hold -357.2 ps at FF, runs/run12); the B0
ECO. The scan shift check passes on the routed top (lanes as stubs).

Known weaknesses: the flat-timing check counts outputs that drive no net
(the tree builder's dummy loads) as unannotated drivers, so its annotation
item fails in every session (runs/run12). An ECO round with new or resized cells on the routed lane
could not be routed incrementally (the detailed router took up every net
again, runs/run08), so the routed lane is closed by threshold swaps only
(run 11), which cannot split a net. At the top, global-route
repairs stopped on EST-0104 or crashed the incremental global router, so the
top is repaired only in its tree stage, on the placement estimate
(runs/run10). `clk_axi`'s leaves are balanced at SS only. The lane's
databases before global route were made with the earlier form of the
clock-slew repair (one split buffer a net, resized in the database), and
its run 11 ECO ran on the run 07 route; a rebuild from this commit runs the
present clock-slew repair and global-route edits and routes the lane again,
so its figures will differ from run 11's. Top mutant survivors and
those the ports cannot show are listed in `doc/verification.rst`. The top's
image skid buffers and candidate transport make its own logic twice the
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
last run in a fresh clone, at commit `830c9ec`, took 18 minutes and ended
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
| `runs/`        | run table, run records, layout pictures                    |
| `tests/cases/` | inputs of the project's own check cases                    |
