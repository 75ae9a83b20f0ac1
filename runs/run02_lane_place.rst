.. ==========================================================================
.. run02_lane_place.rst : lane placement, configuration capture
.. ==========================================================================

==========================
Run 02: lane placement
==========================

The lane was placed on its designed floorplan (``make lane-place``, 4
threads, flow SDC ``constraints/rdc_lane_flow.sdc``). The first placement, at
FILTERS = 3, missed setup at SS by 145 ps. Every one of the worst endpoints
was in ``u_register``, and each path started at a configuration port::

    Startpoint: cfg_fy[1] (input port clocked by clk_core)
    Endpoint: u_register/_19966_ (rising edge-triggered flip-flop clocked by clk_core)
    u_register/_19966_/D (SDFHx1_ASAP7_75t_L)  885.08 1029.84 -144.77 (VIOLATED)

The 250 ps boundary budget was spent before the fraction weights ``64 - fy``
and the first partial products of the registration were formed. The settings
are stable from 4 cycles before a swath's first beat, so ``rdc_lane`` now
captures every ``cfg_*`` input in one free-running register stage before the
units read it. The second placement, at FILTERS = 2 with the capture stage,
is listed below.

===================== ============ ============
Figure                First        Second
===================== ============ ============
FILTERS               3            2
Cells after repair    54,817       51,171
Core (um2)            17,922       17,480
Utilization           55.2%        54.4%
SLVT share            6.2%         0.9%
WNS at SS (ps)        -144.8       -6.4
TNS at SS (ps)        -6,170       -19.9
Global-route overflow 0            0
===================== ============ ============

The second run meets the placed target of -47 ps. The utilization includes
repair buffers; before repair the floorplan check reads 52.4%. Hold, clock
tree and routing were not run.

The picture of run 02c is ``runs/lane_place.png``. The run was repeated on
the same inputs at 4 threads and gave the same figures (-5.1 ps, -18.0 ps,
51,621 cells).
