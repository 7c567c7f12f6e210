Run 04: sized slice and balanced chains
=======================================

Both levels were placed with ``TRACKED_LINES`` at 38 and 10 top chains (commit f2e8afa).

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Outline
     - 71.712 x 129.6 um
     - 335.232 x 209.52 um (1.600)
   * - Synthesized cells
     - 24,943
     - 25,025
   * - Placed cells
     - 29,141
     - 36,491
   * - Flops
     - 7,119
     - 8,791 on chains
   * - Starting utilization
     - 53.7%
     - n/a
   * - Placed utilization
     - 62%
     - n/a
   * - SLVT share
     - 6.2%
     - 3.3%
   * - WNS
     - +10.0 ps
     - -136.7 ps (``tdo``)
   * - Worst register to register
     - +41 ps (wake to pick)
     - +283.9 ps
   * - Scan chains
     - 8 of 889 to 890
     - 10 of 879 to 880, 5 lockup latches

Over the whole design the chains run from 879 to 890 flops, a ratio of 1.013. The slice's worst path is the planned critical loop, the compare of the next token over 64 slots and the oldest-first pick, about 20 logic levels. Placement added about 4,200 cells to the slice, of which about 1,700 are the scan-enable buffer tree.

The design holds 4 x 29,141 + 36,491 = 153,055 placed cells against the plan's 116,000, mostly because the top's own logic is larger than estimated (run 01).

Not run: clock tree, routing, hold and any sign-off check.
