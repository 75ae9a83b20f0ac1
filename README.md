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

The routed top of run 22 with its eight lanes (M3 and above, from its GDS;
the top's M7 to M9 supply straps cover most of it). `runs/lane_routed.png`
shows the routed lane of run 14, `runs/top_place.png` the placed top of run
04e.

## Status

**The lane `rdc_lane` is signed off**: its whole `signoff run` ends
`SIGNOFF PASS` (run 14, commit `03250e7`), with its figures recorded in
`runs/signoff.csv`. It was routed again after a buffer ECO on its routed
extraction (one split data net, three long clock nets) and closed by a
threshold-swap ECO on the new route.

**The top `rdc_top` is not signed off.** Its whole `signoff run` on run 22
(`build/signoff/rdc_top_run22`, `runs/run22_top_signoff.rst`) ends
`SIGNOFF FAIL`: 25 checks pass; hold at FF misses by 0.9 ps on two
endpoints from the inputs `ref_valid` and `ref_sos`, one data transition reads 152.3 ps
against 150 ps (lane 7's output into a merge link's stage register), and
the clocks check fails only on its pending row, which run 22 no longer
needs and which is removed; rtl and record are open with their rows in
`signoff/pending`. Run 22 was built through detailed route by the flow of
commit `e8bba84` (run 17), and through its repeater stage and final stage
by that of `f8607fd`; the placement stages have changed since (port
buffers kept beside their pins, `99284e2`), so a clean rebuild at the
current commit gives a database of its own. Run 22 is run 17's routed
database with the routed repeater stage, which now also hangs the four
late port registers higher on their balancing chains and gives two early
ones a balancing buffer, routed again in full on its guides with no router
violation, then filled, extracted and given the top's final ECO: threshold
swaps among the kit's RVT, LVT and SLVT twins for setup, useful skew,
port-register skew and hold at SS and FF, with every clock swap kept from
taking port registers beyond 40 ps of their mean, and M8 and M9 supply
straps divided three and four times. Port-register skew now passes at
every corner (42.6 ps at SS against 47.05 ps; run 20: 72.8 ps); setup at
every corner, hold at SS and TT, clock transition, IR drop, DRC, routing,
LVS, equivalence and the gate-level testbench pass. Run 20
(`runs/run19_top_route_eco.rst`) passed hold and transitions and missed
port skew; run 21 met port skew and missed hold at FF by 7.8 ps
(`runs/run21_top_port_skew.rst`). The RTL check fails although each
database it was given is proved equal to the synthesized netlist: it passes
the tree database and fails once the repair stage has moved buffers, and
gives the same result with signoff 1.6d on runs 20 to 22, so it is listed
as a fault of the command (`tool:` in `signoff/pending`,
`runs/run17_top_signoff.rst`), and the project's own differential RTL and
netlist simulation (`make check-regsim`) stands in for it and passes on
runs 20 to 22.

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
| Top setup at SS, routed             | 0 ps                     | +0.8 ps (met; run 20: +7.5 ps; run 17 before the ECO: -72.9 ps) | 22, 20, 17 |
| Top hold at SS, TT and FF, routed   | 0 ps                     | +1.3 ps at SS, +2.0 ps at TT; -0.9 ps at FF on 2 endpoints from `ref_valid` and `ref_sos` (missed; run 20: +0.4 ps, met) | 22, 20 |
| Top port-register skew              | 47.05 ps                 | 42.6 ps at SS, 30.9 ps at TT, 28.2 ps at FF (met; run 20: 72.8 ps at SS) | 22, 20 |
| Top data transition                 | 150 ps                   | 152.3 ps at SS on 1 pin, a lane output into a merge link (missed; run 21: 145.7 ps on the same net) | 22, 21 |
| Top clock transition                | 60 ps                    | 45.7 ps at TT on register clock pins (sign-off, met); 84.6 ps at SS on 9 inner tree pins (own targets check, missed) | 22 |
| Top IR drop                         | 1.5%                     | VDD 1.404%, VSS 1.412% at lane 6 (met; run 17: 2.70% and 2.82%) | 22, 17 |
| Top DRC, LVS, router violations     | clean                    | DRC (400 windows) and LVS clean, 0 router violations | 22 |
| Top RTL against netlist             | matches                  | sign-off's check fails (tool, open); own differential simulation passes | 22 |
| Top power (TT workload)             | reported                 | 398.93 mW, each lane at 46.88 mW | 22 |
| Top channels                        | at most 10 um            | 8.0 um, one of them west of lane 0 | 15d           |
| Vt mix, top                         | SLVT at most 35%         | 4.1% of cells SLVT (own targets check) | 22 |
| Lane cells (estimate 26,000)        | planned size             | 46,998 synthesized, 61,830 routed | 14             |
| Top cells of its own (estimate 14,000) | planned size          | 27,945 synthesized, 59,972 routed | 01, 22 |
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

Open, all at the top (run 22): hold at FF, -0.9 ps and -0.4 ps on two
endpoints from `ref_valid` and `ref_sos`, where the flow's own extraction read +0.2 ps, a few picoseconds
kinder than sign-off's on port paths; one data transition, 152.3 ps at SS
on lane 7's output into a merge link, which no threshold swap can speed and
which the repeater stage did not take since the flow's extraction read it
under 150 ps; the RTL check, a fault of the command with the own
differential simulation standing in; the run record, written only once a
whole run passes; the own flat-timing check, which reads -24.0 ps of setup
at SS from the top's `scan_in` ports into the lanes' first scan flops and
-19.6 ps of hold at FF from input ports into `u_ingress`, neither seen by
sign-off's hierarchical timing (their causes as read from the paths are in
`doc/verification.rst`, section 5.6); and the own targets check's clock
transition, 84.6 ps at SS on 9 inner pins of the clock tree (sign-off reads
the register clock pins only, at 45.7 ps). Hold buffers are 10.2% of the
top's cell area, over the 8% that B0 must keep. The B0 ECO is not built.

Known weaknesses: the flat-timing check counts outputs that drive no net
(the tree builder's dummy loads) as unannotated drivers, so its annotation
item fails in every session (runs/run12). The detailed router here cannot
route a few changed nets alone on a routed block (runs/run08, run14), so
a routed buffer ECO routes the whole block again on its guides (1 h 14 min
to 1 h 26 min for the top at 12 threads in runs 21 and 22), and a small
change of its edits can route an untouched net slower (runs/run22). The top is repaired on the placement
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
