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

The routed top of run 20 with its eight lanes (M3 and above, from its GDS;
the top's M7 to M9 supply straps cover most of it). `runs/lane_routed.png`
shows the routed lane of run 14, `runs/top_place.png` the placed top of run
04e.

## Status

**The lane `rdc_lane` is signed off**: its whole `signoff run` ends
`SIGNOFF PASS` (run 14, commit `03250e7`), with its figures recorded in
`runs/signoff.csv`. It was routed again after a buffer ECO on its routed
extraction (one split data net, three long clock nets) and closed by a
threshold-swap ECO on the new route.

**The top `rdc_top` is not signed off.** Its whole `signoff run` on run 20
(`build/signoff/rdc_top_run20`) ends `SIGNOFF OPEN`: 27 checks pass, and rtl, clocks and record are open
with their rows in `signoff/pending`. Run 20 was built
through detailed route by the flow of commit `e8bba84` (run 17), through its
repeater stage by that of `8c1f9c5` and through its final stage by that of
`f9f3721`; the placement stages have changed since (port buffers kept beside
their pins, `99284e2`), so a clean rebuild at the current commit gives a
database of its own. Run 20 is run 17's routed database with a routed repeater
stage for three slow nets, routed again in full on its guides with no
router violation, then filled, extracted and given the top's final ECO:
threshold swaps among the kit's RVT, LVT and SLVT twins for setup, useful
skew, port-register skew and hold at SS and FF, and M8 and M9 supply straps
divided three and four times. Setup and hold at every corner in both modes,
data and clock transition, IR drop, DRC, routing, LVS, equivalence and the
gate-level testbench pass. Port-register skew misses on the merge links'
output registers (72.8 ps at SS against 47.05 ps, 9 of 889 registers; 55.0
ps at TT; met at FF). The RTL check fails although each
database it was given is proved equal to the synthesized netlist: it passes the tree
database and fails once the repair stage has moved buffers, so it is listed
as a fault of the command (`tool:` in `signoff/pending`,
`runs/run17_top_signoff.rst`), and the project's own differential RTL and
netlist simulation (`make check-regsim`) stands in for it and passes on
run 20.

The RTL is frozen at commit `fb185c1` (specification, section 12). Each
figure below names its run, listed in `runs/runs.rst` with its record.

| Target                              | Specification            | Measured                          | Run            |
|-------------------------------------|--------------------------|-----------------------------------|----------------|
| Clock, `clk_core`                   | 1.06 GHz at SS           | 0.941 ns in every SDC             | constraints    |
| Throughput                          | 32 pixels/cycle, 34 Gpixel/s | 32.000 pixels/cycle (RTL and lane netlist), 34.006 Gpixel/s | signoff bench, 20 |
| Coverage (lines, branches)          | 90%                      | 99.8% and 99.5%                   | signoff coverage |
| Mutants, lane / top                 | 85% and 70%              | 96.7% and 95% / 86.7% and 95%     | signoff mutants |
| Lane sign-off                       | SIGNOFF PASS             | SIGNOFF PASS, 27 checks passed    | 14             |
| Lane setup / hold, routed           | 0 ps                     | +3.8 ps at SS / +1.7 ps at FF (met) | 14           |
| Lane port-register skew             | 47.05 ps                 | 40.7 ps (met)                     | 14             |
| Lane data / clock transition        | 150 ps / 60 ps           | 144.9 ps / 40.1 ps (met)          | 14             |
| Lane IR drop                        | 1.5%                     | VDD 1.08%, VSS 0.97%              | 14             |
| Lane DRC, LVS, router violations    | clean                    | clean, 0                          | 14             |
| Lane power (TT workload)            | reported                 | 46.88 mW                          | 14             |
| Lane utilization                    | 52%                      | 53.1% placed, 60.0% routed with repair and hold buffers | 05d, 14 |
| Top setup at SS, placed             | within 47 ps             | -41.9 ps WNS, -139.6 ps TNS       | 04e            |
| Top setup at SS, routed             | 0 ps                     | +7.5 ps (met; run 17 before the ECO: -72.9 ps) | 20, 17 |
| Top hold at SS, TT and FF, routed   | 0 ps                     | +0.4 ps (met at every corner; run 17 before the ECO: -28.5 ps at FF on the crossing bank) | 20, 17 |
| Top port-register skew              | 47.05 ps                 | 72.8 ps at SS, 9 of 889 registers over; 55.0 ps at TT; met at FF (missed; run 17: 90.8 ps) | 20, 17 |
| Top data transition                 | 150 ps                   | 148.2 ps at SS (met; run 17: 7 pins over, up to 189.5 ps) | 19, 20, 17 |
| Top clock transition                | 60 ps                    | 41.7 ps at TT on register clock pins (sign-off, met); 84.7 ps at SS on 9 inner tree pins (own targets check, missed) | 20 |
| Top IR drop                         | 1.5%                     | VDD 1.404%, VSS 1.412% at lane 6 (met; run 17: 2.70% and 2.82%) | 20, 17 |
| Top DRC, LVS, router violations     | clean                    | DRC (400 windows) and LVS clean, 0 router violations | 20 |
| Top RTL against netlist             | matches                  | sign-off's check fails (tool, open); own differential simulation passes | 20 |
| Top power (TT workload)             | reported                 | 398.98 mW, each lane at 46.88 mW | 20 |
| Top channels                        | at most 10 um            | 8.0 um, one of them west of lane 0 | 15d           |
| Vt mix, top                         | SLVT at most 35%         | 4.2% of cells SLVT (flow's count) | 20 |
| Lane cells (estimate 26,000)        | planned size             | 46,998 synthesized, 61,830 routed | 14             |
| Top cells of its own (estimate 14,000) | planned size          | 27,945 synthesized, 59,973 routed | 01, 20 |
| Die outlines                        | from 52% lane utilization | lane 112.212 x 158.220 um (17,754 um2), top 991.926 x 199.530 um (197,919 um2) | 05d, 15d |
| B0 ECO (10 ps hold, 100 ps slew)    | within 4% of cells       | not built                         | open           |

## Closed and open

Closed: the specification, interface and review (`doc/`), the RTL of both
levels (frozen), the testbench and reference model, coverage and mutants in
CI, constraints of both modes, the lane from synthesis to GDS and its
sign-off (`SIGNOFF PASS`, run 14), and the top from synthesis to a routed,
filled and streamed database whose sign-off run passes every check but
those listed below: floorplan and placement within the placed target,
clock trees with lane feeds balanced to the lanes' insertion and the
`clk_axi` twin trunk, repair, global and detailed route, a routed repeater
stage, fill and extraction, and the final stage's threshold swaps and grid
straps. The own checks (scan shift, four-state reset, targets, flat timing,
the differential RTL and netlist simulation) each fail on their faulty
cases; their results on the routed top are in `doc/verification.rst`,
section 5.6.

Open, all at the top (run 20): port-register skew at SS and TT (72.8 ps
and 55.0 ps against 47.05 ps, on the merge links' output registers, which
sit behind chains of balancing buffers that threshold swaps shorten by only
a few picoseconds); the RTL check, a fault of the command with the own
differential simulation standing in; the run record, written only once a
whole run passes; and the own flat-timing check, which reads -22.6 ps of
setup at SS from the top's `scan_in` ports into the lanes' first scan flops
and -17.7 ps of hold at FF from input ports into `u_ingress`, neither seen
by sign-off's hierarchical timing, causes not read; and the own targets
check's clock transition, 84.7 ps at SS on 9 inner pins of the clock tree
(sign-off reads the register clock pins only, at 41.7 ps). Hold buffers are
10.2% of the top's cell area, over the 8% that B0 must keep. The B0 ECO is
not built.

Known weaknesses: the flat-timing check counts outputs that drive no net
(the tree builder's dummy loads) as unannotated drivers, so its annotation
item fails in every session (runs/run12). The detailed router here cannot
route a few changed nets alone on a routed block (runs/run08, run14), so
a routed buffer ECO routes the whole block again on its guides (about two
hours for the top at 8 threads). The top is repaired on the placement
estimate, because repairs on the global route's parasitics did not work
(runs/run10, run13, run15), and its routed hold is 25 to 30 ps worse than
that estimate (runs/run16); the final stage's swaps make up the
difference. The repair stage's late clock gates are delayed with no regard
to the hold of the registers they clock (runs/run17). The flow's own
extraction and sign-off's differ by a few picoseconds on the top's longest
paths (runs/run18), and the common final stage's "Before ECO" and "After
ECO" lines give the first path group's worst slack, not the design's.
`clk_axi`'s leaves are balanced at SS only. Top mutant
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
last run in a fresh clone, at commit `3c34891`, ended `ci: 10 passed, 0
failed` after 22 minutes at low priority beside a sign-off run.
`.ci/run` installs what it needs and calls it.

## Build

`build/` may be a link to a cache folder. Each stage saves a database under
`build/<block>/` and runs again only when the content of its inputs changes.
After the detailed route, `5_3_eco` adds buffers for transitions that only
the routed extraction shows and routes the block again on its guides
(`flow/common/route_eco.tcl` for the lane, `flow/rdc_top/route_eco.tcl` for
the top). The final stage comes in two: `6_1_fill` places fillers and
extracts the routed database, and `6_final` runs the block's threshold-swap
ECO (`flow/<block>/eco.tcl`) on that extraction; at the top it also divides
the M8 and M9 supply straps (`flow/rdc_top/grid.tcl`).

    make lane-gds         # rdc_lane: synthesis to GDS
    make lane-routed-image top-routed-image   # pictures of the final GDS
    make lane-abstract    # routed lane's LEF and Liberty (SS, TT, FF), one corner a session
    make top-gds          # rdc_top with eight lanes, to GDS
    make signoff          # both levels to GDS, both sign-off runs, the own checks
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
