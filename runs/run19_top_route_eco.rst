.. ==========================================================================
.. run19_top_route_eco.rst : the top's routed repeater stage (runs 19, 20)
.. ==========================================================================

==================================================
Runs 19 and 20: routed repeater stage and final ECO
==================================================

1. Routed repeater stage
========================

Run 18 left two transitions over 150 ps at SS, both behind a driver that a
threshold swap cannot make strong enough. The top's repeater stage
(``flow/rdc_top/route_eco.tcl``, commit ``8c1f9c5``) read run 17's routed
extraction and chose its edits before making any::

    ECO: split net net17890, 1 far loads, worst 189.5 ps
    ECO: data net net16211, 4 far loads, worst 157.4 ps
    ECO: split net lane_cand_data[473], 1 far loads, worst 152.2 ps
    ECO: clock net net23389, 1 far loads, worst 61.2 ps
    ECO: clock net net23454, 1 far loads, worst 54.6 ps
    ECO: clock net net23489, 2 far loads, worst 60.7 ps
    ECO: clock net net23483, 1 far loads, worst 63.3 ps
    ECO: clock net net23485, 2 far loads, worst 75.8 ps

A net whose driver is slow, or whose far loads are fewer than two, gets its
buffer half-way between the driver and the far loads; a fast driver with a
group of far loads gets it at their centre. The five clock nets are those
whose far loads pass the flow's clock target of 54 ps. The eight buffers
were legalized with every other cell locked, the touched nets routed again
globally, and the whole block detail-routed again on its guides, at 8
threads in 2 h 5 min::

    Number of violations = 16647, 2414, 1352, 51, 11, 9, 9, then 0

Fill, extraction and the final stage followed: ``flow/rdc_top/eco.tcl`` of
commit ``f9f3721`` for run 20, and the same with the swaps' setup target at
3 ps in place of 8 ps for run 19.

2. Sign-off
===========

Run 19 was judged with ``signoff run -j 12 --out
build/signoff/rdc_top_run19 signoff/rdc_top.toml``. Run 20 was judged
twice: first from a clone of commit ``f9f3721`` whose ``build`` held only
run 20's database (lock not applicable, no lane run beside it, so levels
failed and the lane's power and drop were left out), then in the project
with ``signoff run -j 14 --out build/signoff/rdc_top_run20
signoff/rdc_top.toml``, whose figures stand below where the two differ.

=========================== ====================== ====================== ======================
Item                        Run 18                 Run 19                 Run 20
=========================== ====================== ====================== ======================
Setup at SS                 -1.5 ps, 1 endpoint    -0.9 ps, 2 endpoints   +7.5 ps
Hold at SS / TT / FF        met                    met                    met, +0.4 ps at FF
Transition                  2 pins over, 170.0 ps  met                    met, 148.2 ps
Clock transition            met                    met                    met, 41.7 ps at TT
Port skew at SS / TT        70.9 / 53.4 ps         67.6 / 52.1 ps         72.8 / 55.0 ps
IR drop VDD / VSS           1.40% / 1.41%          1.40% / 1.41%          1.40% / 1.41%
DRC, routing, LVS           pass                   pass                   pass
Swaps                       800                    825                    971
=========================== ====================== ====================== ======================

Run 19's setup misses::

    fail setup/func/SS: -0.00088 ns (at least 0), u_core_reset/_7_/QN to u_flow/_58_/D; 2 of 26190 endpoints miss, by 0.00174 ns in all

The flow's extraction put every path at +1.8 ps or more after the swaps,
so its figures are a few picoseconds kinder than sign-off's on these long
paths. Run 20 swaps until every path reads 8 ps on the flow's extraction,
where it can; only ``u_flow/_55_`` stays below (+1.9 ps), limited by the
other registers of its capturing leaf.

Run 20's closing line in the project::

    SIGNOFF OPEN rdc_top (not signed off): 27 passed; open: rtl, clocks, record; not applicable: frozen, antenna, rebuilt, faults

Open: port skew on the merge links' output registers, whose leaves lie
behind chains of balancing buffers; a swap of one of them to SLVT moves the
register by about 1 ps and was refused whenever worst setup lost more than
that (``ECO port register ... undone`` in the stage's log). The repeater
stage's clock buffers, placed for the flow's 54 ps clock target where
sign-off's limit is 60 ps, made the merge links' registers about 15 ps later
at the flow's reading (run 19: 88.8 ps before the swaps, against 72.5 ps in
run 18), though sign-off reads 67.6 ps and 72.8 ps. The RTL check stays a
fault of the command; ``make check-regsim`` passes on run 20's netlist, as
do scan shift (66 items) and the four-state reset simulation.
