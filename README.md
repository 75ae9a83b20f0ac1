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

The routed top of run 37a: each lane drawn as its outline and contents, with
the top's own M3 to M6 wires in the strips north and south of the lane row,
the channels between lanes and the east region (`make top-routed-image`).

## Status

A0's figures come from run 37a: one `make signoff` from a clean clone of
commit `3f28eb9` into an empty build folder, which built both levels to
GDS, ran both sign-off runs and the own checks (`runs/run37_clean_signoff.rst`).
B0's figures come from run 37b, the B0 stage on the databases of runs 34 and
36 (the same A0 lane netlist as run 37a), with part of its sessions run by
hand. The history of earlier runs is in `runs/`, with a row each in
`runs/runs.rst`.

| Level and revision | Database | Sign-off |
|--------------------|----------|----------|
| `rdc_lane` A0 | run 37a | `SIGNOFF PASS`, 28 passed (the lock check is N/A without the lock folder) |
| `rdc_top` A0 | run 37a, on run 37a's lane | `SIGNOFF PASS`, 29 passed (the lock check is N/A without the lock folder) |
| `rdc_lane` B0 | run 37b, on run 34's lane | `SIGNOFF FAIL`: layout (drc, routing rules, GDS shapes); timing, transition and frozen items pass |
| `rdc_top` B0 | run 37b, on run 36's top | not run; its flow figures miss hold at FF and 4 transition pins |

Closed:

* the specification, interface, constraints, verification and integration
  notes (`doc/`), the frozen RTL of both levels (commit `fb185c1`), the
  testbench, coverage and mutants in CI;
* A0 of both levels from one clean `make signoff` (run 37a): the lane
  (setup +3.5 ps at SS, hold +1.6 ps at FF) and the top (setup +3.5 ps,
  hold +0.1 ps at FF, every data transition under 150 ps and every clock
  pin under 60 ps) pass sign-off and the record check, with the lane's
  scan shift (13 passed) and targets (6 passed), the top's
  `make check-regsim` (5 passed), the four-state reset check, the top's scan shift through
  all 56 chains with netlist lanes (114 passed), its targets (7 passed) and
  flat timing across the hierarchy (10 passed: setup +2.1 ps at SS, hold
  +0.1 ps at FF in both modes);
* B0's timing on the lane: the routed B0 lane reads setup +3.5 ps at SS,
  hold +0.9 ps at FF with B0's 10 ps, no data pin over 100 ps and 737 cells
  disturbed (1.22%), and its sign-off slack, electrical and frozen checks
  pass (run 37b).

Open (each in `signoff/pending` with its figure and cause, and in
`doc/design_review.rst`):

* the top's hold buffers, 6.07% of its cell area (7,329 cells, 534.3 um2)
  against the A0 target of 6.0%, as in run 36 (run 37a);
* the wall time of A0 in `make signoff`, 6 h 23 min (build/signoff/wall_time.txt
  of run 37a) against the 6 hours asked, with the B0 sessions of run 37b
  beside it on the same machine (the top's detailed route took 102.1 min
  against 79.9 in run 36);
* B0's layout: the route of the touched nets, with every other net held as
  special wires, leaves corner-spacing and via-enclosure violations that the
  router does not report, and routes again the clock nets whose M1 or M2
  wires cross ECO cells; the B0 lane fails sign-off on them (run 37b);
* the B0 top: hold at FF on two port inputs whose registers the frozen A0
  tree clocks about 60 ps after the port budgets' reference (-5.3 and
  -1.2 ps), and 4 data pins at up to 101.7 ps; its sign-off run was not made;
* B0 in one clean `make signoff` (its steps in run 37a were stopped), the B0
  hand-off (`make handoff-b0`) and release 1.0.

| Target                              | Specification            | Measured                          | Run    |
|-------------------------------------|--------------------------|-----------------------------------|--------|
| Clock, `clk_core`                   | 1.06 GHz at SS           | 0.941 ns in every SDC             | constraints |
| Throughput                          | 32 pixels/cycle          | 32.000 pixels/cycle, 34.006 Gpixel/s | sign-off bench, 37a |
| Coverage (lines, branches)          | 90%                      | 100% and 100% (lane bench), 99.8% and 99.5% (top bench) | 37a |
| Lane setup at SS / hold at FF       | 0 ps                     | +3.5 ps / +1.6 ps                 | 37a    |
| Lane port-register skew at SS       | 47.05 ps                 | 35.6 ps                           | 37a    |
| Lane clock transition               | 60 ps                    | 46.5 ps                           | 37a    |
| Lane IR drop                        | 1.5%                     | 1.08%                             | 37a    |
| Lane DRC, LVS, router violations    | clean                    | clean                             | 37a    |
| Lane cells / power                  | n/a                      | 60,266 cells, 8,895.8 um2, 46.09 mW | 37a  |
| Top setup at SS / hold at FF        | 0 ps                     | +3.5 ps / +0.1 ps                 | 37a    |
| Top data transition                 | 150 ps                   | 138.7 ps (SS)                     | 37a    |
| Top clock transition                | 60 ps                    | 43.1 ps                           | 37a    |
| Top IR drop                         | 1.5%                     | 1.388%                            | 37a    |
| Top DRC, LVS, routing rules         | clean                    | clean                             | 37a    |
| Top cells / power                   | n/a                      | 55,045 cells, 8,799.3 um2, 392.75 mW | 37a |
| Top hold buffers                    | 6.0% in A0, under 8% in B0 | 6.07% of cell area (missed in A0) | 37a    |
| Flat timing, both modes, SS and FF  | 0 ps                     | setup +2.1 ps, hold +0.1 ps (10 passed) | 37a    |
| B0 load on A0 (10 ps hold, 100 ps)  | at most 4% of cells      | lane 648 cells (1.08%), top 1,219 cells (2.21%), estimated; 2 top hold endpoints without setup room | 37a |
| `make signoff` wall time, A0        | 6 h                      | 6 h 23 min (missed)               | 37a    |
| Die area, lane / top                | 17,754.2 / 197,919 um2   | 17,754 / 197,919 um2              | 37a    |
| B0 lane setup at SS / hold at FF    | 0 ps, with 10 ps hold uncertainty | +3.5 ps / +0.9 ps        | 37b    |
| B0 lane data transition             | 100 ps                   | no pin over                       | 37b    |
| B0 lane cells disturbed             | at most 4%               | 737 (1.22%)                       | 37b    |
| B0 lane hold buffers                | under 8%                 | 5.52%                             | 37b    |
| B0 lane layout                      | clean                    | fails: M2/M3 corner spacing, V1 enclosure, 10 shapes missing from the GDS | 37b |
| B0 top setup at SS / hold at FF     | 0 ps, with 10 ps hold uncertainty | +3.1 ps / -5.3 ps (2 endpoints) | 37b |
| B0 top data transition              | 100 ps                   | 101.7 ps (4 pins)                 | 37b    |
| B0 top cells disturbed / hold buffers | 4% / 8%                | 905 (1.64%) / 6.22%               | 37b    |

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
