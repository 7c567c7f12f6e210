Floorplan
=========

Gloxinia-HT is laid out at two levels. The slice ``ght_slice`` is hardened once and placed four
times (``u_slice0`` to ``u_slice3``, west to east) as a block in the top ``ght_top``. The slices
stand in a row along the north side of the top. Between them and the south edge lies the spine, a
band that carries over a thousand wide bits each way between the south pins and the slices. A
narrow strip along the north edge holds the TAP, APB and BIST logic under their pins.

.. image:: images/ght_top_route.png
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
  and whole M3 and M5 pitches). h is the core area over w, rounded up to 1.08 um (whole row pairs, so
  that the rails of slice and top line up).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells of the synthesized slice (without macros)
     - 25,029
   * - flops, all scanned
     - 7,119
   * - scan cell area
     - 4,465 um\ :sup:`2`
   * - macro area (three 64x64, one 128x64)
     - 983 um\ :sup:`2`
   * - core area at 54%
     - 9,251 um\ :sup:`2`
   * - w from the quadratic, then rounded
     - 71.65 um, 71.712 um
   * - h from the core area, then rounded
     - 129.00 um, 129.6 um
   * - starting utilization after rounding
     - 53.7%

The core fills the die, so that the slice's pins lie on its edge and its rows meet the top's rows
at the same pitch. The slice's own rounding comes out of the spine, which the outline script
allows to shrink by up to 5%, because the 1.6:1 aspect ratio of the top is a requirement.

