.. ==========================================================================
.. run23_b0_load.rst : load of the B0 ECO on the A0 databases
.. ==========================================================================

=============================================
Run 23: load of the B0 ECO on A0 (run 14, 22)
=============================================

1. Scope
========

This run counts the hold and transition misses that the B0 figures
(specification, section 13) leave on the routed A0 databases, and the cells
that fixing them would take. The lane is run 14 (``build/rdc_lane/6_final``,
sign-off parasitics of ``build/signoff/rdc_lane``). The top is run 22
(``build/rdc_top/6_final``, sign-off parasitics of
``build/signoff/rdc_top_run22``) with the lanes as their hand-off views.
Nothing was changed in either database.

Each session reads one corner's Liberty and SPEF and the sign-off SDC of one
mode, with 5% early and late derates on cells and nets and 10% on the SRAMs,
as sign-off times them. The hold uncertainty is then raised from the SDC's
5 ps to 10 ps on every clock, and the transition limit set to 100 ps on the
design and 60 ps on clock paths. The same count is made in flat timing over
the eight placements, loaded as ``scripts/flat_timing.tcl`` loads them.

2. Commands
===========

The run was made with the driver of ``make b0-load``, pointed at run 22's
sign-off folder, at 3 threads a session::

    B0_OUT=<scratch>/run23 B0_TOP_SPEF=build/signoff/rdc_top_run22/parasitics \
      B0_MEMORY_GB=18 B0_THREADS=3 bash scripts/b0_load.sh

It ran 2 delay-cell sessions, 8 level sessions and 4 flat sessions. A level
session takes about 45 s (lane, 1.6 GB) or 60 s (top, 3.4 GB), and a flat
session about 3.5 min and 6.4 GB. The summary ends::

    PASS b0/lane/load: 1258 cells touched (354 added or resized, 904 displaced), 2.03% of 61830 (at most 4%)
    PASS b0/lane/hold_area: hold buffers 484.4 um2 after the ECO, 5.38% of cell area (under 8%)
    PASS b0/top/load: 2136 cells touched (515 added or resized, 1621 displaced), 3.56% of 59972 (at most 4%)
    FAIL b0/top/hold_area: hold buffers 942.7 um2 after the ECO, 10.35% of cell area (under 8%)
      without setup room: u_ingress/u_ref_port/_407_/D (5.9 ps at FF, 0.0 ps at SS, setup 14.0 ps)
    FAIL b0/top/setup_room: 1 hold endpoints without setup room at SS for their delay cells

``make b0-load-cases`` passes both of its cases. The summary fails on a
lane of 1,000 cells with 60 hold misses (20.00% against 4%) and on a set of
session outputs with one file missing.

3. Delay cells and repeaters
============================

The delay of each candidate was timed from Liberty as the middle stage of a
chain of three of its own kind, with 1 fF of wire on each net. The table
below gives the derated delays that the estimate uses (early at FF and SS
for hold, late at SS for setup).

====================== ========= ========= ========= ==========
Cell                   FF hold   SS hold   SS setup  Area (um2)
====================== ========= ========= ========= ==========
BUFx2 RVT              13.4 ps   27.7 ps   33.0 ps   0.073
BUFx2 LVT              11.2 ps   21.0 ps   24.7 ps   0.073
BUFx2 SLVT             10.0 ps   17.3 ps   20.2 ps   0.073
HB1xp67 RVT            17.8 ps   38.9 ps   44.6 ps   0.058
HB2xp67 RVT            26.8 ps   58.7 ps   69.9 ps   0.073
HB3xp67 RVT            36.1 ps   78.1 ps   98.8 ps   0.088
HB4xp67 RVT            46.1 ps   98.2 ps   129.3 ps  0.102
HB4xp67 LVT            38.0 ps   72.6 ps   94.7 ps   0.102
HB4xp67 SLVT           33.4 ps   58.9 ps   75.5 ps   0.102
====================== ========= ========= ========= ==========

The estimate uses the BUFx2 cells only, because the flow bars the ``xp``
cells for their pin access. Every deficit found is under 10 ps, so a single
BUFx2 covers each endpoint.

The repeater reach was measured on the top's own extraction at SS. The
samples are the nets of BUFx4f and BUFx6f that drive one cell input and run
at least 80% of their routed length on M3 to M5. Their load slew was fitted
against routed length by least squares and solved for 100 ps. The top uses
no BUFx8 on such a net, so its reach was not measured.

