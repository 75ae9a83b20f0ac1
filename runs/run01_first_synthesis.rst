.. ==========================================================================
.. run01_first_synthesis.rst : first full-size synthesis and FILTERS
.. ==========================================================================

=============================
Run 01: first synthesis sizes
=============================

Both levels were synthesized at full size with ``make lane-synth`` and
``make top-synth`` (Yosys, ASAP7 LVT at SS, the lane as a black box at the
top). The counts from ``1_synth.stat`` are compared with the estimates below.

================== ========= ========== ========= ============ ============
Level              FILTERS   Cells      Flops     Area (um2)   Estimate
================== ========= ========== ========= ============ ============
rdc_lane           3         49,353     11,061    8,483        26,000
rdc_lane           2         47,882     10,864    8,280        26,000
rdc_top (own)      2         27,945     11,784    4,798        14,000
================== ========= ========== ========= ============ ============

The areas include the four SRAMs of a lane (1,405 um2). The filter count moves
the lane by only 1,500 cells, so FILTERS is set to 2, the accepted value
nearest the estimate, and the planned size is corrected instead. The lane
holds about 11,000 flops against the 6,500 that the estimate assumed: the
block-sum ring and finished-row totals behind the sequential divider (about
1,900), the 2,048 flops of the candidate FIFO, the image and position carried
through the 13 registration and correction steps, and the 3x3 window
registers. The top holds six image and four reference skid entries per lane
slice and the per-lane candidate transport, about 11,800 flops. With these
figures the block is about 406,000 cells (8 x 47,233 + 27,945 at the flow's
own synthesis), against the 222,000 of the estimate. Both levels stay within
the locked runaway bounds (78,000 and 42,000 cells).
