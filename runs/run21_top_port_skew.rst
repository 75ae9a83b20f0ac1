.. ==========================================================================
.. run21_top_port_skew.rst : the top's port registers moved on the route
.. ==========================================================================

==========================================================
Run 21: port registers moved on the balancing chains
==========================================================

1. Starting point
=================

Run 20 missed only port skew among sign-off's judged items (the RTL check
is a fault of the command). Its sign-off output lists every register
clock arrival (``timing/func/SS/sta.tsv``). Read against the mean of all
``clk_core`` registers, which is the mean that the SDC's port budgets count
from (``at_mean_arrival``), nine port registers lay beyond 47.05 ps:

======================================================= ============
Register                                                At SS
======================================================= ============
``u_merge/g_link[2].u_link/g_stage[1].u_stage/_140_``   +72.8 ps
``u_merge/g_link[4].u_link/g_stage[0].u_stage/_140_``   +68.3 ps
``u_ingress/u_img_port/_433_``                          +68.1 ps
``u_merge/g_link[3].u_link/g_stage[1].u_stage/_140_``   +67.1 ps
``u_core_reset/_7_``                                    -54.8 ps
``u_boundary/_746_``, ``_797_``, ``_790_``              -54.0 ps
``u_sequencer/_3230_``                                  -48.3 ps
======================================================= ============

The final ECO of run 20 had judged port registers by their latest arrival
against the mean of the port registers alone (593.0 ps where sign-off's
mean is 612.7 ps), and had taken only 20 startpoints for each output, so it
saw the late four about 16 ps later than sign-off did and did not see the
early five at all. The late four hang on leaf 50 of ``clk_core`` behind a
chain of up to 14 balancing buffers of the tree stage (``skew_3`` to
``skew_1293``, then ``skew_15`` to ``skew_748`` and a slew buffer), all
beside their leaf buffer; a threshold swap of one of them moves a register
by 1 to 3 ps. The three ``u_boundary`` registers were moved early by the
final ECO's own clock swaps (-11.7 ps before them on the flow's reading).

2. Changes (commit ``301bc51``)
===============================

* ``flow/rdc_top/ports.tcl``: port registers are every ``clk_core``
  register that a data input reaches or that reaches an output; arrival is
  read midway between early and late at SS, against
  ``mean_clock_arrival``, as the SDC reads them.
* ``flow/rdc_top/route_eco.tcl`` (the routed repeater stage): a port
  register more than 40 ps late is hung on a net of its own clock chain
  whose arrival puts it at most 20 ps after the mean; one more than 45 ps
  early gets a ``BUFx2`` balancing buffer ahead of its clock pin.
* ``flow/rdc_top/eco.tcl``: the port step moves early registers as well
  (RVT), may cost up to 3 ps of worst setup, and every clock swap above a
  port register is refused if it takes the port registers below it beyond
  40 ps.

The stage's decisions on run 17's routed database::

    ECO port register u_merge/g_link[2].u_link/g_stage[1].u_stage/_140_: 90.8 ps after the mean on slew_11_net; u_merge/g_link[2].u_link/g_stage[1].u_stage/_140_/CLK about 0.8 ps on skew_16_net23518
    ECO port register u_ingress/_50_: 56.0 ps before the mean, delayed by a BUFx2_ASAP7_75t_L
    ECO: 4 port registers moved, 3 buffers removed

with four registers moved, four delayed, the eight repeaters of run 19 and
three buffers left driving nothing removed. The block was detail-routed
again on its guides at 12 threads in 1 h 26 min (violations 16,669, 2,505,
1,389, 78, 6, 3, 3, 2, then 0), filled, extracted and given the final ECO
(938 swaps). After the ECO's port step the flow read the port registers at
+39.8 ps and -38.4 ps; the same ECO on run 20's route, with no moves,
left +62.8 ps and -46.4 ps.

3. Sign-off
===========

``signoff run signoff/rdc_top.toml -j 14 --out build/signoff/rdc_top_run21``::

    SIGNOFF FAIL rdc_top (not signed off): 26 passed; failed: slack, clocks; open: rtl, record; not applicable: frozen, antenna, rebuilt, faults
    pass port_skew/func/SS/clk_core 0.043977 ns (at most 0.04705), u_merge/g_link[4].u_link/g_stage[0].u_stage/_140_/CLK at 0.6572, mean 0.6132; 0 of 889 port registers over
    fail hold/func/FF: -0.007751 ns (at least 0), ref_sos to u_ingress/_50_/D; 2 of 26186 endpoints miss, by 0.0102 ns in all
    fail pending/*: nothing fails under the pending row rdc_top:clocks: remove the row

=========================== ====================== ======================
Item                        Run 20                 Run 21
=========================== ====================== ======================
Port skew at SS / TT / FF   72.8 / 55.0 / met      44.0 / 30.5 / 27.7 ps
Setup at SS                 +7.5 ps                +5.1 ps
Hold at FF                  +0.4 ps                -7.8 ps, 2 endpoints
Hold at SS / TT             met                    +1.0 / +1.1 ps
Transition / clock          148.2 / 41.7 ps        145.7 / 46.1 ps
IR drop VDD / VSS           1.40% / 1.41%          1.40% / 1.41%
DRC, LVS, routing           pass                   pass
=========================== ====================== ======================

Port skew passes at every corner; the clocks check fails only on its
pending row, which has nothing left to cover. Hold at FF now misses on
``u_ingress/_50_`` (-7.8 ps from ``ref_sos``) and ``_49_`` (-2.5 ps from
``ref_sol``), the two delayed registers that data inputs reach: their buffer made them 19 ps later, sign-off reads
``_50_`` 11.0 ps before the mean at SS, and the path from the port is
already RVT throughout (``hold34350``, ``wire7713``, ``wire44815``), so no
swap can slow it. The flow's reading before the final ECO (56 ps early)
was not sign-off's after it. Run 22 leaves registers that a data input
reaches without a balancing buffer.
