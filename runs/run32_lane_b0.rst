.. ==========================================================================
.. run32_lane_b0.rst : the B0 ECO on run 30's lane
.. ==========================================================================

===================================
Run 32: the lane's B0 ECO on run 30
===================================

The B0 ECO (``flow/b0``, ``make lane-b0-gds``) ran on run 30's routed lane
at commit ``3ed546e`` (every B0 stage input as in ``e2662b0``), at 4 threads with its detailed route at 6. It reads
the A0 database with B0's SDCs (10 ps of hold uncertainty, 100 ps data
transition), repairs transition and hold on the data side only, and routes
the result.

1. Load on A0
=============

The edit session's figures of the A0 database at B0's targets are listed
below.

=============================== ==========
Figure                          A0
=============================== ==========
Setup at SS                     +3.5 ps
Hold at SS / FF                 +9.4 / -3.4 ps
Hold endpoints at FF            27 (-42.8 ps in all)
Pins over 100 ps                1,256
Standard cells                  60,266
Disturbance allowance (4%)      2,410
=============================== ==========

2. Edits
========

``repair_design`` inserted 544 buffers in 279 nets, five nets whose driver
is fast got a repeater beside their far loads, and hold repair added 129
buffers. The session's lines::

    [INFO RSZ-0038] Inserted 544 buffers in 279 nets.
    B0 transition: cand_data[30], 1 loads, BUFx4f_ASAP7_75t_L slew_b0_1 at 63.9 3.8
    [INFO RSZ-0032] Inserted 129 hold buffers.
    B0 edits: setup at ss 3.5 ps, 0.0 ps total
    B0 edits: hold at ff 3.0 ps, 0.0 ps total
    cells_added                678
    cells_resized              16
    cells_disturbed            694
    nets_rerouted              1111

The edits touch 694 cells (1.15% of 60,266) and 1,111 nets. Two pins stay
over 100 ps on the estimate (``_372_/QN`` at 100.7 ps).

3. Route
========

The detailed route took every signal net again from its guides (60,053
nets), as the routed ECO stage of A0 does, since the router here cannot
route an ECO's nets alone (run 27). Routing only the touched nets, as B0
asks, stays open.

4. Not run
==========

The route had not ended when this record was written, so the B0 lane's
sign-off (``signoff/rdc_lane_b0.toml``), its views, the frozen check and
the top's B0 were not run.
