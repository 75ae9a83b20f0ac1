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

![Placed top](runs/top_place.png)

## Status

The RTL of both levels, its testbench and the reference model, the
constraints of both modes and the flow through placement are in place. Both
levels are synthesized at full size and placed on their designed floorplans.
Clock trees, routing, GDS, the hand-off views for integration, the full
sign-off run and the B0 ECO are not built yet, so **the design is not signed
off**. Every open sign-off item is listed in `signoff/pending`.

The bench, coverage and mutant figures come from commit 1cf83af. The
placement figures come from the runs in `runs/runs.rst`, made on commit
5ccf42e, whose RTL, constraints and flow are unchanged in 1cf83af.

| Target                              | Specification            | Measured                          | Run            |
|-------------------------------------|--------------------------|-----------------------------------|----------------|
| Clock, `clk_core`                   | 1.06 GHz at SS           | 0.941 ns in every SDC             | constraints    |
| Throughput                          | 32 pixels/cycle, 34 Gpixel/s | 32.000 pixels/cycle, 34.0 Gpixel/s (RTL) | bench `test=workload` |
| Testbench                           | every run passes         | 12 of 12 runs pass on the RTL     | `signoff --only design,bench` |
| Coverage (lines, branches)          | 90%                      | passes at both levels             | `signoff --only coverage` |
| Mutants, top                        | 85% and 70%              | 86.7% (26 of 30), 95% (19 of 20)  | `signoff --only mutants` |
| Mutants, lane                       | 85% and 70%              | 90% (27 of 30), 95% (19 of 20)    | `signoff --only mutants` |
| Lane setup at SS, placed            | within 47 ps             | -5.1 ps WNS, -18.0 ps TNS         | 02c            |
| Top setup at SS, placed             | within 47 ps             | -68.3 ps WNS, -2,019 ps TNS (missed) | 03c         |
| Lane utilization                    | 52%                      | 54.7% with repair buffers         | 02c            |
| Top channels                        | at most 10 um            | 8.03 um                           | 03c            |
| Lane cells (estimate)               | 26,000                   | 47,233 synthesized                | 01             |
| Top cells of its own (estimate)     | 14,000                   | 27,945 synthesized                | 01             |
| Hold, clock slew, IR drop, DRC, LVS | see specification        | not run: no clock tree or routing | open           |
| B0 ECO (10 ps hold, 100 ps slew)    | within 4% of cells       | not built                         | open           |

## Closed and open

Closed: the interface and function specification (`doc/`), the RTL of both
levels, the self-checking testbench with its reference model (11 runs, every
record checked in 12 runs), the port budgets and exceptions of both modes, synthesis,
scan flop swap and stitching, the floorplans and power grids of both levels,
and placement of the lane within the placed-timing target.

Open: top placement timing, 21 ps short of the placed target (run 03), clock trees, routing, GDS and the
lane's final abstract, the full `signoff run` at both levels, gate-level and
scan shift simulation, the four-state reset simulation, flat timing across the
hierarchy, the B0 ECO and the hand-off views. The cell counts are far above
the estimates (run 01), and the planned sizes in the specification are
corrected to the synthesized figures.

Known weaknesses: a bench build with random power-up state
(`+verilator+rand+reset+2`) fails on its first two cycles, because
`cand_valid` is random until the reset takes effect at the third edge while
the bench already drives `cand_ready`; the gate-level runs of sign-off start
the same way, so either the bench waits for the reset or the output is
cleared earlier. Five mutants survive at the top and four in the lane (merge grant order, a
divider start value, the gain-halo publish beat, a status reset bit, the
drain wait counter at the top; the difference saturation sign, grid address bit 3 and the reference-halo sample beat in the lane), and grid rows above 11 are never exercised. The top's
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

This runs `signoff run --only lock,design,bench,coverage,mutants` at both levels,
the floorplan check cases, the lane flow through global and legal placement,
the floorplan and scan check on the placed lane, `signoff run --early` on the
placed lane and on the synthesized top (after the lane abstract is written),
and prints `ci: N passed, N failed`. It takes about 30 minutes, most of it
in the mutant runs and the lane placement.
`.ci/run` installs what it needs and calls it.

## Build

`build/` may be a link to a cache folder. Each stage saves a database under
`build/<block>/` and runs again only when the content of its inputs changes.

    make lane-place       # rdc_lane: synthesis, floorplan, placement
    make lane-abstract    # lane LEF and Liberty for the top
    make top-place        # rdc_top with eight lane abstracts

## Layout

| Folder         | Content                                                    |
|----------------|------------------------------------------------------------|
| `rtl/`         | SystemVerilog RTL, one module per file; `rtl/models/` SRAM models |
| `tb/`          | testbench and reference model                              |
| `doc/`         | specification, interface, constraints, verification, review |
| `constraints/` | SDC by level and mode                                      |
| `flow/`        | Tcl flow: synthesis, scan, floorplan, power grid, placement |
| `signoff/`     | sign-off configurations, locked limits, open items         |
| `scripts/`     | the project's own checks                                   |
| `runs/`        | run table, run records, layout pictures                    |
| `tests/cases/` | inputs of the project's own check cases                    |
