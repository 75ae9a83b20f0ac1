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

The routed top of run 42 (the mended RTL of `c82c27a` on run 41a's lane): each lane drawn as its outline and contents, with
the top's own M3 to M6 wires in the strips north and south of the lane row,
the channels between lanes and the east region (`make top-routed-image`).

## Status

The RTL delivered is that of commit `c82c27a`, which mended three defects
where COMMIT and STATUS cross between `clk_axi` and `clk_core`
(`runs/run38_mended_rtl.rst`, section 1). The mend lies in the top's
register crossings only, so the lane's RTL is the frozen one of commit
`fb185c1`.

Run 41 (`runs/run41_lane_sram_clock.rst`) is the lane built from an empty
build folder by the flow of commit `5992a2e`, whose clock slew repair and
own targets check read the output pins that drive clock nets, so that the
three register files' SRAM clock buffers meet the SDC's 60 ps clock-path
limit at SS. Run 41a (the lane) is signed off; run 41c is the B0 lane on
it. Run 42 (`runs/run42_top_on_mended_lane.rst`) is the top built from an
empty top folder on run 41a's lane by the flow of commit `d070c9a`, with
the routed ECO stage's clock clones, its whole sign-off run, its own
checks and the A0 hand-off (`make handoff-a0`), whose clock figures the
integration notes give (`doc/integration.rst`, sections 4.2 and 4.3). The
A0 figures below come from runs 41a and 42; the B0 lane's from run 41c,
and the B0 top's from run 37b, on the top before the RTL mend. The history
of earlier runs is in `runs/`, with a row each in `runs/runs.rst`.

| Level and revision | Database | Sign-off |
|--------------------|----------|----------|
| `rdc_lane` A0 | run 41a (RTL of `fb185c1`, flow of commit `5992a2e`) | `SIGNOFF PASS`, 29 passed |
| `rdc_top` A0 | run 42 (RTL of `c82c27a`), on run 41a's lane | `SIGNOFF FAIL`, 28 passed; failed: clocks, on its pending row alone (`pending/slew/*`: nothing fails under the row for run 40's clock transition miss, so the row is removed; register clock pins read at most 43.6 ps at TT); open: rtl (register correspondence, a fault of the command, listed with `tool:`; equiv passes and `make check-regsim` stands in, 5 of 5). With the row removed, the clocks group passes 16 of 16 in a run of its own (`signoff run --only clocks`); a whole run with the row removed has not been made |
| `rdc_top` A0, on run 38a's lane | run 39, judged in run 40 | `SIGNOFF OPEN` in run 40b, 28 passed; open: rtl, clocks (62.6 ps at TT); superseded by run 42 |
| `rdc_top` A0, before the mend | run 37a (RTL of `3f28eb9`) | `SIGNOFF PASS`, 29 passed; superseded by the mend |
| `rdc_lane` B0 | run 41c, on run 41a's lane | `SIGNOFF OPEN`, 28 passed; open: routing, drc (corner spacing markers after the route of the touched nets, listed in `signoff/pending`) |
| `rdc_top` B0 | run 37b, on run 36's top (RTL before the mend) | not run on the delivered A0; its flow figures miss hold at FF and 4 transition pins |

Closed:

* the specification, interface, constraints, verification and integration
  notes (`doc/`), the lane's frozen RTL (commit `fb185c1`), the top's RTL
  with the crossing mend (commit `c82c27a`), the testbench, coverage and
  mutants in CI; the top's bench passes 16 of 16 on the mended RTL and
  fails 13 of 16 on the RTL before it (commit `bf33338`), and its mutant
  score is 27 of 30 and 19 of 20 (commit `8d75ca4`, and runs 40 and 42);
* the lane A0 of run 41a (setup +3.1 ps at SS, hold +1.5 ps at FF,
  60,238 cells, DRC and LVS clean, every clock pin at most 52.6 ps at SS,
  the SRAM clock buffers' outputs among them): `SIGNOFF PASS`, 29 passed,
  and its own checks (`make check-scan-lane`: 13 passed,
  `make check-targets-lane`: 6 passed);
* the top A0's layout, timing and power at sign-off (run 42): setup
  +4.6 ps at SS, hold +0.8 ps at FF, register clock pins at most 43.6 ps
  at TT, port skew 39.0 ps at SS, data transition 141.3 ps, DRC, LVS,
  router and routing rules clean, IR drop 1.39%, 392.06 mW; flat timing
  with the lanes' netlists (`make check-flat`: 10 passed, hold +0.5 ps at
  FF), scan shift (`make check-scan-top`: 114 passed), `make
  check-regsim` (5 passed) and the other own checks but those listed below;
