.. ==========================================================================
.. run25_parasitics.rst : flow extraction against sign-off, and the estimate
.. ==========================================================================

=====================================================
Run 25: the flow's routed timing and its RC estimate
=====================================================

1. Routed timing against sign-off
=================================

The final stage of run 22 read the worst hold at FF at -0.1 ps where
sign-off read -0.9 ps, and the worst setup at SS at -0.1 ps where sign-off
read +0.8 ps. Run 22's final database was timed again in sessions of
2 threads, one change at a time, on the same endpoints: ``ref_valid`` into
``u_ingress/u_ref_port/_407_/D``, ``ref_sos`` into ``u_ingress/_50_/D`` and
sign-off's 20 worst hold endpoints at FF in func mode.

Three parts differ between the flow and sign-off.

* The extraction content. The final ECO of the top adds M8 straps
  (``divide_upper_grid``, 18 strap pieces on M8 before, 50 after), and the
  flow kept the extraction of the filled database. Extracted again, the
  final database gives exactly sign-off's SPEF (61,117 nets, no net apart
  by 1 aF). The filled database's extraction differs on 5,285 nets, up to
  2.4 fF lower on the clock trunks under the new straps.
* The port budgets' reference. The SDC takes each input and output delay
  from the register nearest the mean clock arrival, picked when the SDC is
  read. The final stage read the SDC before any parasitics were loaded,
  and on the current extraction that pick alone puts hold at FF 7.7 ps off.
  The top's ECO reads the SDC again later, which hid this in run 22.
* The number of corners in a session. Where SS and FF share one session,
  one register is picked for both, which leaves up to 1.0 ps at SS.

How one SPEF is read for several corners is not a cause here. The kit's
extraction rules hold one model, and sign-off's SS, TT and FF files of
run 22 are equal byte for byte. Derates, the lane's views and clock
latency handling were the same in every session.

The worst slacks of run 22's final database in func mode are listed below
for each way of reading it (ps).

============================================ ======== ======= ======== =======
Session                                      Setup SS Hold SS Setup FF Hold FF
============================================ ======== ======= ======== =======
Sign-off, run 22                             +0.83    +1.28   +125.97  -0.89
Flow as run (fill-stage SPEF, SS and FF)     -0.14    +2.11   +128.62  -0.08
Final SPEF, SDC read before it, SS and FF    -4.41    +1.28   +135.44  -8.57
Final SPEF, SDC read after it, SS and FF     +1.84    +1.28   +127.89  -1.17
Final SPEF, SDC read after it, one corner    +0.83    +1.28   +125.97  -0.89
============================================ ======== ======= ======== =======

The second row equals run 22's own figures (``reports/6_final.figures``). On
sign-off's 20 worst hold endpoints at FF, the flow as run was up to 2.6 ps
kinder or harsher than sign-off. With the final SPEF and the SDC read after
it, the difference was at most 0.28 ps with SS and FF in one session and
0.00 ps with one corner a session.

2. Changes to the flow
======================

* ``flow/common/parasitics.tcl`` holds ``extract_corner_parasitics``,
  which extracts the loaded database, writes ``STAGE_CORNER.spef`` for
  every corner, reads each into its corner and reads the SDC again, and
  ``read_corner_parasitics`` for a stage already extracted.
* The fill stage writes ``6_1_fill_ss.spef`` and ``6_1_fill_ff.spef``. The
  final stage reads them with the SDC read after them, extracts the final
  database again once the block's edits are made, and writes
  ``6_final_ss.spef``, ``6_final_ff.spef`` and ``6_final.spef``, the file
  that the lane's views and the hand-off read.
* The final stage then reads each corner alone in a session of its own
  (``flow/common/corner_figures.tcl``) and adds ``setup_alone_CORNER_ps``
  and ``hold_alone_CORNER_ps`` to its figures. These are the figures to
  hold against sign-off.
* The routed repeater stages extract through the same procedure. They
  were not changed in this run, and the lines to replace are given with
  this record's change.

The figures that the changed flow reads on run 22's final database are
given below against sign-off (ps). The shift rows use the shift mode
constraints as sign-off read them for run 22, before scan_en was freed in
that mode.

====== ====== ============ =============== =============
Mode   Corner Check        Sign-off run 22 Changed flow
====== ====== ============ =============== =============
func   SS     setup        +0.83           +0.8
func   SS     hold         +1.28           +1.3
func   FF     setup        +125.97         +126.0
func   FF     hold         -0.89           -0.9
shift  SS     setup        +2184.89        +2184.9
shift  SS     hold         +1.28           +9.5
shift  FF     setup        +2476.07        +2476.1
shift  FF     hold         -0.89           -2.6
====== ====== ============ =============== =============

