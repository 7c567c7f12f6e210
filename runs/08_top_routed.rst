Run 08: routed top
==================

The top was taken through the clock tree, routing and finishing against the routed slice's views.
Six problems were found on the way, each fixed before the next run. The final figures are those of
commit dcaea32 for both levels, whose RTL is that of 38ca03c.

Slice pins off the tracks
-------------------------

Global routing stopped at once::

   [ERROR DRT-0073] No access point for u_slice2/mem_data[1] (ght_slice). 712 pins have none

The slices stood on whole sites (11.988, 90.396 um and so on), which are not whole M3 and M5
pitches, so the slice's pins on those layers missed the top's tracks. ``floorplan/outline.py`` now
puts the slice origins on the 0.432 um grid, which is whole sites and whole M3 and M5 pitches, and
centres the row of slices: 12.096, 92.016, 171.936 and 251.856 um, with channels of 8.208 um.

Crosstalk buffers and the north strip
-------------------------------------

The first routed top had 55,801 cells, of which 10,671 were hold buffers and 10,053 slew buffers
that global-route repair had put on 9,794 nets::

   [INFO RSZ-9972] Found 10375 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 10203 buffers in 9794 nets.

The router's repair cures nets into and over hardened blocks against crosstalk, which no limit of
this design asks for. The cure is turned off in the tool settings (``tools/``). After it, global
route repair added two buffers.

The north strip's TAP, APB and BIST logic was held to a region. The clock buffers join no region,
so the leaf buffers of the strip's flops stood in the channels below it, and those flops were clocked
about 80 ps after the mean: the BIST controller's registers were 79 ps off, and scan hops into the
strip missed hold by 136 ps before repair. Global routing also overflowed along the strip's lower
edge. The region was removed, and the strip's modules are held by their pins.

Congestion at the register files
--------------------------------

With both fixes, 43 edges were still over the reduced capacity after the repairs, in the middle of
the spine and at the edges of the ingress register files. Hold repair adds about 10,000 buffers
after placement, which sign-off needs: the top's registers are clocked at about 370 ps (slow), to
match the slices' own tree behind their clock pins, so the 5% derates leave 20 ps of hold
pessimism between registers on different branches, and the inputs have a minimum delay of 0. The
following fixes each took the overflow down:

.. list-table::
   :header-rows: 1

   * - Change
     - Edges over after repair
     - Hold buffers
     - Cells
   * - crosstalk cures off, no regions (start)
     - 43
     - 10,566
     - 41,337
   * - two free sites each side of every cell in global placement
     - 28
     - 11,721
     - 43,109
   * - rows 4 um short of the register files' pin edges
     - 11
     - 10,210
     - 42,229
   * - ingress macros at the outer ends of the link thirds, 20 um apart
     - 7
     - 8,258
     - 39,783
   * - denser M8 straps and M5 straps over the register files (below)
     - 12
     - 8,585
     - 40,247

The last edges are single tracks over the link 1 register files on M6, which is the only
horizontal layer over them, with free tracks on every one. The global router ended without a
congestion error and the router without a violation. A lower capacity reduction on M6 over the
register files alone (``set_global_routing_region_adjustment`` at 0.10) was tried once and left 264
edges over, at the edges of every register file, so the router reads the value otherwise and the
setting was dropped. Reaching zero needs more room for the link buses across the register files
than the floorplan now gives, for example register files turned so that their long side lies along
the south edge; that was not tried.

Supply drop
-----------

The final report's drop analysis, fed over the M9 straps, gave 67 mV on VSS and 32 mV on VDD at the
ingress register files (10.6% and 5.1% of 0.63 V). Each register file's M4 rails reached the grid
only through the core's M5 straps, 0.12 um wide and 5.4 um apart, which cross an 8.36 um macro once
or twice a net, and the spine had a single M8 strap of each net, cut short of the link thirds' outer
ends. The M8 straps now stand 25 um apart for each net and run to the die's edges, and each
register file has M5 straps of its own, 1.08 um apart, joined to M4 and M6.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD worst
     - VSS worst
   * - M8 at 50 um, core M5 over the register files
     - 32.3 mV
     - 66.9 mV
   * - M8 at 25 um, to the die's edges
     - 25.3 mV
     - 36.4 mV
   * - and register file M5 straps at 1.08 um
     - 14.7 mV
     - 23.9 mV

These are the flow's own figures, with the power of a vectorless analysis and no bump positions;
sign-off feeds the grid at the bumps only.

Final figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Top
   * - Setup WNS, slow
     - -127.2 ps at ``tdo`` (review finding R12), +144.0 ps on ``clk``
   * - Hold WNS, fast
     - +6.3 ps
   * - Hold WNS, slow
     - +30.7 ps
   * - Port registers from the mean, slow / fast
     - 5.0 / 9.8 ps
   * - Register latency, slow
     - 372 to 461 ps, mean 387 ps
   * - Cells
     - 40,247 (8,585 hold buffers, 589 clock buffers)
   * - SLVT share
     - 2.9%
   * - Global route, edges over the reduced capacity
     - 12, one track each
   * - Router violations
     - 0
   * - Antenna violations
     - 0
   * - Drop in the flow's analysis, VDD / VSS
     - 14.7 / 23.9 mV
   * - Time from synthesis to GDS, six threads
     - about 4 min (clock tree 28 s, global route 19 s, detailed route 13 s, GDS 23 s)

The slice of the same commit: setup +34.8 ps (slow), hold +9.6 ps (fast), port registers 11.3 and
10.2 ps from the mean, 33,282 cells, SLVT 1.2%, no overflow, no router violation.

Not run: sign-off, a drop analysis against the bumps, flat timing of the top with the slices'
netlists, and the kit's DRC deck on the merged GDS.
