.. ==========================================================================
.. run28_lane_rebuild.rst : the lane rebuilt from empty by the current flow
.. ==========================================================================

=================================================
Run 28: the lane rebuilt from empty, signed off
=================================================

Run 14, the lane's last pass, was built by the flow of commit ``03250e7``.
This run rebuilt the lane from an empty build folder with ``make THREADS=4
lane-gds lane-abstract`` in a clean checkout, started at commit ``f18f28b``
and brought forward to ``345aa96`` before its routed ECO stage (the later
commits change no lane stage's input). It carries the lane's new output
drivers (``BUFx6f_ASAP7_75t_L`` into 20 fF) and transition repair to 100 ps,
the views written in three sessions side by side with the OCV derate in
their setup and hold values, and the final stage's per-corner extraction.

1. Stages
=========

Each stage's wall time and peak memory, as ``logs/stages.txt`` gives them,
are listed below. The whole build took 2 h 21 min.

=================== ========== ========= ========================================
Stage               Time (min) Peak (GB) Result
=================== ========== ========= ========================================
1_synth             0.6        0.3       46,998 cells
2_floorplan         0.2        0.6
3_1_global_place    2.0        1.2
3_place             1.9        1.4       setup -2.8 ps at SS, estimate
4_cts               8.1        1.3       clock slew 115.4 ps before routing
5_1_grt             12.9       2.2       setup -22.8 ps, hold +9.0 ps at FF
5_2_route           58.9       21.1      0 violations, 8 threads
5_3_eco             47.0       21.6      3 clock buffers, whole route, 0 violations
6_1_fill            0.6        1.5
6_final             3.4        2.8       setup +7.5 ps, hold +2.3 ps, 20 swaps
6_gds               0.1        0.8
abstract            3.1        1.4       three corners side by side
=================== ========== ========= ========================================

The routed ECO stage found three clock nets over their slew target on the
routed extraction, so it routed the block again::

    ECO: clock net clknet_0_u_packer\/g_entry\[8\].entry_clock, 4 far loads, worst 67.2 ps
    ECO: clock net clknet_0_u_packer\/g_entry\[24\].entry_clock, 4 far loads, worst 69.2 ps
    ECO: clock net clknet_4_6_0_clk_core_regs, 1 far loads, worst 101.5 ps

2. Sign-off
===========

``signoff run signoff/rdc_lane.toml -j 5`` ended::

    SIGNOFF FAIL rdc_lane (not signed off): 26 passed; failed: clocks, record

The failed items are below.

* ``port_skew/func/SS/clk_core``: 61.2 ps against 47.05 ps, at
  ``u_packer/_10812_`` (364.0 ps against a mean of 302.7 ps), and 51.7 ps at
  TT. The register hangs behind ``eco_3_buffer``, the clock buffer that the
  routed ECO stage put half-way along ``clknet_4_6_0_clk_core_regs``. The
  final stage swapped that branch to SLVT and moved the register from 64.4
  to 60.8 ps after the mean, which is not enough. The cause is a long clock
  wire that the lane's tree stage leaves to the routed stage. The top's tree
  stage now repeats such wires before routing (run 24); the lane's does not
  yet.
* ``record``: ``timed_endpoints`` 56,027 against 44,976 and ``exceptions``
  1 against 2. Both follow from ``scan_en`` being timed in shift mode
  (commit ``5f53a9f``), which removes its case analysis and times every
  path from it. The record is renewed on the next passing run.

Every other check passed, among them the figures below.

================================== ==================== ====================
Figure                             Run 14               Run 28
================================== ==================== ====================
Setup at SS / hold at FF           +3.8 / +1.7 ps       +7.5 / +2.3 ps
Port-register skew at SS           40.7 ps              61.2 ps (missed)
Clock slew (TT)                    40.1 ps              46.5 ps
IR drop, VDD                       1.08%                1.08%
Cells placed / cell area           61,830 / 9,000 um2   60,339 / 8,901 um2
Power (TT workload)                46.88 mW             46.11 mW
RTL, equivalence, DRC, LVS         pass                 pass
================================== ==================== ====================

3. Not checked
==============

The B0 load was not counted again on this database, so the effect of the
100 ps repair and the new output drivers on it is not yet measured. The
top was not routed against this lane (run 29 stops at global route).
