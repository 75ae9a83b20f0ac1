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

The routed top of run 35: each lane drawn as its outline, with the top's own
M3 to M6 wires in the strips north and south of the lane row, the channels
between lanes and the east region (`make top-routed-image`).

## Status

Figures come from the runs named, each with its record in `runs/` and a row
in `runs/runs.rst`; the history of earlier runs is there too.

| Level and revision | Database | Sign-off |
|--------------------|----------|----------|
| `rdc_lane` A0 | run 34: built from an empty build folder; every lane stage input as at commit `604ed0c` and unchanged since | `SIGNOFF PASS`, 29 passed, recorded in `runs/signoff.csv` |
| `rdc_top` A0 | run 35: the current flow on run 34's lane, to GDS, commit `193f6e1` | `SIGNOFF FAIL`, 25 passed: hold at FF -7.8 ps (34 endpoints), data transition 152.5 ps (6 pins), clock transition 62.9 ps at TT (5 pins), one M3 spacing violation; each in `signoff/pending` |
| `rdc_lane` B0 | the ECO on run 34 (694 cells, 1.15%), routed again whole | not signed off |
| `rdc_top` B0 | not built | not run |

Closed:

* the specification, interface, constraints, verification and integration
  notes (`doc/`), the frozen RTL of both levels (commit `fb185c1`), the
  testbench, coverage and mutants in CI;
* the lane: signed off from an empty build folder (run 34), its scan shift
  (13 passed) and targets (6 passed: every clock pin 48.0 ps at FF, IR
  1.08%) checks on that build;
* the top's estimate against its global route (run 33): M4's signal RC from
  the repair stage on, the core reset launched from the head of its leaf's
  skew chain, and repeaters for data nets that the global route makes slow
  (42 loads over 130 ps) before the detailed route. On its global route's
  parasitics the top then meets hold at FF (+1.6 ps) and misses setup by
  37.4 ps on 194 endpoints (run 33b), left to the routed extraction and the
  final stage's threshold swaps;
* the top to GDS by the current flow without a second route (run 35): the
  routed ECO stage leaves a slow net with a faster driver twin to the final
  stage, whose swaps meet setup (+3.8 ps at SS) and hold at SS; sign-off's
  RTL check, DRC, LVS, equivalence, crossings and gate simulation pass on
  it, and `make check-regsim` (5 passed) and the top's scan shift through
  all 56 chains with netlist lanes (114 passed) pass.

Open (each in `signoff/pending` with its figure and cause, and in
`doc/design_review.rst`):

* the top A0 on the current flow (run 35's sign-off): hold at FF -7.8 ps
  on `u_halo` into lane 2's halo inputs, data transition 152.5 ps on 6
  loads of one lane-7 merge-link net, clock transition 62.9 ps at TT on 5
  register clock pins, and one M3 corner-spacing violation;
* flat timing across the hierarchy on run 35: setup met at SS, hold -5.9 ps
  at FF and -1.7 ps at SS; the top's targets check (clock transition, as
  in sign-off); the B0 load counted on the top's final A0;
* B0: the lane's ECO is routed by a whole route on its guides, since the
  router diverged on the touched nets alone (run 34: 832,365 violations at
  60% of its first iteration); the top's B0 is not built;
* one `make signoff` from a clean checkout of one commit, which has not
  been run end to end.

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
| Top setup at SS / hold at FF        | 0 ps                     | +3.7 ps / -7.8 ps (missed, 34 endpoints) | 35 |
| Top data transition                 | 150 ps                   | 152.5 ps on 6 pins at FF (missed) | 35     |
| Top clock transition                | 60 ps                    | 62.9 ps at TT on 5 register clock pins (missed); 54.2 ps at the tree stage | 35, 33b |
| Top IR drop                         | 1.5%                     | VDD 1.380%, VSS 1.387%            | 35     |
| Top DRC, LVS                        | clean                    | clean                             | 35     |
| Top routing rules                   | clean                    | 1 M3 corner-spacing violation (missed) | 35 |
| Top cells / power                   | n/a                      | 53,633 cells, 8,688.0 um2, 392.41 mW | 35 |
| Top hold buffers                    | 6.0% in A0, under 8% in B0 | 6,454 inserted at the tree stage; 10.2% of cell area in run 22 (missed) | 33b, 22 |
| B0 load on A0 (10 ps hold, 100 ps)  | at most 4% of cells      | lane 694 cells (1.15%); top not counted on the current flow | 34 |
| Die area, lane / top                | 17,754.2 / 197,919 um2   | 17,754 / 197,920 um2              | 34, 35 |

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
The top's global-route stage ends with a session that puts a buffer
half-way to each data load that the global route's parasitics read over
130 ps (`flow/rdc_top/grt_slew.tcl`). After the detailed route, `5_3_eco` adds buffers for transitions that only
the routed extraction shows and, if it adds any, routes the block again on
its guides (the router here has not routed an ECO's nets alone, runs 27 and 34); with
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
    make signoff          # both levels to GDS, both sign-off runs, the own checks
    make handoff          # A0 and B0 hand-off views under build/handoff (doc/integration.rst)
    make -k checks        # scan shift, four-state reset, targets, flat timing, RTL against netlist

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
