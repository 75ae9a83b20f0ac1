.. ==========================================================================
.. run42_top_on_mended_lane.rst : the top built again on run 41a's lane
.. ==========================================================================

=====================================================
Run 42: the top of the mended RTL on run 41a's lane
=====================================================

The lane of the A0 top and hand-off (run 38a) read 64.6 to 64.7 ps at SS at
the outputs of its three register files' SRAM clock buffers, over the SDC's
60 ps clock-path limit (``rdc_lane:electrical:slew/func/SS`` and
``slew/shift/SS``). Run 41a is the lane built again by the flow that mends
them. Run 42 is the top (RTL of ``c82c27a``) built by ``make top-gds`` on
run 41a's lane and abstract, with the flow of commit ``d070c9a``, whose top
stages equal those of commit ``2140e2e`` on: the build folder held no top,
so every top stage ran.

1. Stages
=========

``make top-gds`` (stage threads 4, detailed route 14)::

    1_synth 0.2, 2_floorplan 0.2, 3_1_global_place 2.3, 3_place 3.6,
    4_1_tree 7.9, 4_cts 16.4, 5_1_grt 12.5 min (3.1 GB)
    5_2_route 80.3 min, 19.2 GB peak, 0 router violations
    5_3_eco   74.6 min, 21.0 GB peak, 0 router violations (detailed route of 55,558 nets, 72.3 min)
    6_1_fill 1.3, 6_final 10.9, 6_gds 0.6 min

The global route's figures repeat run 38b's on run 38a's lane to within
the lanes' views: setup -103.9 ps at SS (TNS -2,623.9 against -2,607.8),
hold -31.8 ps at FF, 54,380 cells against 54,383.

The routed ECO stage (``flow/rdc_top/route_eco.tcl``) ran its clock clone
edits for the first time on a routed top::

    ECO port register u_ingress/u_img_port/_433_: 104.3 ps after the mean on far_18_net
    ECO port register u_merge/g_link[2].u_link/g_stage[1].u_stage/_140_: 40.0 ps after the mean
    ECO: clone net clknet_leaf_7_clk_core_regs, 36 far loads, worst 65.4 ps
    ECO: clone net clknet_leaf_46_clk_core_regs, 8 far loads, worst 55.7 ps
    ECO: eco_1_buffer (BUFx12f_ASAP7_75t_SL) on lane_feed_0_rep2_net
    ECO: eco_2_buffer (BUFx12f_ASAP7_75t_SL) on clknet_leaf_5_clk_core
    ECO: eco_3_buffer (BUFx16f_ASAP7_75t_L), a clone of clkbuf_leaf_7_clk_core_regs, takes 36 loads
    ECO: eco_4_buffer (BUFx16f_ASAP7_75t_L), a clone of clkbuf_leaf_46_clk_core_regs, takes 8 loads
    ECO: 2 port registers moved, 2 buffers removed

Figures of the final stage (``reports/6_final.figures``), on its own
extraction::

    cells 54,416, cell area 8,746.2 um2, utilization 77.4%, SLVT 7.0%
    setup worst at SS +6.2 ps, at FF +136.0 ps; hold worst at SS +1.8 ps, at FF +0.8 ps
    clk_core register insertion 347.1 to 796.5 ps, mean 638.2 ps

2. Sign-off
===========

``make signoff-top SIGNOFF_TOP_JOBS=10`` (70 minutes)::

    SIGNOFF FAIL rdc_top (not signed off): 28 passed; failed: clocks; open: rtl;
        not applicable: frozen, antenna, rebuilt, faults
    setup +4.6 ps at SS (scan_in[35] to g_lane[4].u_lane/scan_in[3]), hold +0.8 ps at FF
    (ref_clear[7] to u_ingress/g_slice[1].u_ref_skid/_0887_/D), in both modes
    clock transition 43.6 ps at TT (u_halo/_2829_/CLK), 0 of 11,784 pins over 60 ps
    port skew 39.0 ps at SS (limit 47.05 ps) for clk_core, 10.5 ps for clk_axi
    data transition 141.3 ps at SS (wire38051/A, limit 150 ps)
    IR drop 1.39%, 392.06 mW, 54,416 cells, 8,746.2 um2; DRC, LVS and routing pass