Func mode and shift setup agree to the tenth of a picosecond. Shift hold
does not, for a reason outside the parasitics: sign-off reads its own copy
of the kit's sequential Liberty, in which the ``when`` condition of the
``ICGx*`` CLK to GCLK arc is removed. With ``scan_en`` held at 1 the kit's
condition changes the clock arrivals through the gates, so another
register is picked as the reference (``u_merge/g_link[7].u_link/_0953_``
in place of ``u_merge/g_link[1].u_link/_1387_``). A sign-off-like session
with the kit's file read -2.61 ps at FF, and with sign-off's copy
-0.89 ps. Since the shift constraints now leave ``scan_en`` free, the
condition no longer holds constant in that mode, and the next sign-off run
will show whether the difference remains.

3. The estimate against the routed extraction
=============================================

Routed hold was 25 to 30 ps worse than the placement estimate on which the
top is repaired (runs 16 and 17). On run 22's final database, the same
paths were timed on the placement estimate and on the final extraction,
and the nets of the crossing path into ``u_boundary/_799_`` were compared
net by net. Per-unit figures come from the routed length of each net on
each layer (final DEF) and its extracted R and C.

The routed extraction per micron, over nets of 40 um or more, is given
below beside the estimate's settings. R includes the vias.

============================ ============ ============ ============ ============
Nets                         R (ohm/um)   C (fF/um)    Estimate R   Estimate C
============================ ============ ============ ============ ============
Top, signal                  28.8         0.177        32.3         0.173
Top, clock                   22.7         0.148        19.3 (M5)    0.172 (M5)
Top, clk_axi trunk, M6/M7    14 to 15     0.118-0.120  19.3 (M5)    0.172 (M5)
Lane, signal                 45.3         0.157        32.3         0.173
Lane, clock                  37.1         0.143        19.3 (M5)    0.172 (M5)
============================ ============ ============ ============ ============

The data nets track well. The clock nets do not, and not in one
direction. The ``clk_axi`` twin trunk runs 50 to 113 um a net on M6 and M7
with few neighbours, where the extraction reads about 0.12 fF/um against
the estimate's 0.172 (``net23424``: 9.84 fF routed, 14.06 fF estimated, for
82.3 um). The ``clk_core`` branch to ``u_boundary`` partly takes M4 and
detours (``net23384``: 67.3 um routed, 12.78 fF against 9.50 fF
estimated). At FF the estimate clocks the launching ``u_regs`` registers
62 ps late and the capturing ``u_boundary`` register 26 ps late, so the
crossing reads 38 ps kinder than routed.

Two uniform clock settings were tried with ``set_wire_rc -clock`` on the
placement estimate. The first is the top's routed clock average, the
second the trunk's. Hold slack at FF is listed below (ps).

=================================== =========== =========== =========== ========
Endpoint                            Estimate    22.7 ohm/um 14.0 ohm/um Routed
                                    (M5)        0.148 fF/um 0.120 fF/um
=================================== =========== =========== =========== ========
``ref_valid`` to ``_407_/D``        -17.47      -19.76      +6.58       -1.17
``ref_sos`` to ``_50_/D``           -12.04      -14.74      +13.67      -0.65
``u_regs/_1635_`` to ``_799_/D``    +40.87      +36.99      +38.56      +2.85
``u_regs/_1587_`` to ``_751_/D``    +38.88      +34.97      +36.93      +2.85
``u_regs/_1713_`` to ``_1625_/SI``  +2.85       +1.99       +3.85       +4.11
``scan_in[1]`` to ``_1459_/SI``     +6.72       +3.93       +18.25      +0.47
Worst hold at FF                    -17.47      -19.76      -0.70       -1.17
=================================== =========== =========== =========== ========

Neither setting brings the crossing within a few picoseconds. The trunk
value moves the launching clock to its routed arrival (345.4 ps against
346.5 ps) and the capturing clock 34 ps early, so the crossing error stays
at 36 ps. The error comes from where each clock is routed (layer,
neighbours and detour), which one value per micron cannot carry. The
common and top setup files are therefore left as they are. A top-only
``set_wire_rc -clock -resistance 0.0227 -capacitance 0.148`` would be the
routed average, and ``0.0371`` and ``0.143`` the lane's, but neither
improves the paths above.

4. What was not checked
=======================

* The changed fill and final stages were run end to end on the lane only,
  from run 14's repeater-stage database into a scratch folder (46 swaps,
  each corner alone read setup at SS +3.2 ps and hold at FF +1.7 ps on the
  flow constraints). That database was not given to sign-off. No new top
  database was made, and the top's figures above come from sessions that
  run the same procedures on run 22's final database.
* The routed repeater stages were not run with the new procedure.
* The global-route estimate was read on run 22's routed database, where
  the clock nets kept almost no estimated parasitics (capture at FF about
  150 ps early). It is not used above, and the estimate on
  ``5_1_grt.odb``, whose netlist precedes run 22's ECO, was not read.
* TT was not timed. The per-micron figures rest on nets of 40 um or more.