* the A0 hand-off (`make handoff-a0`, run 42, on run 41a's lane): databases, GDS, netlists,
  parasitics, the top's LEF and Liberty at SS, TT and FF, SDC files that a
  timer reads with nothing from the sign-off installation (checked in the
  target, and by `make handoff-cases` on faulty files), clock figures and
  timing summary;
* the B0 route's rounds each in a session of their own: run 39a's second
  round routed clean (0 router violations, 2,385 nets), where run 38c's
  stopped on DRT-0053 in the session of the first.

Known issue, outside the pending list, since the sign-off command does not
judge it: `rdc_top:electrical:slew/func/SS` and
`rdc_top:electrical:slew/shift/SS` on run 42's top, that of the A0
hand-off: three pins of one clock net, `skew_1417_net23748`, read up to
68.3 ps at SS against the SDC's 60 ps clock-path limit (`eco_4_buffer/A`
68.3 ps, `clkbuf_leaf_46_clk_core_regs/A` 67.8 ps, and the output of their
driver `skew_1417_buffer23761` 67.8 ps), read by `make check-targets-top`
(func and shift: `clock/transition/ss` fails, TT and FF pass). The routed
ECO stage hung its clone of `clkbuf_leaf_46_clk_core_regs` on the same
input net as the buffer it clones, and that net's driver is not judged
there; the mend is a larger driver or a clone fed from a point of its own,
and a routed ECO of the top. The lane of run 41a and its B0 (run 41c) meet
the clock-path limit at every clock pin (at most 52.6 ps at SS, both
modes).

Open (each in `signoff/pending` with its figure and cause, and in
`doc/design_review.rst`):

* the top A0's register correspondence: sign-off's rtl group fails 1,382
  of 11,805 registers on run 42's final netlist, which equiv proves equal
  to the synthesized one (run 40, section 2, gives the same on run 39's
  build, where the group passed the tree stage's database). It is listed
  as a fault of the command; `make check-regsim`, the differential
  simulation of RTL and netlist with stub lanes, stands in (5 of 5);
* the top's hold buffers, 6.07% of its cell area (7,279 cells, 530.6 um2)
  against the A0 target of 6.0% (runs 36, 40 and 42);
* the wall time of A0 in `make signoff`, 6 h 23 min in run 37a against the
  6 hours asked; this build's host ran the lane's route in 158.5 min
  against 81.8 (run 38a);
* B0's layout: with the patch wires kept (commit `a4251cd`), the B0 lane
  of run 41c has every GDS wire end and meets hold, but sign-off's deck
  still reads corner-to-corner spacing markers (M2.S.6 40, M3.S.6 115,
  M4.S.2 4) and the router's checker 632 markers (corner spacing, end of
  line, 3 metal spacing) on a route the router left at 0 violations; their
  cause has not been read (runs 41b and 41c);
* the B0 top on the delivered A0 top, its sign-off run, B0 in one clean
  `make signoff`, the B0 hand-off (`make handoff-b0`) and release 1.0; on
  the top before the mend, B0 missed hold at FF on two port inputs whose
  registers the frozen A0 tree clocks about 60 ps after the port budgets'
  reference (-5.3 and -1.2 ps) and 4 data pins at up to 101.7 ps (run 37b).

The targets are listed below. The top's rows of run 42 are of the mended
RTL on run 41a's lane; the rows of run 37a that remain (the B0 load estimate and the wall
time of `make signoff`) are of the RTL before the mend.

