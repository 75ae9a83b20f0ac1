.. ==========================================================================
.. run22_top_signoff.rst : the top's port-register moves without input delays
.. ==========================================================================

==============================================================
Run 22: port registers moved, input registers left unbuffered
==============================================================

1. Change
=========

Run 21 (``runs/run21_top_port_skew.rst``) met port skew and missed hold at
FF behind the balancing buffers that the routed repeater stage had put
ahead of ``u_ingress/_49_`` and ``_50_``, which the input ``ref_sos``
reaches. Commit ``f8607fd`` leaves such registers without a buffer::

    ECO port register u_ingress/_49_: 56.0 ps before the mean, left alone: a data input reaches it
    ECO port register u_ingress/_50_: 56.0 ps before the mean, left alone: a data input reaches it
    ECO port register u_core_reset/_7_: 58.6 ps before the mean, delayed by a BUFx2_ASAP7_75t_L
    ECO port register u_sequencer/_3230_: 51.7 ps before the mean, delayed by a BUFx2_ASAP7_75t_L
    ECO: 4 port registers moved, 3 buffers removed

Everything else is as in run 21: the same four late registers moved, the
eight repeaters, run 17's routed database as the start. The block was
detail-routed again on its guides at 12 threads in 1 h 14 min (violations
16,354, 2,483, 1,456, 54, 8, 7, 7, 2, then 0), filled, extracted and given
the final ECO of commit ``301bc51`` (974 swaps). After its port step the
flow read the port registers at +38.7 ps and -38.0 ps, and at its end
setup at -0.1 ps and hold at FF at +0.2 ps.

2. Sign-off
===========

``signoff run signoff/rdc_top.toml -j 14 --out build/signoff/rdc_top_run22``::

    SIGNOFF FAIL rdc_top (not signed off): 25 passed; failed: slack, clocks, electrical; open: rtl, record; not applicable: frozen, antenna, rebuilt, faults
    fail slew/func/SS: 1 pins over; worst u_merge/g_link[7].u_link/g_stage[0].u_stage/_175_/D 0.1523 ns (at most 0.15)
    fail hold/func/FF: -0.000893 ns (at least 0), ref_valid to u_ingress/u_ref_port/_407_/D; 2 of 26186 endpoints miss, by 0.001268 ns in all
    pass port_skew/func/SS/clk_core 0.042644 ns (at most 0.04705), u_merge/g_link[4].u_link/g_stage[0].u_stage/_140_/CLK at 0.6559, mean 0.6133; 0 of 889 port registers over
    fail pending/*: nothing fails under the pending row rdc_top:clocks: remove the row

=========================== ================ ================ ================
Item                        Run 20           Run 21           Run 22
=========================== ================ ================ ================
Port skew at SS / TT / FF   72.8 / 55.0 ps,  44.0 / 30.5 /    42.6 / 30.9 /
                            met at FF        27.7 ps          28.2 ps
Setup at SS                 +7.5 ps          +5.1 ps          +0.8 ps
Hold at FF                  +0.4 ps          -7.8 ps, 2 ends  -0.9 ps, 2 ends
Hold at SS / TT             met              +1.0 / +1.1 ps   +1.3 / +2.0 ps
Data transition at SS       148.2 ps         145.7 ps         152.3 ps, 1 pin
Clock transition (TT)       41.7 ps          46.1 ps          45.7 ps
IR drop VDD / VSS           1.40% / 1.41%    1.40% / 1.41%    1.40% / 1.41%
DRC, LVS, routing           pass             pass             pass
Cells, power (TT)           59,973, 398.98   59,974, 398.94   59,972, 398.93
                            mW               mW               mW
=========================== ================ ================ ================

The clocks check fails only on the pending row that it no longer needs,
which is removed. The RTL check was tried again with signoff 1.6d on runs
20, 21 and 22 and gives the same 1,353 registers and 48 lane inputs each
time (``tool:`` row kept).

3. What is left
===============

* Data transition: lane 7's output into the merge link's stage register
  ``_175_`` reads 152.3 ps, where the same net read 145.7 ps on run 21's
  route. The two routes differ only by the two buffers left out, yet the
  block is routed again in full on its guides, and this net came out
  slower. Its driver is the lane's output pin, so no swap can help; the
  repeater stage takes nets over 150 ps on the flow's extraction of the
  detailed route, and this one was under it there. A margin below 150 ps
  in that stage, or a buffer at the lane's edge on every lane output that
  runs far, would cover it.
* Hold at FF: ``ref_valid`` into ``u_ingress/u_ref_port/_407_`` misses by
  0.9 ps and ``ref_sos`` into ``u_ingress/_50_`` by 0.4 ps (without its
  buffer now), where the flow read the design's worst hold at +0.2 ps after
  its swaps: the flow's extraction reads a few picoseconds kinder than
  sign-off's at FF on port paths (run 21: -2.8 ps against -7.8 ps). The
  final ECO's hold target (2 ps) is smaller than that difference.
* Port skew is met at each corner with 4.4 ps to spare at SS.

The own checks on run 22 are in ``doc/verification.rst``, section 5.6.
