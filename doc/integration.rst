Integration notes
=================

Gloxinia-HT is delivered as one hardened block, ``ght_top``, with its four slices already placed inside it. The die carries 16 copies, one per HBM channel group. This note gives what chip integration needs beyond the port specification (Gloxinia-HT interface).

Views
-----

``make handoff`` writes the views of the signed-off database into ``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``ght_top.gds``
     - merged with the slices' GDS; the register-file macros have no GDS in the kit and appear as their LEF outlines
   * - Abstract
     - ``ght_top.lef``
     - pins on M3 and M5 (south and north edges), obstructions up to M7, M8 and M9 reserved for the die's power
   * - Timing
     - ``ght_top_slow.lib``, ``ght_top_typical.lib``, ``ght_top_fast.lib``
     - written one corner per session from constraints without driving cells
   * - Netlist
     - ``ght_top.v``
     - flat gate-level netlist with the slices as their own modules
   * - Parasitics
     - ``ght_top.spef``, slice SPEF per instance
     - extracted from the final layout
   * - Constraints
     - ``ght_top_func.sdc`` and the three test-mode files
     - the mode's case analysis followed by the common clock, port and exception file

Floorplan
---------

The block is a 335.2 x 209.5 um rectangle (1.6:1). Every wide port lies on the south edge, west to east: link 0 requests and responses, the channel controller's memory requests and completions, then link 1 responses and requests. Each group follows its neighbour's own pin order, as listed in ``floorplan/pins/ght_top.pins``, so the die-link layer and the channel controller can abut their pins in order. ``clk`` and ``rst_n`` sit in the middle of the south edge. APB, TAP and scan pins lie on the north edge. The floorplan's sizes are derived in the floorplan note (Gloxinia-HT floorplan).

Clocks and resets
-----------------

- ``clk`` (900 MHz), ``pclk`` (100 MHz) and ``tck`` (50 MHz) are asynchronous to each other. The block synchronizes every crossing itself.
- The die-link ports are budgeted 445 ps outside the block and the controller ports 555 ps, measured from the mean clock arrival at the port registers. The clock at the ``clk`` pin must therefore be balanced with the neighbours' clocks at their pins.
- ``rst_n`` must be asserted together with the channel controller's and the die-link layer's resets, and the requesting dies' ordering points for this tracker must restart with it. A reset of the tracker alone can return an old completion to a new request.

Requesters
----------

Each source die keeps the requester rules of the interface note: tokens per (source, line) from 0, at most 128 unanswered requests per (source, line), ``last`` on the final request of a sequence, and credits per slice for open multi-request sequences. System software reads ``CAPACITY.entries`` and gives every source its share, with the shares adding up to no more than the number of entries.

Test
----

- Scan: 42 chains, 8 for each slice and 10 for the top, each of 879 to 890 flops. ``scan_en`` is the only scan control. The private TAP instruction ``TEST_MODE`` must be loaded before scan, so that each reset follows its port.
- Memory BIST: load ``BIST_START`` with a 1, then read ``BIST_STATUS`` until ``done``. The run takes fewer than 1,400 core cycles, and afterwards the core stays in reset until ``rst_n``.
- ``tdo`` changes on the falling edge of ``tck`` and has no enable. Its output budget is the open item of the design review (R12).

Power
-----

VDD and VSS bumps lie on a 50 um pitch over the whole block, 25 um apart, and feed an M8 and M9 mesh. The static drop limit is 3% at 1.25 times the sustained workload's power, shared as 2.0% for the top's grid and 0.4% for each slice's.