====== ======= =============== ============
Buffer Samples Longest sample  Reach
====== ======= =============== ============
BUFx4f 499     78.8 um         104.3 um
BUFx6f 527     128.1 um        108.9 um
====== ======= =============== ============

The scatter about the fit is wide (BUFx6f nets of 50 to 60 um read 41 ps at
the median and 51 ps at the 90th percentile), so the reach is an estimate.
BUFx6f at 108.9 um is used.

4. Counts by class
==================

A transport net is one whose farthest load lies more than 100 um (Manhattan)
from its driver. Scan hops are hold checks into a flop's SI pin from a flop
output, port paths start at an input or end at an output, and register paths
are all other paths between flops. Func and shift give the same counts at
every level and corner, so each table stands for both modes.

The hold misses at 10 ps uncertainty are listed below.

============ ====== ============== ========= ========== ============
Level        Corner Class          Endpoints Worst      Deficit
============ ====== ============== ========= ========== ============
Lane         FF     scan hop       25        -3.30 ps   35.2 ps
Lane         FF     register       6         -1.67 ps   6.5 ps
Lane         SS     none           0         +5.84 ps   0
Top          FF     register       146       -3.27 ps   180.3 ps
Top          FF     scan hop       65        -2.95 ps   62.4 ps
Top          FF     port           10        -5.89 ps   27.4 ps
Top          SS     register       32        -3.72 ps   59.7 ps
Top          SS     scan hop       3         -2.90 ps   6.6 ps
Flat         FF     lane to top    43        -9.98 ps   152.1 ps
Flat         FF     lane, scan hop 184       -3.29 ps   275.8 ps
Flat         FF     lane, register 48        -1.67 ps   51.5 ps
Flat         FF     port           346       -24.55 ps  2,625.9 ps
============ ====== ============== ========= ========== ============

No miss was found from a top register to a lane input pin, at a lane's SRAM
pins or at a clock gate. The flat top register and scan-hop misses equal
the top's own and are not repeated in the table.

The data transition misses at 100 ps are listed below.

====== ====== =========== ===== ===== =========
Level  Corner Class       Nets  Pins  Worst
====== ====== =========== ===== ===== =========
Lane   SS     short net   149   1,394 138.3 ps
Lane   SS     port        147   294   171.7 ps
Lane   SS     SRAM        3     7     139.2 ps
Lane   SS     long net    2     2     107.2 ps
Lane   FF     short net   10    117   144.9 ps
Lane   FF     long net    1     1     101.6 ps
Top    SS     short net   228   1,132 145.0 ps
Top    SS     lane pin    54    89    152.3 ps
Top    SS     long net    7     7     120.7 ps
Top    FF     short net   28    264   146.3 ps
Top    FF     lane pin    2     2     103.5 ps
Top    FF     long net    2     2     106.4 ps
====== ====== =========== ===== ===== =========

The lane's port nets are its outputs, each driven by a BUFx2 into the 10 fF
that the lane's SDC puts on every output. No register clock pin is over
60 ps at either level.

5. Placements
=============

