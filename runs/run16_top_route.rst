.. ==========================================================================
.. run16_top_route.rst : run 15d routed, final stage and sign-off run
.. ==========================================================================

==============================================================
Runs 16 and 17: the top routed from runs 15d and 15f, sign-off
==============================================================

Run 15d's global-route database (commit ``342ff3d``: strips, layers by
resistance, the routed lane's views, west channel, grid halo of 0.3 um) was
detail-routed (``make top-route``, 12 threads), then filled, extracted and
streamed with the run 14 lane (``make top-gds``).

Detailed route
==============

The router took 1 h 31 min at 12 threads (run 12: 5 h 22 min at 8), and
ended its 60 iterations with one marker left::

    [INFO DRT-0199]   Number of violations = 17004.
    [INFO DRT-0199]   Number of violations = 2430.
    [INFO DRT-0199]   Number of violations = 1605.
    [INFO DRT-0199]   Number of violations = 95.
    ...
    [INFO DRT-0199]   Number of violations = 1.
    violation type: Metal Spacing
        srcs: inst:g_lane\[0\].u_lane net:net27945
        bbox = (121.3320, 152.8320) - (121.3970, 152.8640) on Layer M6

It is an M6 wire in the channel east of lane 0, 0.065 um from the lane's
obstruction edge; no repair of it was made in this run. The layers by
resistance show in the wire: M6 carries 112,816 um and M7 10,181 um, against
69,691 um and 924 um in run 12, of 758,101 um in all.

Final stage
===========

Figures of the flow's own extraction (``reports/6_final.figures``), against
the placement estimate and the global route of run 15d and the routed top
of run 12:

======================== ============ ============ ============ ============
Figure                   12 (routed)  15d (est.)   15d (GR)     16 (routed)
======================== ============ ============ ============ ============
Setup WNS at SS          -400.2 ps    -210.2 ps    -92.1 ps     -98.5 ps
Setup TNS at SS          -30,756 ps   -8,062 ps    -3,673 ps    -3,276 ps
Hold WNS at FF           -318.9 ps    -20.4 ps     -4.5 ps      -35.8 ps
Hold TNS at FF           n/a          n/a          -18.0 ps     -4,607 ps
Worst clock slew (SS)    84.3 ps      51.5 ps      n/a          46.7 ps
clk_core mean / latest   n/a / 981    680 / 840    n/a          639 / 792
Router violations        0            n/a          n/a          1
Cells                    60,044       58,974       58,974       58,974
======================== ============ ============ ============ ============

The worst setup endpoints are two sequencer registers (-98.5 ps) and the
image skid's entry gates of slice 0 (-88.9 ps), as on the global route. The
worst hold endpoints at FF are the crossing bank, ``u_regs`` (clk_axi) into
``u_boundary`` (clk_core), -35.8 ps on ``u_boundary/_742_``
(``reports/6_final.crossing``): routed, the twin trunk of clk_axi no longer
tracks the clk_core branch to the east region (R7).

The sign-off run's structure check first failed on this database: eight
``scan_out`` ports had two drivers in the written netlist. The repair stage
had moved each output buffer of the top's own scan chains into a strip, and
``repair_design`` then put repeaters between the buffer and its pin, leaving
the buffer's own net with the port's name; Verilog reads such a net as the
port. The final stage now renames a net that bears the name of a port it
does not reach (``rename_port_named_nets``, ``flow/common/setup.tcl``; 8 nets
here), and the strips leave port buffers in place (``flow/rdc_top/strips.tcl``).
The first sign-off run was stopped, the final stage and the GDS were made
again, and sign-off run anew.

Sign-off
========