The clocks group fails on one item alone, ``pending/slew/*``: nothing fails
under the pending row ``rdc_top:clocks:slew/*`` any more, since the clone
of ``clkbuf_leaf_7_clk_core_regs`` took the far 36 loads of the leaf whose
pins read 62.6 ps at TT in run 40. The row is removed. The rtl group stays
open under its ``tool:`` row: the register correspondence fails 1,382 of
11,805 registers (``nmin``, ``axi_rdata[0]`` and more) on this final
netlist while equiv passes (6 of 6), as in run 40; it was tried again on
this build as asked, with the same result.

3. Own checks and hand-off
==========================

With ``STAGE=6_final``, run 42's sign-off output as ``TOP_SIGNOFF`` and run
41a's as ``LANE_SIGNOFF``::

    make check-regsim:     check_regsim top: 5 passed, 0 failed
    make check-scan-top:   check_scan top: 114 passed, 0 failed (56 of 56 chains simulated)
    make check-flat:       check_flat: 10 passed, 0 failed
                           setup at SS +2.6 ps, hold at SS +1.8 ps, hold at FF +0.5 ps (func and shift)
    make check-targets-top:
      FAIL clock/transition/ss: worst 68.3 ps at eco_4_buffer/A, 3 of 19483 clock pins over 60 ps (extracted parasitics)
      PASS clock/transition/tt: worst 49.9 ps at lane_feed_0_rep1/A, 0 of 19483 clock pins over 60 ps
      PASS clock/transition/ff: worst 48.1 ps at lane_feed_0_rep1/A, 0 of 19483 clock pins over 60 ps
      PASS vt/slvt: 7.0% of 54416 cells are SLVT (at most 35%)
      INFO hold/area: 7279 buffers named hold*, 530.6 um2, 6.07% of 8746.2 um2 of cells
      PASS channels: 8 lanes, widest channel 8.03 um (at most 10.0)
      PASS ir/top: 1.39% (at most 1.5%)
      PASS ir/total: 1.08% lane and 1.39% top, 2.47% together (at most 3.0%)
      check_targets top: 6 passed, 1 failed (shift mode: 2 passed, 1 failed, the same figures)

The three pins over 60 ps at SS lie on one net, ``skew_1417_net23748``, read
in a session of the top's setup with the sign-off parasitics::

    skew_1417_buffer23761/Y          67.8 ps  (driver)
    clkbuf_leaf_46_clk_core_regs/A   67.8 ps
    eco_4_buffer/A                   68.3 ps  (the routed ECO's clone of clkbuf_leaf_46_clk_core_regs)

The clone is fed from the input net of the buffer it clones, and the stage
judges the clone's loads, not that input net or its driver. Sign-off's
clocks group reads register clock pins at TT and passes (43.6 ps). The miss
is listed in the README as a known issue under the names
``rdc_top:electrical:slew/func/SS`` and ``slew/shift/SS``; its mend, a
larger driver on that net or a clone fed from a point of its own, needs a
routed ECO of the top and has not been made. The top's flat hold at FF,
missed by 1.2 ps in run 40, is met here (+0.5 ps).

``make handoff-a0`` wrote the A0 hand-off from run 41a's lane and run 42's
top (``build/handoff/A0``, its SDC reference checks passing); its clock and
timing figures are those of ``doc/integration.rst``, sections 4.2, 4.3 and
10.

``make check-targets-cases`` on this build folder, with the targets script
that reads the RVT views at the top: 14 passed, 0 failed (the three top
cases, which lacked a top database in run 41's folder, pass on run 42's
placed top).

4. Clocks with the pending row removed
======================================

``signoff run signoff/rdc_top.toml --only clocks --out
build/signoff/rdc_top_clocks -j 12``, with ``rdc_top:clocks:slew/*``
removed from ``signoff/pending``::

    PASS  clocks       16 of 16 items passed, 1515 s
    SIGNOFF PARTIAL rdc_top (not signed off): 1 passed; not run: every other group

A whole sign-off run with the row removed has not been made, so the top's
verdict stands as run 42's whole run gave it, with clocks now passing in a
run of its own and rtl open under its ``tool:`` row.
