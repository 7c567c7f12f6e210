Run 01: first synthesis and sizing
==================================

Both levels were synthesized at full size with every unit and macro of the plan, at 1111 ps at the slow corner, with LVT and RVT cells, inferred clock gates and the scan ports in the RTL. The top black-boxes the slice.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Clock gates
     - Area without macros (um2)
     - Plan
   * - ``ght_slice`` (``TRACKED_LINES`` = 32)
     - 24,345
     - 6,543
     - 442
     - 3,748
     - 25,000
   * - ``ght_top`` (own logic)
     - 25,022
     - 8,842
     - n/a
     - 3,911
     - 16,000

Sizing
------

We synthesized the slice again with a copied package at several values of ``TRACKED_LINES``. One entry costs about 170 cells, 49 of them flops.

.. list-table::
   :header-rows: 1

   * - Entries
     - 24
     - 32
     - 36
     - 37
     - 38
     - 39
     - 40
   * - Cells
     - 22,685
     - 23,864
     - 24,627
     - 24,886
     - 24,928
     - 25,203
     - 25,402

``TRACKED_LINES`` is set to 38, which is nearest 25,000 cells, in commit 57100f4.

The top
-------

The top's own logic is 57% over the plan's 16,000 cells. Nothing was padded or cut. The causes are structural:

- Every registered valid/ready boundary is a two-entry skid buffer, and each ``ght_slice_port`` registers about 665 wide bits in both directions, which gives 1,330 flops per slice port and 5,320 for the four.
- The only ASAP7 flop with a scan twin has an inverted output, and synthesis keeps the register's polarity for equivalence, so each register bit carries an inverter (5,479 at the top).
- Each skid output bit has a 2:1 multiplexer between the main and the spare register (5,150 at the top).

The plan's top estimate and its floorplan's spine band were derived from 16,000 cells. The placed top uses about a fifth of its free area, so the floorplan still holds (run 04).
