Floorplan
=========

Gloxinia-HT is laid out at two levels. The slice ``ght_slice`` is hardened once and placed four
times (``u_slice0`` to ``u_slice3``, west to east) as a block in the top ``ght_top``. The slices
stand in a row along the north side of the top. Between them and the south edge lies the spine, a
band that carries over a thousand wide bits each way between the south pins and the slices. A
narrow strip along the north edge holds the TAP, APB and BIST logic under their pins.

.. image:: images/ght_top_place.png
   :width: 600

All sizes below come from ``floorplan/outline.py``, ``floorplan/pin_list.py`` and
``floorplan/macros.py``, which the floorplan stage runs on each level's synthesized netlist. The
figures given are those of the current netlists.

Slice outline
-------------

The slice's outline is sized from the cell area of its scan netlist, at a starting utilization of
54%. The scan netlist is the synthesized netlist with every flop replaced by its scan twin (DFFHQN
by SDFH of the same drive and threshold), as the scan swap does after the floorplan. Utilization is
the standard-cell area over the core area less the macro area.

- core area = scan cell area / 0.54 + macro area
- The slice's shape follows from the top. Four slices, three 8 um channels and two 12 um edge
  margins make the top's width, and the top is 1.6 times as wide as it is tall, with a 70 um spine
  and a 10 um north strip. So h = (4w + 48) / 1.6 - 80 = 2.5w - 50.
- w is the positive root of 2.5w\ :sup:`2` - 50w = core area, rounded up to 0.432 um (whole sites
  and whole M5 pitches). h is the core area over w, rounded up to 1.08 um (whole row pairs, so
  that the rails of slice and top line up).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells of the synthesized slice (without macros)
     - 23,860
   * - flops, all scanned
     - 6,757
   * - scan cell area
     - 4,240 um\ :sup:`2`
   * - macro area (three 64x64, one 128x64)
     - 983 um\ :sup:`2`
   * - core area at 54%
     - 8,835 um\ :sup:`2`
   * - w from the quadratic, then rounded
     - 70.28 um, 70.416 um
   * - h from the core area, then rounded
     - 125.47 um, 126.36 um
   * - starting utilization after rounding
     - 53.6%

The core fills the die, so that the slice's pins lie on its edge and its rows meet the top's rows
at the same pitch. The slice's own rounding comes out of the spine, which the outline script
allows to shrink by up to 5%, because the 1.6:1 aspect ratio of the top is a requirement.

