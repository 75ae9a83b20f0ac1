.. ==========================================================================
.. run29_top_grt.rst : the top's tree stage on the rebuilt lane
.. ==========================================================================

==============================================
Run 29: the top to global route on run 28's lane
==============================================

The top was built from empty to global route at commit ``6745470`` (run 24's
tree stage, pin swaps left out of setup repair), against the lane of run 28
and its views, whose setup and hold values now carry the OCV derate. Its
stages took 30 minutes at 3 threads. The figures of the tree and global
route stages are below, on the placement estimate.

================================== ================ ================
Figure                             Run 24b          Run 29
================================== ================ ================
Lane views                         run 14           run 28, derated
Worst clock pin, 4_cts             54.6 ps          54.2 ps (3 over the 54 ps target)
Setup WNS / TNS at SS, 4_cts       -207.3 / -3,541  -383.1 / -4,588 ps
Hold WNS at FF, 4_cts              -49.3 ps         -23.2 ps
Global route overflow              8 g-cells        0
Hold WNS at FF, 5_1_grt            not read         -36.2 ps
================================== ================ ================

The worst register paths at global route start at ``rst_core_n`` and end at
``u_flow/_58_`` and ``_60_`` (-113.7 ps), the reset path that run 24 found
30.6 ps worse than run 22. The stage's setup figure of -383.1 ps lies
outside the register groups that the path report lists and was not traced
in this run. No detailed route was run.
