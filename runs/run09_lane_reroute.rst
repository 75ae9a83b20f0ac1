.. ==========================================================================
.. run09_lane_reroute.rst : lane routed again with its own edits; a
..                          functional error found by sign-off
.. ==========================================================================

=========================================================
Run 09: lane routed again with its edits at global route
=========================================================

The lane was taken again from its run 05 clock tree through the global-route
stage with its own edits (``flow/rdc_lane/route_edits.tcl``, commit
``6ac8543``), then routed at 8 threads, finished and streamed. The edits,
ahead of the global route on the placement estimate::

    ECO: 646 port registers
    ECO: port register u_packer/_10812_ at 420.8 ps moved to clknet_leaf_35_u_detect\/step_clock (3.5 um)
    ECO: 3 drivers stepped up for transition
    Skew: u_register/_18748_ at 5.1 ps, its own paths at 714.6 ps: 1 delay buffers
    Skew: u_register/_18747_ at 6.9 ps, its own paths at 636.5 ps: 1 delay buffers
    Skew: u_register/_18691_ at 7.0 ps, its own paths at 711.7 ps: 1 delay buffers

Global route then read -7.8 ps at SS (run 05d: -19.3 ps), and the detailed
route reached 0 violations in 1 h 20 min at 8 threads (21.4 GB peak), against
2 h 14 min at 4 threads in run 07.

``signoff run signoff/rdc_lane.toml`` on the result::

    SIGNOFF FAIL rdc_lane (not signed off): 21 passed; failed: gatesim, equiv, rtl; open: slack, clocks, electrical, record

====================== ====================== ======================
Item                   Run 07                 Run 09
====================== ====================== ======================
Setup at SS            -25.3 ps, 14 endpoints -5.6 ps, 7 endpoints
Hold at FF             -0.5 ps, 3 endpoints   -2.2 ps, 3 endpoints
Port-register skew     59.3 ps                58.3 ps
Data transition (FF)   153.5 ps               153.2 ps
Equivalence            pass                   1 register differs
Gate-level bench       pass                   3 of 12 runs fail
====================== ====================== ======================

Diagnosis: the port-register move hung ``u_packer/_10812_`` on a leaf of
``u_detect``'s gated step clock, another clock gate than its own, so the
register captured in other cycles. Equivalence (``1 of 11001 registers'
next states differ``) and the gate-level bench (``BENCH FAIL`` in the
back-pressure, configuration and storm runs) found it. The move also missed
its aim: the register that sign-off reports late, ``u_packer/_10807_``, was
not among the script's port registers. The move is taken out of the script;
no register changes its clock net there. The transition step-ups touched
other pins than the ones sign-off reports (``u_background/_16283_``, whose
transition comes from its net's length at the end of detailed routing).

The run 09 databases are not kept: the lane's hand-off views, GDS and
whole-run figures stay those of run 07, which the top reads.