Top outline
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - width: 4 x 70.416 + 3 x 8 + 2 x 12, rounded up to 0.432 um
     - 330.048 um
   * - height: width / 1.6, rounded to 1.08 um
     - 206.28 um
   * - core: die less 1.08 um on each side
     - 327.888 x 204.12 um
   * - slice origin y (whole row pairs above the core's edge, at least 10 um under the north edge)
     - 69.66 um
   * - slice origins x
     - 11.988, 90.396, 168.858, 247.266 um
   * - channels between slices (whole sites)
     - 7.992 um
   * - spine (south edge to the slices)
     - 69.66 um
   * - north strip (slices to the north edge)
     - 10.26 um

Channels are plain: they carry standard cells and wires but no macro, and stay under the 12 um limit.

Spine and regions
-----------------

Synthesis names every cell by the module that it serves, so a region can hold a whole module. The
slice ports and the north-strip modules are held to regions. Legalization keeps other cells out of a
region, so the link and controller logic is left free: its pins and its macros hold it over its own
third of the south edge, and a region there would shut out the top's port registers. Regions never
overlap.

.. list-table::
   :header-rows: 1

   * - Module
     - Region
   * - ``u_port0`` to ``u_port3`` (``ght_slice_port``)
     - under their slice, as wide as the slice, from 4 um above the ingress macros (46.04 um) to
       the slice (69.66 um)
   * - ``u_tap``, ``u_apb_regs``, ``u_bist_ctrl``
     - north strip, 196.02 to 206.28 um

Pins
----

The pin lists ``floorplan/pins/ght_top.pins`` and ``floorplan/pins/ght_slice.pins`` are written by
``floorplan/pin_list.py generate`` from each level's port list and are committed. The floorplan
stage spreads each edge's pins evenly over the edge, 2 um in from each corner, in list order, each
on a track of its layer. South pins alternate between M3 and M5, north pins are on M5.

.. list-table::
   :header-rows: 1

   * - Level
     - Edge
     - Pins
     - Order, west to east
   * - top
     - south
     - 1,118
     - link 0 requests, link 0 responses, memory requests, ``clk`` and ``rst_n``, completions,
       link 1 responses, link 1 requests
   * - top
     - north
     - 165
     - scan ports of slices 0 and 1, APB, TAP, ``scan_en``, the top's own scan ports, scan ports of
       slices 2 and 3
   * - slice
     - south
     - 747
     - request, memory request, completion and response channels, ``clk`` in their middle
   * - slice
     - north
     - 58
     - ``rst_n``, status, BIST, ``scan_en``, then each chain's ``scan_in`` beside its ``scan_out``

Each interface is ordered as its neighbour orders it: valid, ready, then the header from bit 0,
then the data from bit 0. The three groups (link 0, controller, link 1) take 372 pins each, so each
takes one third of the south edge, with ``clk`` and ``rst_n`` at the centre. On the top's south
edge the pins stand 0.292 um apart, on the slice's 0.089 um apart. Alternate pins share a layer, so
each layer's pins on the slice stand 0.178 um apart, about every fifth M3 track and every fourth M5
track.

Macros
------

The register files have all their pins on the west edge of the master, on M4. In the slice, two
64x64 macros stack on the west edge (mirrored, ``MY``) and one 64x64 with the 128x64 on the east
edge (``R0``), so that all pins face inward. The stacks start 12 um above the south edge, above the
port registers, and rise northwards with 4 um between macros (two 2 um halos), each macro on a whole row pair.

.. list-table::
   :header-rows: 1

   * - Edge
     - Macros, south to north
     - Height with gap
   * - west
     - reorder data 127:64, reorder data 63:0
     - 28 + 4 + 28 = 60 um, up to 72.8 um
   * - east
     - reorder header, pending table
     - 28 + 4 + 33.6 = 65.6 um, up to 78.4 um

Rows are cut 2 um around each macro, which keeps cells out of the halos. The macros sit on the die
edge, so no short row is left beside a macro, and every row keeps its tap cells (25 um apart).

At the top, each link's three ingress macros (header, data 63:0, data 127:64) stand in a row
14.04 um above the south edge, evenly spread over that link's third of the edge, in ``R0``. The band
under them holds the top's port registers, and the 28 um between neighbouring macros keeps every
row there long enough for its taps.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Slice
     - Top
   * - M1, M2
     - rails, 0.018 um, every row
     - the same
   * - M5
     - 0.12 um straps, 5.4 um pitch
     - the same, outside the slices
   * - M6
     - 0.288 um straps, 5.4 um pitch
     - the same, outside the slices
   * - M7
     - 0.544 um straps, 10.8 um pitch, the slice's supply pins
     - none
   * - M8
     - none
     - 1.6 um straps, VDD and VSS 25 um apart, 50 um pitch each
   * - M9
     - none
     - 1.6 um straps, VDD and VSS 25 um apart, 50 um pitch each

The register files' M4 rails connect to the M5 straps above them. The top's M8 straps cross each
slice's M7 straps and connect to them, and its M6 straps reach M8 through stacked vias. Vias from M6
to M7 and M8 use a 0.078 um cut pitch, and vias from M8 to M9 a 0.114 um cut pitch, because the
default arrays break the via spacing rules.

VDD bumps stand on a 50 um grid starting at (25, 25) um, and VSS bumps on the same grid offset by
25 um in x and y. Each bump sits over a crossing of its own net's M8 and M9 straps, which are wide
so that the drop across a bump's pad stays small.

Routing layers
--------------

Slices route signals on M2 to M6 and bring their supply up to M7. The top routes signals on M2 to
M7. M8 and M9 carry power only. The slice's abstract blocks M1 to M6 over the whole slice and keeps
its M7 supply straps as pins, so no top signal crosses a slice.

Scan
----

The flops are swapped for scan flops after the floorplan, and chained by placement after global
placement. Each level's flops are cut into vertical strips of equal count, one strip per chain. A
chain runs down the west half of its strip and back up the east half, so that both ends lie near the
north scan pins. Flops of ``pclk`` go ahead of those of ``clk`` within a strip, and a DLLx1 lockup
latch, clocked like the flop ahead of it, goes wherever a chain crosses between the two clocks. The
TAP's registers are left out. ``scan_en`` drives every scan flop and every clock gate's test enable,
and placement repair builds its buffer tree. Each level writes its chains to ``scan_chains.tsv`` in
its build folder.

Checks
------

``scripts/check_floorplan.py`` runs at the end of each level's placement and holds it to this
note: starting utilization between 52% and 56%, every cell outside the macro halos, every macro in
the core, slice macros facing inward, every pin on its listed edge and layer and no pin above the
level's top signal layer, ``MAX_ROUTING_LAYER`` of the flow settings, the chain count, and a longest
chain at most 1.05 times the shortest (over the whole design at the top). The check was seen to fail
on a placed slice whose west macro had been turned to ``R0``::

    FAIL macro u_store.u_data_high.u_mem at x 0 is N, pins must face inward (FN)
    ght_slice: FAIL
