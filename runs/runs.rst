Runs
====

Each row is a run that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, 30 ps setup uncertainty and the typical-only macro views derated by 10%, so every figure through a macro is an estimate. Placed figures use estimated wire parasitics. Cells count standard cells without macros, taps or fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - `01 <01_first_synthesis.rst>`_
     - d58fc8d
     - slice
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 24,345
     - 3,748 without macros
   * - `01 <01_first_synthesis.rst>`_
     - d58fc8d
     - top
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 25,022
     - 3,911 without macros and slices
   * - `02 <02_slice_reset_feedthrough.rst>`_
     - 5e80632
     - slice
     - detailed placement
     - -619
     - -3,153
     - not run
     - not run
     - not run
     - about 29,000
     - 5,492
   * - `03 <03_first_top_placement.rst>`_
     - 856419d
     - top
     - detailed placement, global route probe
     - -128 (``tdo``)
     - -128
     - not run
     - 110 edges
     - not run
     - about 36,000
     - n/a
   * - `04 <04_sized_slice_and_chains.rst>`_
     - f2e8afa
     - slice
     - detailed placement
     - +10.0
     - 0
     - not run
     - not run
     - not run
     - 29,141
     - 5,801
   * - `04 <04_sized_slice_and_chains.rst>`_
     - f2e8afa
     - top
     - detailed placement
     - -136.7 (``tdo``)
     - -136.7
     - not run
     - not run
     - not run
     - 36,491
     - n/a
