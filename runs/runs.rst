Runs
====

Each row is a run that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, 30 ps setup uncertainty and the typical-only macro views derated by 10%, so every figure through a macro is an estimate. Placed figures use estimated wire parasitics, routed ones extracted parasitics. Hold is at the fast corner (FF, 0.77 V), from run 05 on with both corners repaired. Cells count standard cells without macros, taps or fill.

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
   * - `05 <05_slice_clock_tree.rst>`_
     - d8ac877
     - slice
     - clock tree; global route stopped
     - -17.7
     - -1,987
     - +8.6
     - not reached
     - not run
     - 32,369
     - n/a
   * - `06 <06_slice_routed.rst>`_
     - d8ac877
     - slice
     - GDS
     - +9.5
     - 0
     - +10.0
     - 0
     - 0
     - 32,291
     - n/a
   * - `07 <07_top_congestion.rst>`_
     - 654894d
     - top
     - detailed placement, global route probes
     - -185.6 (``scan_en`` into the slices)
     - -721
     - n/a
     - 10 edges
     - not run
     - 32,881
     - n/a
   * - `08 <08_top_routed.rst>`_
     - dcaea32
     - slice
     - GDS
     - +34.8
     - 0
     - +9.6
     - 0
     - 0
     - 33,282
     - 6,189
   * - `08 <08_top_routed.rst>`_
     - dcaea32
     - top
     - GDS
     - -127.2 (``tdo``)
     - -127.2
     - +6.3
     - 12 edges, one track each
     - 0
     - 40,247
     - n/a
   * - `09 <09_power_grid.rst>`_
     - 35aa302
     - slice
     - GDS, views
     - +30.2
     - 0
     - +9.2
     - 0
     - 0
     - 33,102
     - 6,172
   * - `09 <09_power_grid.rst>`_
     - 35aa302
     - top
     - GDS
     - -123.8 (``tdo``)
     - -123.8
     - +2.4
     - 13 edges, one track each
     - 0
     - 39,591
     - n/a
   * - `10 <10_slice_signoff.rst>`_
     - dcaea32
     - slice
     - whole sign-off
     - +38.4
     - 0
     - +9.2
     - 0
     - 0 (DRC pass)
     - 33,282
     - 6,189
   * - `11 <11_top_signoff.rst>`_
     - dcaea32
     - top
     - whole sign-off
     - -117.8 (``tdo``)
     - -117.8
     - met
     - 12 edges, one track each
     - not finished
     - 40,247
     - n/a
   * - `12 <12_fixes_rebuilt.rst>`_
     - 8745723
     - slice
     - GDS, partial sign-off
     - +27.2
     - 0
     - +8.1
     - 0
     - 0
     - 32,763
     - n/a
   * - `12 <12_fixes_rebuilt.rst>`_
     - 8745723
     - top
     - GDS, partial sign-off
     - -126.7 (``tdo``)
     - -126.7
     - +7.1
     - 11 edges, one track each
     - 0
     - 42,282
     - n/a
   * - `13 <13_slice_signoff_top_grid.rst>`_
     - fe8c8e2
     - slice
     - whole sign-off, SIGNOFF PASS
     - +32.8
     - 0
     - +7.8
     - 0
     - 0 in its sample
     - 32,763
     - 5,138
   * - `13 <13_slice_signoff_top_grid.rst>`_
     - 8e74981
     - top
     - whole sign-off, FAIL (DRC M4.W.3)
     - -117.6 (``tdo``)
     - -117.6
     - +6.3
     - 23 edges, one track each
     - 206 markers of M4.W.3
     - 45,292
     - 6,273
   * - `14 <14_closure.rst>`_
     - b3e128c
     - slice
     - whole sign-off, SIGNOFF PASS
     - +31.5
     - 0
     - +9.0
     - 0
     - 0 in its sample
     - 32,934
     - 5,144
   * - `14 <14_closure.rst>`_
     - b3e128c
     - top, one tree (rebuilt slice views)
     - route
     - +9.8 (flow, FF)
     - 0
     - -52.5 (flow)
     - 8 edges, one track each
     - 0 router violations
     - 47,442
     - n/a
   * - `14 <14_closure.rst>`_
     - 8714c42
     - top, slice tree and three-buffer trunk
     - whole sign-off, FAIL (two stale pending rows, netlist simulation from seed 1)
     - +32.5 (``tdo`` at FF)
     - 0
     - +7.8
     - 17 edges, one track each
     - 0 judged markers in 143 windows
     - 39,322
     - 5,769
   * - `15 <15_release.rst>`_
     - 5771747
     - slice, layout of run 14 rebuilt unchanged
     - whole sign-off with ``--record``, PASS
     - +31.5
     - 0
     - +9.0
     - 0
     - 0 in its sample of 36 windows
     - 32,934
     - 5,144
   * - `15 <15_release.rst>`_
     - 5771747
     - top, layout of run 14 rebuilt unchanged
     - whole sign-off with ``--record``, PASS
     - +32.5 (``tdo`` at FF)
     - 0
     - +7.8
     - 17 edges, one track each
     - 0 judged markers in 143 windows
     - 39,322
     - 5,769
   * - `15 <15_release.rst>`_
     - 08053ff
     - slice and top, release 1.0
     - ``signoff run --release`` at both levels, PASS
     - +31.5 (slice), +32.5 (top, ``tdo`` at FF)
     - 0
     - +9.0 (slice), +7.8 (top)
     - 17 edges at the top, one track each
     - 0 judged markers (36 and 143 windows)
     - 32,934 and 39,322
     - 5,144 and 5,769
   * - `16 <16_age_bench.rst>`_
     - 1927b9b
     - slice, layout of run 14 rebuilt unchanged
     - whole sign-off with ``--record``, PASS; mutant 13 caught
     - +31.5
     - 0
     - +9.0
     - 0
     - 0 in its sample of 36 windows
     - 32,934
     - 5,144
   * - `16 <16_age_bench.rst>`_
     - 1927b9b
     - top, layout of run 14 rebuilt unchanged
     - whole sign-off with ``--record``, PASS
     - +32.5 (``tdo`` at FF)
     - 0
     - +7.8
     - 17 edges, one track each
     - 0 judged markers in 143 windows, and in two more draws (about 252 windows)
     - 39,322
     - 5,769
   * - `17 <17_eco1.rst>`_
     - 3fefdb8
     - slice, layout of run 14 rebuilt unchanged
     - whole sign-off with ``--release``, PASS
     - +31.5
     - 0
     - +9.0
     - 0
     - 0 in its sample of 36 windows
     - 32,934
     - 5,144
   * - `17 <17_eco1.rst>`_
     - 3fefdb8
     - top, functional ECO 1 on release 1.0's routed top (release 1.1)
     - whole sign-off with ``--record``, PASS; 13 cells added, 22 nets rerouted
     - +32.5 (``tdo`` at FF)
     - 0
     - +7.8
     - 17 edges, one track each (release 1.0's global route)
     - 0 judged markers in 143 windows
     - 39,335
     - 5,771
   * - `17 <17_eco1.rst>`_
     - 35435f4
     - top, functional ECO 1, the layout above
     - whole sign-off with ``--release``, PASS (release 1.1)
     - +32.5 (``tdo`` at FF)
     - 0
     - +7.8
     - 17 edges, one track each (release 1.0's global route)
     - 0 judged markers in 143 windows
     - 39,335
     - 5,771
   * - `18 <18_release_1_2.rst>`_
     - 8f71e27
     - slice, clock structure by query, hold repair on missed ends (release 1.2)
     - whole sign-off with ``--record``, PASS
     - +17.7
     - 0
     - +4.8
     - 0
     - 0 judged markers in 36 windows
     - 30,491
     - 4,975
   * - `18 <18_release_1_2.rst>`_
     - 8f71e27
     - top, ECO 1 in the sources, trunk and ``tck`` chain sized by query (release 1.2)
     - whole sign-off with ``--record``, PASS
     - +32.9 (FF; +97.7 at SS)
     - 0
     - +2.5
     - 8 edges, one track each
     - 0 judged markers in 143 windows
     - 35,001
     - 5,371
   * - `19 <19_release_1_3.rst>`_
     - 2f87298
     - slice, passing ingress counterpart in the issue select, ``scan_en`` timed in shift (release 1.3)
     - whole sign-off with ``--record``, PASS
     - +8.6
     - 0
     - +4.5
     - 0
     - 0 judged markers
     - 29,782
     - 4,918
   * - `19 <19_release_1_3.rst>`_
     - 2f87298
     - top, HASH refusal, passing ingress, balance limit derived from the input hold margin (release 1.3)
     - whole sign-off with ``--record``, PASS; flat timing fails its balance rule (5.4 ps at SS)
     - +32.6 (FF; +86.3 at SS)
     - 0
     - +4.2
     - 7 edges, one track each
     - 0 judged markers
     - 36,099
     - 5,488
   * - `20 <20_release_1_3_balance.rst>`_
     - 48c2c6d
     - slice, unchanged layout, latency views over input slews (release 1.3)
     - whole sign-off with ``--record``, PASS
     - +8.6
     - 0
     - +4.5
     - 0
     - 0 judged markers
     - 29,782
     - 4,918
   * - `20 <20_release_1_3_balance.rst>`_
     - 48c2c6d
     - top, clock balance at both corners with trims, slices' latency at the pin's slew (release 1.3)
     - whole sign-off with ``--record``, **FAIL** on ``clocks`` (one port register 56.1 ps after the mean at FF, limit 55.55); flat timing passes its balance rule (+2.9 ps at SS)
     - +32.6 (FF; +64.3 at SS)
     - 0
     - +4.1
     - 5 edges, one track each
     - 0 judged markers
     - 36,117
     - 5,490
   * - `21 <21_late_clock_eco.rst>`_
     - 0820e34
     - top, ECO stage: clock buffers of late registers to SLVT (release 1.3)
     - whole sign-off with ``--record``: ``clocks`` passes; ``levels`` fails (the slice's run was made in a clone), stopped before ``faults``
     - +53.5 (stage report, SS)
     - 0
     - +5.1 (stage report)
     - 5 edges, one track each
     - passed
     - 36,117
     - 5,490
   * - `22 <22_release_1_3_signoff.rst>`_
     - c948f8c
     - slice and top, one ``make signoff`` from a clean checkout (release 1.3, layout of 0820e34)
     - whole sign-off with ``--record``: **SIGNOFF PASS** at both levels (28 and 30 checks); every own check passes
     - +8.6 (slice); +32.6 (top, FF; +63.5 at SS)
     - 0
     - +4.5 (slice); +4.1 (top)
     - 5 edges, one track each
     - 0 judged markers
     - 29,782 and 36,117
     - 4,918 and 5,490
   * - `23 <23_model_issue_select.rst>`_
     - 0110e71
     - pipeline model with release 1.3's issue select (no layout)
     - ``make model``: no error, 7 covers reached, liveness proved; ``make model-mutants``: all 6 fail as expected
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `24 <24_release_1_4.rst>`_
     - fb1fbf8
     - slice and top, one ``make signoff`` (release 1.4, passing mended)
     - whole sign-off with ``--record``: **SIGNOFF PASS** at both levels (28 and 30 checks); every own check passes
     - +8.6 (slice); +37.1 (top)
     - 0
     - +4.5 (slice); +4.3 (top)
     - 33 edges, one track each
     - 0 judged markers
     - 29,782 and 36,191
     - n/a
