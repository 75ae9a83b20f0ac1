.. ==========================================================================
.. run06_top_clock.rst : top clock trees, lane feeds and the clk_axi twin
.. ==========================================================================

=======================
Run 06: top clock trees
=======================

The top's trees were built on the run 04e placement (``make top-cts``, 4
threads, both corners loaded). The lanes are timed from this stage on by the
globally routed lane's views (``rdc_lane_grt``), whose mean register
insertion at SS is 335.5 ps. Trials on the run 04d placement decided the
settings; their figures rest on the placed lane's views and serve only for
the tree itself.

With the stock spacing and BUFx8/BUFx12 buffers, the top's registers had a
mean insertion of 809 ps and a spread of 726 to 1,027 ps at SS. Larger
buffers (BUFx12, BUFx16f, a BUFx24 root) every 150 um, and clusters of up to
ten clock gates within 80 um, gave a mean of 519 ps on the same placement::

    RESULT mean 809.3 min 726.5 max 1027.3     (stock settings)
    RESULT mean 519.1 min 437.3 max 670.3      (present settings)

The lanes are taken off the tree before it is built. Each lane's clock pin is
then fed from the clock port by a BUFx16f beside the pin, and the feeds' long
wires are repeatered with the tree's (``repair_clock_nets``, 100 um). A trial
that moved each feed onto the tree net near its pin found no net early
enough within 80 um of the outer lanes, and a first trial that repeatered the
wires after the leaves were balanced lost the balance (the top's mean fell
from 753 to 569 ps under lanes tuned to 753 ps). The leaves of the top's own
tree are balanced to their 95th percentile (598.6 ps), the top's root is
delayed until its registers meet the latest lane's registers, and each
earlier lane's feed is padded by delay buffers whose step is measured as
they go in. The eight lanes' registers then stand within 4 ps of the top's
mean::

    Lane registers at 602.9 ps latest, top registers at 602.3 ps mean

``clk_axi``'s own 34 leaves are balanced first, since its AXI input registers
stood 54 ps after its mean and missed hold by 54 ps at FF. Its tree's root is
then fed from a twin of the first two buffers of the ``clk_core`` branch to
the east region, 1.08 um beside it, and a short delay makes up the rest::

    clk_axi tree 516.5 ps deep, clk_core registers at 602.3 ps, twin of 2 of 16 branch buffers
    clk_axi registers 48.7 ps ahead of clk_core registers
    clk_axi registers -8.9 ps ahead after delay

The first full run stopped in hold repair after 11,704 buffers (RSZ-0060,
the resizer's default share of the cell count), with 8,135 hold endpoints,
most of them scan hops. Hold repair at the top now may add buffers up to 60%
of the cell count.

After repair the tree stage reads setup -170.1 ps at SS (TNS -1,895 ps) and
hold -94.8 ps at FF (TNS -8,320 ps), with 59,987 cells, 31,139 of them
buffers. The setup misses are the enables of the sequencer's lane clock
gates and of the image skid entries of slices 0 and 1. The hold misses are
the AXI input registers: balanced at SS, ``clk_axi``'s leaves do not keep
their order at FF, where the padded leaves speed up more than the
wire-dominated ones, and those registers stand 53 ps after the mean. That is
the failure the specification's section 8 names for a padded root, met here
at the leaves. The FF hold across the crossing bank, after repair, is
+8.0 ps at worst in either direction (``reports/4_cts.crossing``)::

    8.0   slack (MET)

Global route of the top stopped on EST-0104 after its database was saved,
and the top was not routed in this pass. The next step is to balance
``clk_axi``'s leaves at FF as well as SS, and to pull the lane-gate and
skid-entry enable registers next to their gates.
