.. ==========================================================================
.. run12_top_signoff.rst : routed top, GDS and its first whole sign-off run
.. ==========================================================================

=================================================
Run 12: routed top, GDS and first sign-off run
=================================================

The run 10 top (tree stage and global route, commit ``6ac8543``) was
detail-routed again from its global-route database (``make top-route``, 8
threads; the earlier attempt of run 10 ended with its session). The router
reached no violation in its sixth iteration, after 5 h 22 min and a peak of
20.4 GB::

    [INFO DRT-0199]   Number of violations = 18452.
    [INFO DRT-0199]   Number of violations = 2567.
    [INFO DRT-0199]   Number of violations = 1434.
    [INFO DRT-0199]   Number of violations = 48.
    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 33:21:59, elapsed time = 05:22:14, memory = 18172.33 (MB), peak = 20357.41 (MB)

The final stage (``6_1_fill``, then ``6_final``, which has no edits of its
own at the top) and the GDS merge with the run 11 lane followed. The routed
top's picture is ``runs/top_routed.png`` (``make top-routed-image``).

Figures of the flow's own extraction (``build/rdc_top/reports/6_final.figures``),
against the tree stage's placement estimate of run 10:

==================== ============== ==============
Figure               Run 10a (tree) Run 12 (routed)
==================== ============== ==============
Setup WNS at SS      -170.6 ps      -400.2 ps
Setup TNS at SS      -2,253 ps      -30,756 ps
Hold WNS at FF       -90.7 ps       -318.9 ps
Latest clk_core leaf 762.0 ps       981.2 ps
Worst clock slew     51.2 ps        84.3 ps
Router violations    n/a            0
Cells                60,044         60,044
==================== ============== ==============

Read from the reports:

* The worst setup path runs from ``rst_core_n`` through the core reset
  synchronizer's gate to the merge links; one net on it, from
  ``load_slew22030`` to ``place17866`` (56 fF), has 137 ps of wire delay and
  409 ps of transition once routed, against the placement estimate.
* The latest ``clk_core`` register is still in ``u_halo`` (954.6 ps of
  source latency in ``reports/6_final.skew``), the group of registers behind
  the distant data buffer of run 10, now 190 ps later than at the tree
  stage; the hold misses follow from it.
* The routed top's timing is therefore far from its estimate, and the cause
  is in placement and the tree stage (long transport nets, the ``u_halo``
  leaf), not in routing; it stays open.

Sign-off
========

``signoff run -j 12 signoff/rdc_top.toml`` was started on this database.
Of the checks it had finished when this record was written, size, design,
bench and coverage passed, and equivalence, antenna, crossings, placement,
gate-level simulation, grid and macros ended with nothing failing under the
rows that ``signoff/pending`` still held for them; those rows are removed.
The structure check found two constant outputs, ``axi_bresp[0]``
and ``axi_rresp[0]``, which the interface defines as 0 (the slave answers
OKAY or SLVERR only); they are now listed under ``[[allow]]`` in
``signoff/rdc_top.toml``.
