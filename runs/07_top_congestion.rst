Run 07: top congestion
======================

The top was placed against the routed slice's views (run 06), and each placement was routed globally
as a probe, with overflow allowed, before the clock tree. The first probe overflowed on 788 gcell
edges by 850 tracks, on M2, M4 and M6 only, in columns at the west edges of slices 1 and 2 and beside
the first macro of link 1, all between the ingress macros and the slices.

::

   M2              820751        187278           22.82%             2 /  0 / 239
   M4              824783        285975           34.67%             3 /  0 / 402
   M6              519950        183169           35.23%             1 /  0 / 209
   [INFO GRT-9010] 788 gcell edges exceed the adjusted capacity by 850 tracks; all have free tracks.

Cause
-----

The nets on the overflowing edges were mostly two-pin nets of 85 to 90 um, from a repeater in one
channel between slices to a repeater or a port cell in the next channel, at the height of the port
regions (46 to 70 um). The link buses go from each link to all four slice ports, and the completion
bus from the steering logic to all four. The slice ports were held to regions as wide as their
slices, legalization keeps other cells out of a region, and repair buffers join none. The repeaters
of these buses could therefore only stand in the 8 um channels, and every wire between a channel and
a port crossed the region edge beside it.

Without the port regions the placer drew the four ports and the arbiters into one block under
slices 1 and 2, packed to the placement density of 60%, while the link thirds of the spine stayed
almost empty. The top's standard cells fill about 17% of the area that slices and macros leave.

Fixes
-----

- The slice ports are held to no region (``floorplan/macros.py``). Their pins keep them under their
  slices.
- The top is placed at a density of 35% (``PLACE_DENSITY``).

.. list-table::
   :header-rows: 1

   * - Probe
     - Port regions
     - Density
     - Overflowing edges
     - Tracks over
     - Tightest area
   * - 1
     - yes
     - 60%
     - 788
     - 850
     - 108%
   * - 2
     - no
     - 60%
     - 441
     - 455
     - 103%
   * - 3
     - no
     - 35%
     - 10
     - 10
     - 99%

The ten edges of the third probe were single tracks, scattered, which the router's later passes
remove.

Power grid
----------

The same floorplan showed two faults in the top's power grid. M6 and M8 both run east to west, and
the grid joined them only where two straps happened to overlap, by 12 vias for the whole spine. The
top now has M7 straps like the slices' own (0.544 um, 10.8 um pitch), joined to M6 and M8. The M8 and
M9 straps also began with VSS, so every bump of the sign-off configuration stood over a strap of the
other net. They now begin with VDD, centred at 24.2 + 50 i um. The grid then has 1,172 vias from M6
to M7 and 392 from M7 to M8.

Not run: the clock tree and routing of these placements, and the drop analysis of the grid.
