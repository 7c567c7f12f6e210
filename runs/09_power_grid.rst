Run 09: power grid
==================

The slice's sign-off failed the static drop check, and the top's own final report gave 14.7 mV on
VDD and 23.9 mV on VSS against a limit of 14 mV. Both grids were redesigned. The limits are 0.4% of
0.7 V (2.8 mV) for the slice and 2.0% (14 mV) for the top, at the workload's power plus 2 mW for
each 64x64 register file and 3 mW for each 128x64.

Cause in the slice
------------------

The slice failed with::

   fail drop/VDD: 2.3846 % (at most 0.4), 16.7 mV at u_store.u_header.u_mem (67.532, 26.88)
   fail drop/VSS: 1.4651 % (at most 0.4), 10.3 mV at u_store.u_header.u_mem (67.532, 26.88)
   note: static, with ideal supplies: VDD over its 6 pin shapes on M7; VSS over its 7 pin shapes on M7

The slice draws 32.5 mW, of which the four register files take 27.5 mW (about 39 mA). They stand on
the slice's east and west edges, while the six VDD pin straps on M7 stood every 10.8 um from
x = 8.1 um to 62.1 um, so each stack of register files was fed by a single M7 strap beside it. The
current file showed the path: single M6 straps from that M7 strap to the first M5 strap over the
macro carried 1.7 to 1.8 mA each, and from there the 0.12 um M5 straps (3.9 ohm/um), crossing each
register file once or twice a net, fed the 0.096 um M4 rails.

Fix in the slice
----------------

- M7 pin straps every 2.7 um for each net, 26 of VDD and 27 of VSS, so that three straps of each
  net cross every register file.
- A macro grid over each register file with M5 straps 0.216 um wide and M6 straps 0.288 um wide,
  1.08 um apart for each net, joined to the M4 rails, to each other and to M7.

The core's M5 and M6 straps are unchanged. The register files stand on the slice's edges, and no
signal crosses them, so the macro grid costs no routing. A quick check on the old layout with the
new grid, in the same analysis as the sign-off's, gave 1.5 mV on VDD before the new layout was built.

Cause and fix at the top
------------------------

With the sign-off's bump points as sources, the old top dropped far more than its own final report
showed, which fed the grid over all of its M9 straps::

   fail drop/VDD: 7.5597 % (at most 2), 52.9 mV at u_slice1 (126.468, 153.937)
   fail drop/VSS: 12.312 % (at most 2), 86.2 mV at u_ingress0.u_data_high_ram.u_mem (18.598, 29.04)

The top's limits file names the 128x64 register file in ``macro_mw``, which the top does not
contain, and the sign-off stops on it. The top figures here come from a scratch copy of the limits
without that entry, so the 64x64 register files still count 2 mW each.

The mesh above the slices was one 1.6 um strap of each net every 25 um on M8 and every 50 um on M9,
about 6 and 12.5 ohm/square per net, and each bump fed a 50 um square of it. M8 and M9 may be at
most 2 um wide, so the mesh was made denser instead:

- M8 straps every 5.4 um for each net, VDD and VSS 2.7 um apart, to the die's edges. Each crosses
  every slice pin strap.
- M9 straps every 10 um for each net, VSS 5 um after VDD. This keeps a strap of its own net under
  every VDD and VSS bump, so the bump points in the sign-off configuration are unchanged.
- M7 straps every 2.7 um over each ingress register file, joined to M6 and M8. M6 over those
  register files stays the core's, because the link buses cross them on M6.

Results
-------

The slice now passes::

   PASS  ir           2 of 2 items passed, 1331 s
         note: static, with ideal supplies: VDD over its 26 pin shapes on M7; VSS over its 27 pin shapes on M7

The register files drop 0.3 to 0.7 mV on VDD and 0.6 to 1.1 mV on VSS. The worst VDD drop is now in
the standard cells beside the west register files' halos (1.4 mV), and the worst VSS drop on the
half rail along the south edge (1.6 mV). The floorplan stage warns that one VSS rail above the
128x64 register file, from x = 59.76 um to the east edge, has no via up over two strap pitches,
because the core's M5 straps end at the macro grid's halo. It is within the figures above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - slice, drop on VDD (sign-off)
     - 16.7 mV (2.38%)
     - 1.41 mV (0.20%)
   * - slice, drop on VSS (sign-off)
     - 10.3 mV (1.47%)
     - 1.65 mV (0.24%)
   * - top, drop on VDD (sign-off, scratch limits, slices at 32.5 mW)
     - 52.9 mV (7.56%)
     - 8.1 mV (1.16%)
   * - top, drop on VSS (sign-off, scratch limits, slices at 32.5 mW)
     - 86.2 mV (12.31%)
     - 15.9 mV (2.28%)
   * - top, drop on VDD / VSS (flow's final report)
     - 14.7 / 23.9 mV
     - 2.7 / 2.8 mV
   * - slice, setup / hold (slow / fast)
     - +34.8 / +9.6 ps
     - +30.2 / +9.2 ps
   * - slice, overflow / router violations
     - 0 / 0
     - 0 / 0
   * - top, setup / hold (slow / fast)
     - -127.2 (``tdo``) / +6.3 ps
     - -123.8 (``tdo``) / +2.4 ps
   * - top, edges over reduced capacity / router violations
     - 12, one track each / 0
     - 13, one track each / 0

The top's sign-off run on the new layout counted each slice at 0 mW, because it found no sign-off
run of the slice for the new views, and gave 15.3 mV on VSS with a passing VDD. Its own drop
scripts were run again with each slice at the 32.5 mW of the slice's new sign-off run (183 mW in
all, as before), which gave the top figures in the table. The VSS drop still fails::

   VSS worst u_ingress0.u_data_high_ram.u_mem (18.598, 29.04): 15.9 mV (2.28%)

The slices now drop at most 8.1 mV on VDD and 9.8 mV on VSS. What is left is the band south of the
first row of VSS bumps (y = 48.92 um) and west of the first VSS column (x = 48.92 um), where the
link 0 register files stand. Standard cells in that corner drop 13 mV on VSS as well, so the
current's way in from the bumps, not the register file's own grid, sets the figure. Not tried:

- VSS M9 straps of 1.4 um in the 3.4 um gaps between the straps (``add_pdn_stripe -nets``), which
  about doubles the north to south conductance of VSS. VDD may take the other gaps.
- A bump map shifted 12.5 um south, so that a VSS row runs over the ingress register files. This is
  a package decision, and moves every point of ``power.sources``.

Not checked: the top's sign-off as a whole, and the slice's sign-off beyond the grid, power and drop
checks. The top's fast-corner hold fell from +6.3 to +2.4 ps, under its 5 ps repair margin.
