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

The routed top of run 36: each lane drawn as its outline and contents, with
the top's own M3 to M6 wires in the strips north and south of the lane row,
the channels between lanes and the east region (`make top-routed-image`).

## Status

Figures come from the runs named, each with its record in `runs/` and a row
in `runs/runs.rst`; the history of earlier runs is there too.

| Level and revision | Database | Sign-off |
|--------------------|----------|----------|
| `rdc_lane` A0 | run 34: built from an empty build folder; every lane stage input as at commit `604ed0c` and unchanged since | `SIGNOFF PASS`, 29 passed, recorded in `runs/signoff.csv` |
| `rdc_top` A0 | run 36: every stage's inputs as at commit `b5cd361`, on run 34's lane; the tree stage on built at `4d603b0` and the final stage at `b5cd361` | `SIGNOFF PASS`, 29 passed, recorded in `runs/signoff.csv` |
| `rdc_lane` B0 | the ECO on run 34 (694 cells, 1.15%), its touched nets routed alone in 58.0 min with one M3 short left; setup -14.9 ps at SS, hold -4.7 ps at FF (run 36) | not signed off |
| `rdc_top` B0 | not built | not run |

Closed:

* the specification, interface, constraints, verification and integration
  notes (`doc/`), the frozen RTL of both levels (commit `fb185c1`), the
  testbench, coverage and mutants in CI;
* the lane: signed off from an empty build folder (run 34), its scan shift
  (13 passed) and targets (6 passed: every clock pin 48.0 ps at FF, IR
  1.08%) checks on that build;
* the top A0 (run 36): signed off on one detailed route, after which the
  routed ECO stage had nothing to mend; setup +5.7 ps at SS, hold +0.3 ps at FF, every
  data transition under 150 ps and every clock pin under 60 ps. Flat timing
  across the hierarchy (10 passed: setup +5.7 ps, hold +0.3 ps at FF in
  both modes), the targets check (7 passed), the top's scan shift through
  all 56 chains with netlist lanes (114 passed) and `make check-regsim`
  (5 passed) pass on it.

Open (each in `signoff/pending` with its figure and cause, and in
`doc/design_review.rst`):

* B0 at both levels: the lane's route of the touched nets alone, with
  every other net held as fixed wires and A0's stored access points
  destroyed (commit `9b4e1e6`), runs to its end in 58.0 min but leaves one
  M3 short, and the routed B0 lane misses setup at SS (-14.9 ps), hold at
  FF (-4.7 ps, 8 endpoints) and 8 transition pins at B0's figures (run 36,
  stage sessions run by hand); the top's B0 is not built, nor the B0
  hand-off;
* the top's hold buffers, 6.07% of its cell area against the A0 target of
  6.0% (run 36);
* B0's load counted on the final A0 databases fits (lane 1.07%, top 2.25%
  of their cells against 4%), but five of the top's B0 hold endpoints at
  FF (port inputs of `u_ingress`) have no setup room for a delay cell
  (`make b0-load`, run 36);
* one `make signoff` from a clean checkout of one commit, which has not
  been run end to end; the top of run 36 was built in two steps (the tree
  stage on at `4d603b0`, the final stage again at `b5cd361`).

