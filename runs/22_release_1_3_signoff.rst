Run 22: release 1.3 signed off by one ``make signoff`` from a clean checkout
============================================================================

Run 21 put an ECO stage on the top's routed layout, and the top's whole sign-off of that layout had
not yet passed in one run: its first run failed ``levels``, because the slice's whole run had been
made in a clean clone and not in the project folder. This run makes the whole sign-off of release
1.3 in one command, in the project folder, from a clean checkout of commit c948f8c (the design, the
constraints and the flow of commit 0820e34; the commits between touch only documents and records).

Command
-------

In a checkout with no ``build`` folder of its own (``build`` a new, empty folder under
``/var/cache``)::

   make signoff THREADS=10 SIGNOFF_JOBS=13 SIGNOFF_ARGS=--record

The build laid both levels out from synthesis to the final stage, the ECO stage included, in
7 minutes, and gave the same final DEF files as runs 20 and 21 (SHA-256 e025aa256df5 for the slice,
ae5780f13db2 for the top). The slice's whole run took about 27 minutes, the top's about 55 (its fault runs
after the other checks) and the own checks 26; the whole command ended after 115 minutes with status 0.

Sign-off
--------

::

   SIGNOFF PASS ght_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ght_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

The top's port-register items of ``clk`` in ``func`` (run 20 failed the one at FF), from
``build/signoff/ght_top/report.json``::

   port_skew/func/SS/clk  0.038826 ns (at most 0.05555), u_bist_ctrl.slice_branch[36]$_SDFFE_PP0P_/CLK at 0.3983, mean 0.3595; 0 of 1568 port registers over
   port_skew/func/TT/clk  0.046574 ns (at most 0.05555), u_bist_ctrl.slice_branch[36]$_SDFFE_PP0P_/CLK at 0.3076, mean 0.261; 0 of 1568 port registers over
   port_skew/func/FF/clk  0.050878 ns (at most 0.05555), u_bist_ctrl.slice_branch[36]$_SDFFE_PP0P_/CLK at 0.2569, mean 0.2061; 0 of 1568 port registers over

The same register that was 56.1 ps after the mean at FF in run 20 is now 50.9 ps after it, 4.7 ps
inside the limit (``capture`` and ``mbist`` give the same figures). Its clock mean is unchanged
(359.5, 261.0 and 206.1 ps at SS, TT and FF), as are those of ``pclk`` (139.1, 100.3 and 78.4 ps)
and ``tck`` (206.6, 144.2 and 108.6 ps), so the integration notes' means stand.

.. csv-table::
   :header: "Figure", "ght_slice", "ght_top"

   "worst setup slack, four modes", "+8.6 ps (SS)", "+32.6 ps (FF; +63.5 ps at SS)"
   "worst hold slack, four modes", "+4.5 ps (FF)", "+4.1 ps (FF; +15.2 ps at SS)"
   "power at the workload, TT (estimate)", "32.49 mW", "184.43 mW with its four slices"
   "static IR drop (estimate)", "0.22%", "1.61%"
   "DRC, judged markers", "0 in 36 windows", "0 in 143 windows"
   "coverage, lines and branches", "100% and 100%", "99.7% and 98.7%"
   "mutants caught, all and control", "29 of 30, 18 of 20", "30 of 30, 19 of 20"
   "placed cells", "29,782", "36,117 (155,245 with four slices)"
   "router violations", "0", "0"

The slice's figures equal those of run 20, since its layout is the same. The top's differ from run
20 by the two swapped clock buffers: setup at SS 0.8 ps lower, power 0.01 mW higher, the rest equal.
``--record`` changed one line of ``runs/signoff.csv`` (the top's power, 184.419 to 184.429 mW).

Own checks
----------

``make own-checks``, the last part of the same command, on the same layouts; every check passed::

   PASS chain_report: 42 chains of 879 to 890 flops, report build/reports/scan_chains.rst
   PASS scan_shift: final netlists, 42 chains shift as the chain report says
   PASS flat_timing: no negative slack in 4 modes at SS, TT and FF, tdo included, clock balance within 5 ps, report build/reports/flat_timing.rst
   PASS bist_sim: final clean run passes
   PASS bist_sim: final faulty run reports macro 17 address 100
   PASS four_state: netlist control outputs known after three reset cycles, readies low in reset
   PASS slvt_share: SLVT share 1.30% of 155245 cells, limit 28% for every level and the whole
   PASS bump_points: signoff/ght_top.toml holds the supply points of 336 VDD and 288 VSS source points
   PASS sweep: workload passes with at least 990 memory requests per 1000 cycles in every window at TRACKED_LINES 24 40
   ght_slice: PASS
   ght_top: PASS
   PASS hold_classes: report /var/cache/ght-build3/reports/hold_classes/hold_classes.rst

(``bist_sim`` ran twice, four-state and two-state; the two floorplan lines are
``scripts/check_floorplan.py``; the reset arcs all met.) Figures:

- Flat timing, worst over the four modes: setup +41.7, +36.5 and +18.3 ps and hold +16.9, +7.0 and
  +4.9 ps at SS, TT and FF; the top's ``clk`` mean +2.9, +1.0 and +0.6 ps from the flat mean (limit
  5 ps).
- Sweep: lowest window 995 at 24 tracked lines and 992 at 40.
- Reset arcs: 126.0 to 250.7 ps (``rst_n``) and 296.8 ps (``presetn``) at SS, 65.4 to 116.6 ps and
  157.1 ps at FF.
- Hold buffers: 3,672 at the top and 1,180 in each slice.
- Chains: 42 of 879 to 890 flops (ratio 1.013 at the top, 890 in each slice chain).

What this run does not cover
----------------------------

- The runs were not made with ``--release``: ``top_congestion`` is still open in ``signoff/pending``
  (5 global-route edges one track over), and a release run fails on any open item.
- ``make handoff`` and ``make tdo-timing`` ran on the same build after the command. The hand-off's
  ``clk`` latency tables of the top equal run 20's (327.4, 241.7 and 193.3 ps at SS, TT and FF with
  an ideal edge), and ``tdo`` is valid 84.2, 61.7 and 48.9 ps after the fall of ``tck``, as in run 20.