Top outline
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - width: 4 x 71.712 + 3 x 8 + 2 x 12, rounded up to 0.432 um
     - 335.232 um
   * - height: width / 1.6, rounded to 1.08 um
     - 209.52 um
   * - core: die less 1.08 um on each side
     - 333.072 x 207.36 um
   * - slice origin y (whole row pairs above the core's edge, at least 10 um under the north edge)
     - 69.66 um
   * - slice pitch: slice width + 8 um, rounded up to 0.432 um
     - 79.92 um
   * - slice origins x (the row of slices centred, on the 0.432 um grid)
     - 12.096, 92.016, 171.936, 251.856 um
   * - channels between slices
     - 8.208 um
   * - spine (south edge to the slices)
     - 69.66 um
   * - north strip (slices to the north edge)
     - 10.26 um

Channels are plain: they carry standard cells and wires but no macro, and stay under the 12 um limit.
The slice origins are whole multiples of 0.432 um, which is a whole number of sites and of M3 and M5
pitches. The slice's pins then lie on the top's M3 and M5 tracks. With origins on whole sites only,
the router found no access point on 712 slice pins (run 08).

Spine and regions
-----------------

Synthesis names every cell by the module that it serves, so a region could hold a whole module, but
the top holds none. Legalization keeps other cells out of a region, and the clock and repair buffers
join none, so around a region they crowd into the nearest free rows. With the slice ports held to
regions under their slices, the repeaters of the link buses, which go from each link to all four
ports, and of the completion bus were stacked in the 8 um channels, and a global route of the placed
top overflowed on 788 gcell edges at the region edges beside them (run 07). With the TAP, APB and
BIST logic held to the north strip, the leaf clock buffers of its flops stood in the channels below
it, and those flops were clocked 80 ps late (run 08). Each module is now held by its own pins: the
ports under their slices, the link and controller logic over its third of the south edge, and the
TAP, APB and BIST logic under the north pins.

The spine's standard cells fill about 17% of the area free of slices and macros. At the placement
density of 60% the placer drew the four ports and the arbiters into one block under slices 1 and 2,
which overflowed, so the top is placed at a density of 35%. Hold repair then adds about 10,000
buffers, mostly beside the port registers, so global placement keeps two free sites on each side of
every cell for them. The top's residual overflow is given under Routing layers.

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
port registers, and rise northwards with 4 um between macros (two 2 um halos). Each macro stands on
a multiple of 2.16 um, which is a whole number of row pairs and of M4 pitches (0.048 um), so that its
M4 pins lie on the M4 tracks. Placed on row pairs alone, 834 macro pins had no access point and
global routing stopped (run 05).

.. list-table::
   :header-rows: 1

   * - Edge
     - Macros, south to north
     - Height with gap
   * - west
     - reorder data 127:64, reorder data 63:0
     - at 12.96 and 45.36 um, up to 73.36 um
   * - east
     - reorder header, pending table
     - at 12.96 and 45.36 um, up to 78.96 um

In the slice, rows are cut 2 um around each macro, which keeps cells out of the halos. The macros sit on the die
edge, so no short row is left beside a macro, and every row keeps its tap cells (25 um apart).

At the top, each link's three ingress macros (header, data 63:0, data 127:64) stand in a row
15.12 um above the south edge, in ``R0``, at the outer end of that link's third of the edge: the
outer macro 14.4 um from the die edge and 20 um between neighbours. The band under them holds the
top's port registers. The macros block M2 and M4, so the link buses that cross the spine towards
the far ports pass over them on M6 alone. Spread evenly over each third, the inner macros stood in
the buses' way and left single tracks of overflow at their edges (run 08). Rows stop 4 um short of
the macros' west edges, where the pins are, because each register file input needs about 50 ps of
hold buffering, and the buffers and port registers otherwise fill the gcells at the pins. The 20 um
between macros keeps a row of 12 um with its tap.

Power grid
----------

The slice's grid must hold its static drop to 0.4% of 0.7 V (2.8 mV), and the top's to 2.0%
(14 mV), each at the sign-off's power. That power is the workload's plus 2 mW for each 64x64
register file and 3 mW for each 128x64, on top of their Liberty power. In the slice it comes to
32.5 mW, or 46 mA, and the four register files draw 39 mA of it (10 mA for a 64x64, 11.4 mA for the
128x64). Each register file brings its supply in on 18 M4 rails of each net, 0.096 um wide across
its 8.36 um width, so nearly all of the slice's current leaves the grid over four areas of 234 to
281 um\ :sup:`2` on the slice's east and west edges.

.. list-table::
   :header-rows: 1

   * - Layer
     - Slice
     - Top
   * - M1, M2
     - rails, 0.018 um, every row
     - the same
   * - M5
     - 0.12 um straps, 5.4 um pitch, and 0.216 um straps 1.08 um apart over each register file
     - 0.12 um straps, 5.4 um pitch, and 0.12 um straps 1.08 um apart over each register file
   * - M6
     - 0.288 um straps, 5.4 um pitch, and 0.288 um straps 1.08 um apart over each register file
     - 0.288 um straps, 5.4 um pitch
   * - M7
     - 0.544 um straps, 2.7 um pitch, the slice's supply pins
     - 0.544 um straps, 10.8 um pitch, and 2.7 um over each register file
   * - M8
     - none
     - 1.6 um straps, 5.4 um pitch, VDD and VSS 2.7 um apart, to the die's edges
   * - M9
     - none
     - 1.5 um straps, 5 um pitch, VDD and VSS 2.5 um apart

All pitches are those of one net. The slice's M7 pin straps feed its grid, so the slice's drop is
the drop from M7 down to the rails and the register files' M4 rails. We size that path for a 64x64
register file with 10 mA:

- M7 straps every 2.7 um put three straps of each net over every register file, so no M6 strap
  runs more than 1.35 um to a pin.
- M6 straps of each net every 1.08 um over the register file give 26 straps of each net across
  its 28 um, and 78 via arrays from M6 to M7 with a 0.078 um cut pitch. Each carries about
  0.13 mA, and the M6 runs (1.3 ohm/um) drop about 0.1 mV.
- M5 straps 0.216 um wide every 1.08 um tie each M4 rail in seven places, 126 vias of each net. At
  11.8 ohm a cut that is under 0.1 ohm, or about 1 mV at 10 mA, which is most of the slice's drop.

The macros stand on the slice's edges and no signal has to cross them, so the dense M5 and M6 over
them cost no routing. The standard cells draw about 1.1 uA/um\ :sup:`2` and reach M5 every 5.4 um
along their rails. The worst drop is expected beside the register files' halos, where the nearest
M5 strap stands farther off. With the first grid (M7 every 10.8 um, only the core's M5 and M6 over
the register files) the east 64x64 register file dropped 16.7 mV on VDD, because its whole current
came from one M7 strap west of it through single M6 straps carrying 1.8 mA each, and the 0.12 um
M5 straps (3.9 ohm/um).

At the top, each bump feeds the M9 straps of its own net that lie wholly under its 16 um pad, at
four points over 12 um of the pad on each. VDD bumps stand on a 50 um grid starting at
(23.92, 23.92) um, and VSS bumps on the same grid offset by 25 um in x and y. The M9 straps start
with VDD, centred at 4.2 + 5 i um, and VSS 2.5 um further, so three straps of each net lie under
every pad of that net (VDD at 19.2, 24.2 and 29.2 um under the first VDD column, VSS at 41.7, 46.7
and 51.7 um under the first VSS column). ``scripts/bump_points.py`` writes the sign-off's source
points from this geometry and checks that ``signoff/ght_top.toml`` holds them. M8 and M9 are at
most 2 um wide, so the mesh is made dense rather than wide; straps over 1 um wide need 1 um between
them, which 1.5 um straps every 2.5 um leave. Each VDD bump serves about 10 mA.

The mesh went through three steps. With one strap of each net on M8 every 25 um and on M9 every
50 um it had about 6 and 12.5 ohm/square per net, and the sign-off's bump points gave 7.56% on VDD
and 12.31% on VSS. With M8 every 5.4 um and M9 every 10 um for each net it dropped 8.1 mV on VDD and
15.9 mV on VSS (2.28%, run 09), at the link 0 register files, which stand south of the first VSS
bump row and west of the first VSS column. The M9 straps then went to 5 um for each net, which
gives each bump three straps and halves the M9 sheet resistance of each net (run 13). A second
M9 pattern in the gaps of the 10 um one, for VSS alone, was dropped by the grid generator without a
message, so one pattern carries both nets. The M8 straps cross every slice pin strap and connect to
it, and reach the die's edges.

M6 and M8 both run east to west, so the top's own cells reach M8 through the top's M7 straps. Each
ingress register file at the top has M5 straps of its own 1.08 um apart and M7 straps 2.7 um apart
up to M8. Its M6 is the core's, because the link buses cross the register files on M6. Vias from M6
to M7 and from M7 to M8 use a 0.078 um cut pitch, and vias from M8 to M9 a 0.114 um cut pitch,
because the default arrays break the via spacing rules.

Clock tree
----------

Both levels build one tree for ``clk`` from BUFx12, BUFx8 and BUFx4 cells in LVT, with BUFx12 at
the root and a skew limit of 40 ps. Clock wires are estimated as M5 wires (19 ohm/um) rather than
with the platform's 51 ohm/um. The tree is routed on M4 and above.

The register files' clock pins are taken off the clock before the tree is built, because the tree
builder would put the macros on a tree of their own, clocked well ahead of the flops. Afterwards each
register file gets a BUFx12 of its own, driven from the net one level nearer the root than the leaf
of its nearest flop, so that it is clocked with its flops. Hung directly on a leaf net, the two 25 fF
clock pins of a register file slowed that leaf by about 50 ps (run 05). Until release 1.1 the buffer
was of the leaf's own cell and beside the leaf, which clocked the register files 38 to 44 ps (FF)
after their flops, and that cost about 1,100 hold buffers in each slice and 1,560 in the top (run 18).

The top builds its ``clk`` tree for its own registers alone. The tree builder would balance them
against each slice's latest register, which the slice's timing view gives as its clock-tree path,
and that put them at about 470 ps (SS) on a 12-level tree, where 5% OCV on the long unshared clock
paths took over 13,000 hold buffers. The slices' clock pins are therefore taken off the clock before
the tree is built, and hang afterwards on a balanced tree of seven BUFx12 from the ``clk`` pin's
net, one leaf under each pin and each branch at the middle of its two halves.

The two sides are then balanced by query, at both corners of the flow
(``flow/ght_top/clock_balance.tcl``). The flow measures the mean ``clk`` arrival at the top's
registers and at the slices' registers, the latter as each slice pin's arrival plus the slice's own
mean latency behind the pin. The slice's views give that latency for each corner as a table over the
pin's input slew, from 0 to 200 ps (``ght_slice_<corner>.latency``), and the flow reads it at the
slew that the feed gives each pin, about 20 ps at SS and 12 ps at FF. Until release 1.3 the latency
was measured behind a BUFx12 on the pin, whose delay the top's arrival at the pin already holds: that
counted the slices 4.9 ps (SS) and 2.3 ps (FF) later than flat timing found them, and release 1.3's
top came out with its registers 5.4 ps after the flat mean at SS, over the input hold margin (run 19).
Driven by a slew alone, the pin's net hands the slice's first buffer a slew about 5 ps larger than
the feed does, so the measure still counts the slices about 1.9 ps (SS) and 1.1 ps (FF) later than
flat timing on release 1.3's layouts; the balance below is aimed at the measure, and flat timing
judges the result.

Stages go in ahead of the side that is early on the centre of the two corners' gaps, a trunk ahead of
the top's tree (BUFx8, BUFx4 or BUFx2) or a feed ahead of the slices' tree (BUFx12, BUFx4 or BUFx2).
Each round tries one stage of every cell and keeps the one that leaves the smallest largest gap over
the corners, and the rounds stop when no stage lowers it. A stage moves both corners' gaps in the
same direction, so it cannot narrow the spread between them, which was 8.8 ps on release 1.3's routed
top (flat: the slices 7.0 ps early at SS and 1.8 ps late at FF). Up to four trims follow: each tries
every BUFx2 to BUFx16f of the three thresholds on each level of the feed tree (a level's buffers
together, which keeps the slices level with one another) and on each stage, and keeps the one change
that lowers the largest gap most, by 0.2 ps at least. Thresholds scale differently from SS to FF, so a
trim can narrow the spread. The stage fails if the gap exceeds 6.5 ps at any corner. The slices hold a
share of 0.763 of the core clock's registers (4 x 7,119 of 37,323), so a gap between the two means
puts the top 0.763 of it off the flat mean, which flat timing bounds by the flow's input hold margin of
5 ps. The limit is that margin over the share, rounded up to 0.77 (``FLOW_INPUT_HOLD_MARGIN`` and
``TOP_CLOCK_SLICE_SHARE`` in ``flow/ght_top/config.mk``). The stage reports from the clock tree on
give the same measure on that stage's wires (lines ``balance`` of ``<stage>_timing.rpt``). Release
1.1's fixed trunk of three BUFx8 was sized on one layout, and with ECO 1 in the sources it left the
top's registers 51 ps after the slices' (review finding T2).

The ``tdo`` flop is clocked straight from the ``tck`` pin through its own inverter, and the rest of
the ``tck`` tree stands behind a chain of BUFx2, so that ``tdo`` launches ahead of the TAP registers'
mean arrival, from which its output budget counts (review finding R12). The chain is sized by query
too: stages go in until the TAP registers' mean stands 190 ps (SS) after the ``tdo`` flop's clock,
and the stage fails if twelve do not reach it. With release 1.1's lead of 195.7 ps, ``tdo`` met its
budget by 18.2 ps at FF in flat timing. The lead is measured on the rising edge of ``tck``, although
the flop launches on the fall, which reads about 1 ps high at SS.

Port delays count from the mean clock arrival of the registers (``at_mean_arrival`` in the SDC), so
the SDC is read again once the tree is built, and only then is timing repaired. Sign-off holds the
registers on port paths to the larger of 5% of the period and 30 ps from that mean at every corner.
Each stage report from the clock tree on gives the worst of them for ``clk``, ``pclk`` and ``tck``
at the slow and fast corners (``port_skew``), against that same limit (review finding T5). Scan
ports and the top's asynchronous resets are left out of that figure, since they have no port
budget. Falling-edge registers count from the falling edge, so the ``tdo`` flop joins the ``tck``
figure: it stands 195.7 ps (SS) ahead of the TAP mean of 212.4 ps in the top's final report, within
the limit of 1 ns for ``tck`` (the sign-off gives 194.5 ps against 210.9 ps, run 15).

The sign-off holds every port register within 5% of the period (55.55 ps for ``clk``) of its clock's
mean at every corner. The flow's ``port_skew`` figure counts fewer port registers than the sign-off
(1,552 against 1,568 at the top of release 1.3), and a register that it left out,
``u_bist_ctrl.slice_branch[36]``, came 56.1 ps after the ``clk`` mean at FF (run 20): its leaf,
``clkbuf_leaf_38_clk`` (BUFx8), spends 86 ps on its net. An ECO stage between routing and the final
stage (``flow/common/late_clock.tcl``, for levels that set ``LATE_CLOCK_GUARD_<level>`` in the
``Makefile``; the top, at 5 ps) therefore takes every register of every clock, port register or not,
that comes more than the limit less the guard after its clock's mean at a corner, on extracted wires,
and swaps the buffer on its clock pin for the same buffer in SLVT. The cells share footprint and pins,
so no wire changes. The stage stops if a register stays over the limit or a hold check fails. On
release 1.3's top it swapped ``clkbuf_leaf_38_clk`` and ``clkbuf_leaf_39_clk``, and the latest
register came to 52.1 ps (FF) and 39.4 ps (SS) after the mean in the flow's measure, with the worst
hold unchanged (run 21); the sign-off gives it 50.9 ps (FF) and 38.8 ps (SS) (run 22).

Two checks watch the balance. The top's clock-tree stage fails if the gap stays over its limit
after sizing, and flat timing fails if the top's registers come later than the flat mean of all
registers by more than the flow's input hold margin (review finding T2).

.. list-table::
   :header-rows: 1

   * - Level
     - Port registers' latency, slow
     - Mean, slow
     - Mean, fast
     - Port registers from the mean, slow / fast
   * - slice
     - 204.9 to 230.7 ps
     - 216.8 ps
     - 122.7 ps
     - 13.9 / 8.9 ps
   * - top, ``clk``
     - 331.7 to 371.3 ps
     - 345.2 ps
     - 195.0 ps
     - 17.5 / 10.0 ps
   * - top, ``pclk``
     - 142.3 to 146.1 ps
     - 144.5 ps
     - 80.5 ps
     - 2.2 / 1.3 ps
   * - top, ``tck``
     - 16.4 to 216.8 ps
     - 212.5 ps
     - 111.4 ps
     - 196.1 / 102.9 ps (the early ``tdo`` flop)

The figures are those of the final stage reports of run 18 (release 1.2). The slice's are taken from
its own clock pin behind the constraints' BUFx4. Release 1.1's top had its ``clk`` port registers at
343.6 to 433.5 ps (SS), a spread of 90 ps against 40 ps now. At the clock-tree stage of run 18 the
top took three trunk stages and no feed stage, which left the slices' registers 1.7 ps (SS) and
5.2 ps (FF) after the top's.

Timing repair
-------------

Repair sees the slow corner (SS, 0.63 V, 100 C) and the fast corner (FF, 0.77 V) together. The
register files have a typical view only, which serves both. Setup is repaired to a margin of 10 ps
at every stage. Hold is repaired to 5 ps at both levels, after the tree and after global routing,
and only at ends that miss it: left to itself the repair also pads ends that already meet the margin,
which on release 1.1 kept 15 to 75 ps of hold slack beyond it on average. After detailed routing the
ends that routing took under the margin are repaired once more on extracted wires, and routed again.
The top's core inputs are repaired 5 ps beyond the constraints, for the top's mean coming after the
flat mean (section Clock tree). Release 1.1 kept 10 ps inside the slice, because hold inside a block
reads a few ps worse in flat timing than alone. Flat timing is the check on both.

``scan_en`` is left free in the flow SDC, so that its hold is repaired, but its setup at the
functional period is left out after the clock tree: ``scan_en`` changes only while the clock runs
at the shift period, and the ``shift`` mode of the sign-off times it there. Timed at 70% of the
period outside, it pulled 1,057 clock gate enables of the slice to -35 ps and filled its tree with
SLVT inverters (run 06).

Routing layers
--------------

Slices route signals on M2 to M6 and bring their supply up to M7. The top routes signals on M2 to
M7. M8 and M9 carry power only. The slice's abstract blocks M1 to M6 over the whole slice and keeps
its M7 supply straps as pins, so no top signal crosses a slice.

Global routing keeps the platform's 25% reduction of every layer's capacity. It must end without
overflow before detailed routing starts, and the router must end without a violation. Each level's
build folder keeps the congestion table, the edges left over the reduced capacity and the router's
violation count (``route_congestion.rpt``). The slice routes without overflow. The top of release
1.2 left eight edges one track over the reduced capacity, on M2, M4 and M6, most of them 4 to 15 um
below the slices where the port registers' buses turn toward the slice pins, with free tracks on
each (run 18; release 1.1 left 17, release 1.3 five). The top of release 1.4 leaves 40 edges one
track over, on M2, M4 and M6, with free tracks on each, and routes without a violation (run 24). The
count follows small netlist changes: the three forms of release 1.4's ingress trade left 23, 13 and 40
edges with the same floorplan and settings.

After routing, the rows are filled with the platform's filler and decap cells. The top's final
report gives M8 and M9 the extraction rules' resistance, which the platform leaves out.

Slice views
-----------

The top is placed and routed against the routed slice's views in ``build/ght_slice/abstract``:
``ght_slice.lef`` and one Liberty view for each corner, ``ght_slice_slow.lib``,
``ght_slice_typical.lib`` and ``ght_slice_fast.lib``. Each view is written in a session with only
that corner's libraries loaded and the final parasitics read, from the slice SDC without its
``set_driving_cell`` line. With several corners loaded, every view takes the slow corner's
clock-to-output, and a driving cell on the clock port is counted into every arc (25 ps), both of
which hide hold misses at the top. ``make abstract-ght_slice`` writes the same views from the placed
slice into ``build/ght_slice/abstract_place``, and ``make SLICE_VIEWS=place`` starts the top on
them before the slice is routed. Those never stand in for the final views.

Build
-----

``make`` (or ``make final``) builds every level from the committed files: the slice through
synthesis, floorplan, placement, clock tree, routing and finishing, then its views, then the top
through the same stages. Each stage keeps its database, DEF, SDC and timing report in the level's
build folder (``floorplan``, ``place``, ``cts``, ``route``, ``final``), and the finishing stage
also writes ``final.gds``, ``final.v`` and ``final.spef``. A stage is rebuilt when the content of
its inputs changes.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``cts-ght_slice``, ``cts-ght_top``
     - clock tree, timing repair at both corners
   * - ``route-ght_slice``, ``route-ght_top``
     - global route with repair, detailed route, filler cells
   * - ``final-ght_slice``, ``final-ght_top``
     - final netlist, DEF, extracted parasitics, GDS with the cells' and macros' layouts, picture
   * - ``views-ght_slice``
     - abstract and the three timing views of the routed slice

Scan
----

The flops are swapped for scan flops after the floorplan, and chained by placement after global
placement. Each level's flops are cut into vertical strips of equal count, one strip per chain. A
chain runs down the west half of its strip and back up the east half, so that both ends lie near the
north scan pins. Flops of ``pclk`` go ahead of those of ``clk`` within a strip, and a DLLx1 lockup
latch, clocked like the flop ahead of it, goes wherever a chain crosses between the two clocks. The
first stage of a synchronizer must load only its second stage, so it never ends a chain or a clock's
part of one: it trades places with the nearest earlier flop of its clock that is not a first stage.
The TAP's registers are left out. ``scan_en`` drives every scan flop and every clock gate's test enable,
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
