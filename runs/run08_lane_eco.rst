.. ==========================================================================
.. run08_lane_eco.rst : an ECO round on the routed lane, and why it moved
.. ==========================================================================

=====================================
Run 08: ECO round on the routed lane
=====================================

Run 07 left the lane with four kinds of miss (``runs/run07_lane_signoff.rst``):
setup at SS on 14 endpoints in ``u_register`` (-25.3 ps), hold at FF on
three scan hops (-0.5 ps), two packer port registers 59.3 ps after the port
registers' mean clock arrival (limit 47.05 ps), and five or six pins in
``u_background`` at 151 to 154 ps of transition (limit 150 ps).

A scripted ECO round was tried on the detailed-routed database: extraction,
the edits, legalization of new and resized cells with every other cell
locked, the wires of each touched net destroyed, incremental global route and
detailed route. The edits themselves went as planned, against the flow's own
extraction (which read the same -25.3 ps as sign-off)::

    Before ECO: setup ss -25.3 ps, hold ss 15.3 ps
    Before ECO: setup ff 243.9 ps, hold ff -1.3 ps
    ECO: port register u_packer/_10812_ at 401.4 ps moved to clknet_leaf_45_u_detect\/step_clock (3.7 um)
    ECO: u_background/_16277_/A at 152.7 ps, driver u_background/place8635 now BUFx12_ASAP7_75t_L
    ECO: u_register/_12068_/B at 143.2 ps, driver u_register/place8754 now BUFx12_ASAP7_75t_L
        final |  0 |  79 |  0 |  0 |  97 |  +0.0% |  -4.850 | ...  (setup, threshold swaps and sizing)
        final |  0 |  22 |  0 |  +0.0% |  5.078 |  0.000 | u_packer/_10478_/D   (hold)
    ECO: 429 nets touched, their wires destroyed

Three attempts failed before the route:

* The first traced port registers through any logic and found 11,051 of
  them, the clock gates among them, and began moving gates; it was stopped.
  Port registers are now the scan flops within six levels of logic of a
  port, through nets of at most 64 pins.
* ``repair_timing`` crashed (signal 11 in ``stitchTrees``) while
  unbuffering on extracted parasitics; setup is now repaired by threshold
  swaps, sizing and pin swaps.
* Legalization failed (DPL-0033) with resized cells locked over their
  neighbours; only cells that kept their master are now locked.

The detailed router then took up every net again: 552,559 guides were read,
the track assignment laid 430,742 wires, and the first iteration ended with
1,536,327 violations, followed by a connectivity error on ``beat_first``::

    Completing 100% with 1536327 violations.
    Error: checkConnectivity break, net beat_first

So the round could not be routed incrementally with this router, and the
same edits moved to the lane's global-route stage
(``flow/rdc_lane/route_edits.tcl``), after the stock repairs, with a setup
margin of 12 ps, useful skew for the endpoints still short of it, and a
final hold repair. The lane is routed again from that stage (run 09).
