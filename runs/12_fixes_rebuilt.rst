Run 12: the fixes of runs 09 to 11, rebuilt
===========================================

Both levels were rebuilt by ``make final`` from commit 8745723 with the new power grids (run 09), a tie cell for every tied output port, and a fixed buffer for every scan input (run 11). The build took about 8 minutes on 6 threads. The sign-off command was run on the rebuilt layouts for the checks that the fixes touch, each with its own output folder, and the project's own checks were run on the final netlists.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Setup WNS at SS (flow report)
     - +27.2 ps
     - -126.7 ps, ``tdo`` only
   * - Hold WNS at FF (flow report)
     - +8.1 ps
     - +7.1 ps
   * - Global-route overflow
     - 0
     - 11 edges, one track each
   * - Router violations
     - 0
     - 0
   * - Placed cells
     - 32,763
     - 42,282
   * - SLVT share
     - 1.9%
     - 2.9%

Own checks on the final netlists, all passing:

::

   PASS chain_report: 42 chains of 879 to 890 flops, report build/reports/scan_chains.rst
   PASS scan_shift: final.v with final.v, 42 chains shift as the chain report says
   PASS four_state: netlist control outputs known after three reset cycles, readies low in reset
   PASS slvt_share: SLVT share 2.18% of 173334 cells, limit 28% for every level and the whole
   PASS bist_sim: netlist clean run passes                       (2,765 cycles in all)
   PASS bist_sim: netlist faulty run reports macro 17 address 100

Sign-off checks on the rebuilt layouts
--------------------------------------

Partial runs (``--only``) of ``signoff run`` on the rebuilt layouts, with their own output folders:

.. list-table::
   :header-rows: 1

   * - Level
     - Passed
     - Failed
     - Not finished when recorded
   * - slice
     - structure, lvs, electrical, slack
     -
     - ir, power, clocks
   * - top
     - structure, crossings, lvs, electrical (``tdo`` setup stays open under slack, -117.3 ps at SS)
     -
     - slack, clocks

The slice's drop on the same grid was measured by the sign-off's drop check in run 09 (VDD 0.20%, VSS 0.24%). The LVS shorts and the unbuffered scan inputs of run 11 are gone.

Not run on this layout: the whole sign-off of either level, flat timing, and the TRACKED_LINES sweep (run on the RTL, which has not changed).