| Target                              | Specification            | Measured                          | Run    |
|-------------------------------------|--------------------------|-----------------------------------|--------|
| Clock, `clk_core`                   | 1.06 GHz at SS           | 0.941 ns in every SDC             | constraints |
| Throughput                          | 32 pixels/cycle          | 32.000 pixels/cycle, 34.006 Gpixel/s | sign-off bench, run 34 |
| Coverage (lines, branches)          | 90%                      | 99.8% and 99.5%                   | sign-off coverage |
| Lane setup at SS / hold at FF       | 0 ps                     | +3.5 ps / +1.6 ps                 | 34     |
| Lane port-register skew at SS       | 47.05 ps                 | 35.6 ps                           | 30 (same database as 34) |
| Lane data / clock transition        | 150 ps / 60 ps           | 148.4 ps (FF) / 52.1 ps (SS, every clock pin) | 30 (same database as 34) |
| Lane IR drop                        | 1.5%                     | 1.08%                             | 34     |
| Lane DRC, LVS, router violations    | clean                    | clean                             | 34     |
| Lane cells / power                  | n/a                      | 60,266 cells, 8,895.8 um2, 46.09 mW | 34   |
| Top setup at SS / hold at FF        | 0 ps                     | +5.7 ps / +0.3 ps                 | 36     |
| Flat timing, both modes, SS and FF  | 0 ps                     | setup +5.7 ps, hold +0.3 ps (10 passed) | 36 |
| Top data transition                 | 150 ps                   | 142.6 ps (SS)                     | 36     |
| Top clock transition                | 60 ps                    | 43.2 ps at TT on register clock pins; 55.6 ps at SS on every clock pin | 36 |
| Top IR drop                         | 1.5%                     | VDD 1.380%, VSS 1.388%            | 36     |
| Top DRC, LVS                        | clean                    | clean                             | 36     |
| Top routing rules                   | clean                    | clean                             | 36     |
| Top cells / power                   | n/a                      | 55,046 cells, 8,799.5 um2, 392.77 mW | 36 |
| Top hold buffers                    | 6.0% in A0, under 8% in B0 | 6.07% of cell area (missed in A0) | 36     |
| B0 load on A0 (10 ps hold, 100 ps)  | at most 4% of cells      | lane 644 cells (1.07%), top 1,238 cells (2.25%), estimated; 5 top hold endpoints without setup room | 36 |
| Die area, lane / top                | 17,754.2 / 197,919 um2   | 17,754 / 197,920 um2              | 34, 36 |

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
last run in a fresh clone, at commit `3c34891`, ended `ci: 10 passed, 0
failed` after 22 minutes at low priority beside a sign-off run.
`.ci/run` installs what it needs and calls it.

## Build

`build/` may be a link to a cache folder. Each stage saves a database under
`build/<block>/` and runs again only when the content of its inputs changes.
The top's global-route stage ends with a session that gives the data
loads that the global route's parasitics read over 115 ps a repeater, one
for each cluster of a net's slow loads (`flow/rdc_top/grt_slew.tcl`). After the detailed route, `5_3_eco` adds buffers for transitions that only
the routed extraction shows and, if it adds any, routes the block again on
its guides; with
nothing to mend it passes the routed database on unchanged
(`flow/common/route_eco.tcl` for the lane, `flow/rdc_top/route_eco.tcl` for
the top). The final stage comes in two: `6_1_fill` places fillers and
extracts the routed database, and `6_final` runs the block's threshold-swap
ECO (`flow/<block>/eco.tcl`) on that extraction; at the top it also divides
the M8 and M9 supply straps (`flow/rdc_top/grid.tcl`). Each stage's wall
time and peak memory go to `build/<block>/logs/stages.txt`.

    make lane-gds         # rdc_lane: synthesis to GDS
    make lane-routed-image top-routed-image   # pictures of the final GDS
    make lane-abstract    # routed lane's LEF and Liberty (SS, TT, FF), one corner a session
    make top-gds          # rdc_top with eight lanes, to GDS
    make signoff          # A0 and B0 of both levels to GDS, the four sign-off runs, the own checks
    make handoff          # A0 and B0 hand-off views under build/handoff (doc/integration.rst)
    make -k checks        # scan shift, four-state reset, targets, flat timing, RTL against netlist

`make signoff` is one make over a graph of steps (`mk/signoff.mk`): each
sign-off run and own check starts once its inputs are built, A0's checks
beside the top's sign-off run, and B0's sessions at a lower priority beside
A0, its lane once the A0 top is routed. A failing step does not stop the
others; the steps' verdicts go to `build/signoff/steps.txt`, and the wall
times of A0 (to its last check) and of the whole pass to
`build/signoff/wall_time.txt`.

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