Flat timing finds the same 29 lane-internal hold misses in every placement
at FF (23 scan hops and 6 register paths), all of them among the lane's own
31. The other two (``_388_/SI`` and ``u_background/_21375_/SI``) miss only
against the lane's own port budgets. The pins over 100 ps inside a lane number 1,403 to 1,419 at SS and 118
at FF. Of the nets over 100 ps, 43 are over in some placements only and 22
are over in flat timing only. Every one of them is a lane port net, where
the load is the top's net in place of the lane's 10 fF, or the driver is a
top cell (the 22 flat-only nets are the inputs ``beat_img``, ``beat_ref``,
``cfg_threshold`` and ``cand_ready``, whose fix falls on the top's side). One lane master can
therefore take every lane-internal fix, provided that its port buffers are
sized for the worst of the eight placements.

Two flat classes differ from the hierarchical count. First, the halo
registers of the top (``u_halo/_2871_`` to ``_2883_``) miss hold by up to
9.98 ps from lane 0's ``u_background`` flops, where the lane's timing view
gives no miss. These 43 endpoints are counted for the top. Second, the port
paths read about 19 ps worse in flat timing (``ref_valid`` into
``u_ingress/u_ref_port/_407_``, -24.55 ps against -5.89 ps). The reason is
that the port budgets count from the mean clock arrival over every register,
and in flat timing that mean includes the lane flops (reference pin
``g_lane[7].u_lane/u_difference/_7003_/CLK`` in place of
``u_merge/g_link[1].u_link/_1387_/CLK``). The estimate takes the port paths
from the top's own sessions, as sign-off times them.

6. Cell estimate
================

Each hold endpoint takes the fewest delay cells that cover its deficit at FF
and SS within its setup slack at SS. Endpoints on one net share the chain
of the least of them. A net over the limit whose routed length exceeds the
reach takes one repeater per reach. A shorter net takes one driver upsize,
or one buffer where its driver is a port, a macro or a BUFx16f or BUFx24
already. Each added or resized cell displaces d / (1 - d) neighbours at the
density d of its 10 um bin (clamped at 95%, macro area taken out of the
bin). The cells counted are instances without fill, tap, decap cells,
lanes or SRAMs.

The estimate for each level is given below.

============================ ============ ============
Item                         Lane         Top
============================ ============ ============
Standard cells               61,830       59,972
Allowance at 4%              2,473        2,399
Hold buffers                 31           211
Repeaters and split buffers  26           64
Resized drivers              297          240
Displaced neighbours         904          1,621
Cells touched                1,258        2,136
Share                        2.03%        3.56%
Hold buffer area after ECO   5.38%        10.35%
Endpoints without setup room 0            1
============================ ============ ============

Note that the allowance in the specification, section 13 (about 1,040 and
560 cells) was taken from the planning estimates of 26,000 and 14,000
cells. Against those figures neither level fits. Against the cells of the
routed databases, both fit within 4%, the top with only 263 cells to spare.
Most of the top's count is displaced neighbours, and the buffers at the
lane pins sit in bins of about 90% density.

7. Conclusion
=============

B0 does not fit the A0 top as it stands. The disturbance fits the 4% share
of the present cell count, but two misses cannot be repaired by an ECO.

* Hold buffers are already 10.2% of the top's cell area at A0 (12,718
  buffers named ``hold*``, 927.3 um2), above B0's 8% before a single cell
  is added. The top's A0 hold repair must take this on. A BUFx2 gives
  13.4 ps at FF for 0.073 um2, where one HB4xp67 gives 46.1 ps for
  0.102 um2. The same delay in HB4xp67 cells would take about 380 um2, or
  about 4% of the cell area, if their pin access allows them.
* ``u_ingress/u_ref_port/_407_/D`` (from ``ref_valid``) misses hold by
  5.9 ps at FF with 14.0 ps of setup slack at SS, and the smallest delay
  cell costs 20.2 ps at SS. The clock tree is frozen in B0, so this input
  register's clock must be moved in A0, as the specification, section 8
  intends for every port register.

A0's pre-route repair should also take on the following, each of which
B0 would otherwise carry.

* Repair data transition to 100 ps on parasitics that track the route, at
  both levels. This removes 301 nets from the lane (1,697 pins at SS) and
  289 from the top (1,228 pins), which with their displaced neighbours are
  1,113 of the lane's 1,258 cells and 1,474 of the top's 2,136.
* Size the lane's output buffers for 100 ps into the worst placement's
  load, not the 10 fF of the lane's SDC. These are 147 of the lane's nets,
  and the flat-only misses are at the same ports.
* Buffer the lane outputs that drive the top's strips at the lane's edge
  (54 nets up to 152.3 ps at SS), as run 22's record proposes.
* Repair hold at the halo registers in flat timing, where lane 0's view
  hides 43 misses of up to 9.98 ps.

8. Not run or unchecked
=======================

* Inner clock-tree pins were not checked by this run. The timer's
  clock-path limit read no register clock pin over 60 ps. The project's
  targets check reads 84.6 ps at SS on 9 inner pins of the top's tree
  (run 22). That tree is frozen in B0, so this also falls to A0.
* The estimate places no cell and routes nothing. The displacement model,
  the reach fit and the single-cell fix of a short net are estimates.
* The flat sessions count 3,673 unannotated drivers, all outputs that drive
  no net (the tree builder's dummy loads), as in the flat-timing check.
* The TT corner was not run, since hold is judged at SS and FF.