| Target                              | Specification            | Measured                          | Run    |
|-------------------------------------|--------------------------|-----------------------------------|--------|
| Clock, `clk_core`                   | 1.06 GHz at SS           | 0.941 ns in every SDC             | constraints |
| Throughput                          | 32 pixels/cycle          | 32.000 pixels/cycle, 34.006 Gpixel/s | sign-off bench, 42 |
| Coverage (lines, branches)          | 90%                      | 100% and 100% (lane bench), 99.8% and 99.5% (top bench) | 37a, 42 |
| Top mutants, all / control          | n/a                      | 27 of 30 (90%) / 19 of 20 (95%)   | `8d75ca4`, 42 |
| Lane setup at SS / hold at FF       | 0 ps                     | +3.1 ps / +1.5 ps                 | 41a    |
| Lane port-register skew at SS       | 47.05 ps                 | 36.2 ps                           | 41a    |
| Lane clock transition               | 60 ps                    | 52.6 ps at SS over every clock pin (`clkbuf_sram_4/Y`), in the functional and the shift mode; 46.8 ps on register clock pins (TT) | 41a |
| Lane IR drop                        | 1.5%                     | 1.08%                             | 41a    |
| Lane DRC, LVS, router violations    | clean                    | clean                             | 41a    |
| Lane cells / power                  | n/a                      | 60,238 cells, 8,894.1 um2, 46.02 mW | 41a  |
| Top setup at SS / hold at FF        | 0 ps                     | +4.6 ps / +0.8 ps                 | 42     |
| Top port-register skew at SS        | 47.05 ps                 | 39.0 ps                           | 42     |
| Top data transition                 | 150 ps                   | 141.3 ps (SS)                     | 42     |
| Top clock transition                | 60 ps                    | 43.6 ps at TT on register clock pins; 68.3 ps at SS on 3 pins of one net, `skew_1417_net23748` (missed, known issue) | 42 |
| Top IR drop                         | 1.5%                     | 1.386%                            | 42     |
| Top DRC, LVS, routing rules         | clean                    | clean                             | 42     |
| Top netlist against RTL             | proved                   | sign-off's register correspondence fails (a fault of the command); `make check-regsim` 5 of 5 | 42 |
| Top cells / power                   | n/a                      | 54,416 cells, 8,746.2 um2, 392.06 mW | 42  |
| Top hold buffers                    | 6.0% in A0, under 8% in B0 | 6.07% of cell area (missed in A0) | 42     |
| Flat timing, both modes, SS and FF  | 0 ps                     | setup +2.6 ps at SS, hold +0.5 ps at FF (10 passed) | 42 |
| B0 load on A0 (10 ps hold, 100 ps)  | at most 4% of cells      | lane 648 cells (1.08%), top 1,219 cells (2.21%), estimated; 2 top hold endpoints without setup room | 37a |
| `make signoff` wall time, A0        | 6 h                      | 6 h 23 min (missed)               | 37a    |
| Die area, lane / top                | 17,754.2 / 197,919 um2   | 17,754 / 197,919 um2              | 41a, 42 |
| B0 lane setup at SS / hold at FF    | 0 ps, with 10 ps hold uncertainty | +3.8 ps / +0.4 ps               | 41c    |
| B0 lane data transition             | 100 ps                   | no pin over (worst 99.18 ps at SS) | 41c   |
| B0 lane cells disturbed             | at most 4%               | 728: 702 added, 26 resized (1.21% of A0's 60,238) | 41c |
| B0 lane hold buffers                | under 8%                 | 5.56% of cell area (`make check-targets-lane REVISION=B0`: passes) | 41c    |
| B0 lane layout                      | clean                    | open: deck M2.S.6 40, M3.S.6 115, M4.S.2 4; router checker 632 markers; no GDS wire end missing, LVS clean | 41c |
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
levels, the floorplan check cases, the hand-off's SDC check cases
(`make handoff-cases`), the lane flow through global and legal
placement, the floorplan and scan check on the placed lane, `signoff run
--early` on the placed lane and on the synthesized top (after the placed
lane's views are written), and prints `ci: N passed, N failed`. It takes
about 25 minutes, most of it in the mutant runs and the lane placement; the
last run in a fresh clone, at commit `3c34891`, ended `ci: 10 passed, 0
failed` after 22 minutes at low priority beside a sign-off run. In a
fresh clone of commit `ed0dc5f`, with the hand-off cases step, it ended
`ci: 11 passed, 0 failed` after 78 minutes at the lowest priority beside
the top's detailed route (run 38).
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
