Run 02: slice reset feedthrough
===============================

The first placed slice missed timing by 619 ps on a path from the ``rst_n`` input to the ``cpl_ready`` output.

::

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: cpl_ready (output port clocked by clk)
                         777.7  777.7 v input external delay
   ...
                                922.3   data arrival time
   wns -619.0059814453125 tns -3153.150390625

Cause
-----

The slice's ready outputs were the skid buffers' registered ready ANDed with the slice's reset input, as the plan asks of every ready at the top's ports. The slice's port budget gives 70% of the period to the top on each side, so a combinational path from a slice input to a slice output has 30% of the period less than nothing. The pending table's free list also took the reset input directly (-366 ps).

Fix
---

The slice registers the core reset once more at its edge (commit 563e43c), and every slice unit takes that local reset. The top's port readies are still gated by the top's own registered core reset, which falls two cycles after ``rst_n``, and the slice leaves reset one cycle after the top. No transfer reaches a slice in that cycle, because the slice ports' buffers are reset with the top.

.. list-table::
   :header-rows: 1

   * - Placed slice
     - Before
     - After (run 04)
   * - WNS
     - -619 ps
     - +10.0 ps
   * - TNS
     - -3,153 ps
     - 0
   * - Worst path
     - ``rst_n`` to ``cpl_ready``
     - ``scan_en`` to a tag entry register