``signoff run -j 4 signoff/rdc_top.toml`` on run 16's database, beside run
17's detailed route. The run was stopped at the end of its session, in its
DRC windows (about 240 read, no result), before DRC, levels, goals, faults
and record were judged; the power check passed, but its figure is written
only at the end of a run. Lock, size, design, structure, equivalence, coverage,
bench, crossings, grid, gate-level simulation, LVS, placement, macros, power,
parasitics, corners, mutants, exceptions, the constraints and the SDC pass.
The misses, in sign-off's own words::

    fail registers: 1353 of 11770 registers' next states differ from the RTL: fx, axi_rdata[0], axi_rdata[1], axi_rdata[2], axi_rdata[3] and 1348 more
    fail macros: 48 of 2552 macro inputs differ from the RTL: g_lane[7].u_lane/cfg_fx[0], ...
    fail slew/func/SS: 31 pins over; worst wire43938/A 0.3999 ns (at most 0.15), wire43952/A 0.3574 ns (at most 0.15)
    fail setup/func/SS: -0.098471 ns (at least 0), u_sequencer/_3396_/QN to u_sequencer/_3662_/D; 287 of 26190 endpoints miss, by 6.185 ns in all
    fail hold/func/SS: -0.029526 ns (at least 0), u_ingress/_56_/QN to u_sequencer/_4155_/SI; 221 of 26186 endpoints miss, by 1.207 ns in all
    fail hold/func/FF: -0.035761 ns (at least 0), u_regs/_1578_/QN to u_boundary/_742_/D; 267 of 26186 endpoints miss, by 3.957 ns in all
    fail drop/VDD: 2.6996 % (at most 1.5), 18.9 mV at g_lane[7].u_lane (906.714, 104.589)
    fail drop/VSS: 2.8223 % (at most 1.5), 19.8 mV at g_lane[4].u_lane (546.042, 106.905)
    fail port_skew/func/SS/clk_core: 0.11171 ns (at most 0.04705), u_merge/g_link[2].u_link/g_stage[1].u_stage/_140_/CLK at 0.7081, mean 0.5964; 4 of 889 port registers over
    fail rules/Metal_Spacing/M6: 1 in .../routing/violations.txt: inst:g_lane[0].u_lane and net27945 at 121.364 152.848 um

Read from them:

* The grid's halo mended the north strip's VSS rail (7.44% in run 12); both
  supplies now drop most at the lanes' centres, where a lane's current comes
  down from the top's M9 through M8 and M7 to its M6 pins.
* Clock transition passes, and port skew misses on 4 of 889 port registers,
  the second transport stage of link 2 at 111.7 ps after the mean (run 12:
  176 registers, 307.4 ps).
* The transition misses are the repeater chain that the repair stage's last
  strips pass moved (``runs/run15_top_strips.rst``, 15d); the repair stage
  now repairs after every pass (15e, 15f).
* The RTL check fails at the top while the same sign-off version passes it
  at the lane (``signoff run signoff/rdc_lane.toml --only rtl`` on run 14's
  lane, 7 of 7 items), and while the top's final netlist is proved equal to
  its synthesized netlist (equiv). The unmatched registers are the
  configuration registers on their way from ``u_regs`` through the boundary
  to the lanes, ``axi_rdata``, and the sequencer's state; why their
  partners are not found was not read in this run. It stays open, with no
  claim on whether the check or the netlist is at fault.

Run 17: run 15f routed
======================

Run 15f's global-route database (commit ``e8bba84``: late clock gates
delayed, strips passes each followed by a repair, the SDC read again after
each clock edit) was detail-routed the same way, beside run 16's sign-off
run, in 1 h 20 min with no marker left::

    Number of violations: 16456, 2413, 1519, 43, 7, 6, 6, 2, 0

and filled, extracted and streamed with the final stage of commit
``99284e2`` (8 nets named after ports renamed). Figures of the flow's own
extraction (``reports/6_final.figures``)::

    setup_wns_ss_ps        -72.9
    setup_tns_ss_ps        -506.9
    hold_wns_ss_ps         -27.8
    hold_wns_ff_ps         -28.5
    hold_tns_ff_ps         -4814.4
    clock_mean_clk_core_ps 654.4
    clock_max_clk_core_ps  846.9
    clock_slew_clk_core_ps 46.7
    cells                  59965

The worst setup endpoints are ``u_flow/_55_`` and ``_56_`` (-72.9 ps,
-68.2 ps) and a boundary register (-48.5 ps), with 507 ps of TNS against
run 16's 3,276 ps on the same extraction; the worst hold endpoints at FF are
again the crossing bank (``u_regs/_1587_`` to ``u_boundary/_751_``,
-28.5 ps). As in run 16, routed hold is about 25 ps worse than the global
route's reading (-3.7 ps). Run 17 has not had a sign-off run; its database
is the one the next sign-off run reads.
