.. ==========================================================================
.. run03_top_place.rst : top placement with eight lane abstracts
.. ==========================================================================

=========================
Run 03: top placement
=========================

The top was placed with eight abstracts of the placed lane (``make
top-place``, 4 threads, flow SDC ``constraints/rdc_top_flow.sdc``), on a
984 x 199.5 um die. Three runs decided the present floorplan and constraints.

The first run missed setup by 2.5 ns. Its worst paths all started at
``scan_en``, whose tree reaches every scan flop and clock gate of the top and
of the eight lanes::

    g_lane[0].u_lane/scan_en (rdc_lane)   465.02 6335.84 -5870.81 (VIOLATED)

``scan_en`` is held at 0 by case analysis in the sign-off func mode and is
timed at 5 ns in the shift mode, so the flow SDC now drops only its setup at
the func period and keeps its hold, slew and fanout repair. The flow also
builds its tree by location.

The second run missed by 309 ps. The worst paths were the lanes' own scan
chains, whose ports stood at the east edge up to 900 um from lane 0, timed in
func with the 40% port budget::

    g_lane[0].u_lane/scan_in[1] (rdc_lane)  873.22 1182.46 -309.24 (VIOLATED)

Each lane's six chain ports now stand on the south edge under that lane, and
the top's own chains, ``scan_en`` and ``scan_mode`` stay at the east edge.

===================== ============ ============ ============
Figure                Run 03a      Run 03b      Run 03c
===================== ============ ============ ============
Cells after repair    38,189       36,843       36,391
Cell area (um2)       not kept     6,629        6,557
Utilization           77.9%        76.9%        76.9%
WNS at SS (ps)        -2,525.7     -309.2       -68.3
TNS at SS (ps)        -13.0e6      -11,485      -2,019
Global-route overflow n/a          0            0
===================== ============ ============ ============

Run 03c misses the placed target of -47 ps by 21 ps. Its worst endpoints are
the candidate path: the transport registers of lanes 0 and 1 in
``rdc_merge_link`` and the ``cand_data`` outputs, whose output register is
placed up to 60 ps of wire away from its east pins::

    u_merge/g_link[0].u_link/_1650_/D (SDFHx1_ASAP7_75t_L)  885.11  953.41  -68.30 (VIOLATED)
    cand_data[50] (output)                533.00  597.14  -64.14 (VIOLATED)

An extra transport stage for lanes 0 to 2 was tried in the RTL and dropped
before placement: it raised the top's ``clk_core`` flops to 12,050, so chain 0
would have held 2,009 flops against the limit of 2,000 with six chains in that
domain. The next step is to hold the output register and the east buffers at
the east pins with a region, and then to add the stages with chain 6 moved to
``clk_core``, since the 316 ``clk_axi`` flops fit in chain 7 alone. The top is timed against a lane abstract from placement,
with ideal clocks. Hold, clock tree and routing were not run.

``make check-floorplan-top`` on the run 03c database passes all 18 items,
among them::

    PASS channels: widest channel 8.03 um (at most 10.0)
    PASS scan/length: longest chain 1912 flops (at most 2000)
    PASS scan/lanes: 0 lane chains miss their lane pins
