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

The routed top of run 22: each lane drawn as its outline, with the top's own
M3 to M6 wires in the strips north and south of the lane row, the channels
between lanes and the east region (`make top-routed-image`).

## Status

| Level and revision | Database | Sign-off |
|--------------------|----------|----------|
| `rdc_lane` A0      | run 14, commit `03250e7` | `SIGNOFF PASS`, superseded by run 30 |
| `rdc_lane` A0      | run 30, current flow from an empty build folder, commit `0c34084` | `SIGNOFF PASS`, recorded in `runs/signoff.csv` |
| `rdc_top` A0       | run 22, stages of commits `e8bba84` and `f8607fd` | `SIGNOFF FAIL`, not signed off |
| `rdc_top` A0       | run 31, current flow to global route on run 30's lane | not routed |
| `rdc_lane` B0      | run 32, the ECO on run 30 (694 cells, 1.15%) | not run |
| `rdc_top` B0       | not built from a final A0 | not run |

The lane is signed off on the current flow. Run 30 rebuilt it from an empty
build folder in 1 h 40 min, with its clock slew repaired before routing so
that its routed ECO stage had nothing to mend, and every stage input of that
build is the content of commit `0c34084`. The top was built on it to global
route (run 31). Neither level has yet been signed off by one `make signoff`
from a clean checkout. The figures below come from the runs named in each
row, each listed in `runs/runs.rst` with its record. Every open item stands
in `signoff/pending` with its figure and cause, and in
`doc/design_review.rst`. The RTL is frozen at commit `fb185c1`.

| Target                              | Specification            | A0 measured                       | Run    |
|-------------------------------------|--------------------------|-----------------------------------|--------|
| Clock, `clk_core`                   | 1.06 GHz at SS           | 0.941 ns in every SDC             | constraints |
| Throughput                          | 32 pixels/cycle          | 32.000 pixels/cycle, 34.006 Gpixel/s | signoff bench |
| Coverage (lines, branches)          | 90%                      | 99.8% and 99.5%                   | signoff coverage |
| Lane setup at SS / hold at FF       | 0 ps                     | +3.5 ps / +1.6 ps                 | 30     |
| Lane port-register skew at SS       | 47.05 ps                 | 35.6 ps                           | 30     |
| Lane data / clock transition        | 150 ps / 60 ps           | 148.4 ps (FF) / 52.1 ps (SS, every clock pin) | 30 |
| Lane IR drop                        | 1.5%                     | VDD 1.08%, VSS 0.97%              | 30     |
| Lane DRC, LVS, router violations    | clean                    | clean                             | 30     |
| Top setup at SS                     | 0 ps                     | +0.8 ps                           | 22     |
| Top hold at SS / FF                 | 0 ps                     | +1.3 ps / -0.9 ps (missed, 2 endpoints) | 22 |
| Top port-register skew              | 47.05 ps                 | 42.6 ps at SS                     | 22     |
| Top data transition                 | 150 ps                   | 152.3 ps on 1 pin (missed)        | 22     |
| Top clock transition, every clock pin | 60 ps                  | 84.6 ps on 9 inner tree pins (missed, own check); 54.8 ps at the tree stage | 22, 31 |
| Top IR drop                         | 1.5%                     | VDD 1.404%, VSS 1.412%            | 22     |
| Top DRC, LVS, router violations     | clean                    | clean                             | 22     |
| Top hold buffers                    | 6.0% in A0, under 8% in B0 | 10.2% of cell area (missed); 5.32% at the tree stage | 22, 31 |
| B0 load on A0 (10 ps hold, 100 ps)  | at most 4% of cells      | lane 2.0%, top 3.6% estimated     | 23     |
| Die area, lane / top                | 17,760 / 197,920 um2     | 17,754 / 197,919 um2              | 30, 22 |

Closed: the specification, interface, review and integration notes
(`doc/`), the RTL of both levels, the testbench, coverage and mutants in CI,
constraints of both modes (with `scan_en` timed in shift mode), the lane's
port-register skew and clock slew in the current flow, and the top routed,
filled and streamed in run 22 with every sign-off check passing but those in
`signoff/pending`.

Open: the top on the current flow (on its global route's parasitics
-78.4 ps of setup on the core reset and -9.0 ps of hold at FF, run 31), the top's
hold at FF, data transition and clock transition of run 22, the sign-off
RTL check at the top (a fault of the command, shown in
`runs/run22_top_signoff.rst`; `make check-regsim` stands in), flat timing
across the hierarchy (setup -27.6 ps at SS into the lanes, hold -5.0 ps at
FF), the estimate's RC against the routed extraction at the top, a rebuild
of both levels from one clean checkout, and B0 (the lane's ECO on run 30 is run 32; the
top's is not run, and B0's route takes the whole block again rather than
the touched nets alone). History and causes are in `runs/`.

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
After the detailed route, `5_3_eco` adds buffers for transitions that only
the routed extraction shows and, if it adds any, routes the block again on
its guides (the router here cannot route an ECO's nets alone, run 27); with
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
