Run 15: rebuild on a new machine, the netlist bench at power-up, and release 1.0
================================================================================

This run rebuilt both levels from committed files on a machine whose build folder was empty, mended
the bench fault that stopped the top's netlist simulation in run 14, took the open findings T2 to T6
of the review of the top's clock structure, and made the whole sign-off runs with ``--record`` and
then with ``--release`` from clean checkouts.

Builds
------

Each build is ``make final THREADS=6`` into an empty folder. The first, from commit a923c6f, took
6 min 54 s. The second, into a second empty folder with the report changes of commit c450188,
took 7 min 23 s, and a third rebuilt from the clock-tree stage after a comment change (commit
5771747) in 5 min 21 s. The final netlists and DEF files of all three builds equal each other and
those of run 14, which were built at the same thread count::

   ght_slice/final.v    84b91b9877a7      ght_top/final.v    353a9eccf8d9
   ght_slice/final.def  d978330a6a25      ght_top/final.def  d88375add2cb

(the first 12 hex digits of each file's SHA-256). The GDS files differ only in their time stamps.
Every figure of run 14 that rests on the layout therefore stands for this run too, and the layout
pictures were drawn again unchanged.

The netlist simulation at power-up
----------------------------------

Run 14's top failed its netlist simulation from the random start state of seed 1 in 12 of 24 runs::

   fail final/test=workload: fails from seed1: BENCH FAIL: cycle 0: response on link 0 without request: 00002dcd33fb

Cause: until the core's reset register has loaded the start reset (the third ``clk`` edge with
``rst_n`` low) the netlist's state is whatever the seed gave it, so ``link0_rsp_valid`` can be high
at cycle 0. The bench counted handshakes in those cycles as reset-edge transfers but still passed
them to its response check. Fix (commit b3c03a6): in the reset at start, before the core follows
it, handshakes are counted and not checked. In a later reset the queued traffic that meets the
first three edges is still checked, as before. The interface note now says that the ``clk`` ports
carry no meaning before that edge at power-up (Gloxinia-HT interface, section Resets).

After: ``signoff run signoff/ght_top.toml --only lock,design,bench`` passed (bench 17 of 17 items,
1,090 s), and ``--only gatesim`` on the final netlist passed all 24 runs, from seeds 1, 2 and 3 and
all ones. Its only failing item was the pending row, which had nothing left to cover, and the row
went (commit f9119ef).

Review findings T2 to T6
------------------------

- T5: the flow's ``port_skew`` lines now take the sign-off's limit (the larger of 5% of the period
  and 30 ps) and cover ``pclk`` and ``tck``. Final stage report of the top::

     port_skew clk slow registers 1552 of 8740 latency 343.6 to 433.5 mean 355.5 port_worst 12.9 (...) limit 55.6 met
     port_skew pclk slow registers 50 of 57 latency 181.6 to 188.2 mean 184.6 port_worst 3.6 (...) limit 500.0 met
     port_skew tck slow registers 9 of 50 latency 215.5 to 217.0 mean 216.4 port_worst 0.6 (...) limit 1000.0 met

- T2: the top's trunk step stops (FLW-0871) when the ``clk`` pin's net has a load other than the
  tree's root; the same procedure, run on the final database's ``clk`` net (trunk and slice feed),
  stops with ``clock net clk has 2 loads``. Flat timing now gives the clock balance and fails where
  the top's mean comes later than the flat mean by more than the input hold margin; with
  ``--margin -20`` it fails as it should.
- T4: flat timing judges setup and hold at SS, TT and FF in all four modes and counts ``tdo``.
- T3 and T6: the integration notes give the mean arrival of each clock at each corner, as the
  top's whole sign-off measures it (``clk`` 355.8, 257.3 and 202.1 ps, ``tck`` 210.9, 147.3 and
  110.9 ps at SS, TT and FF). The sign-off's port skew of ``tck`` counts the falling-edge ``tdo``
  flop too (194.5 ps ahead of the mean at SS, limit 1 ns), which the flow's lines do not, so T5
  stays open in that part.

Flat timing, on the final netlists and parasitics (twelve sessions, 70 s), in ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Hold WNS
     - ``clk`` mean, top / slices / all
     - Top less all (limit 10)
   * - SS
     - +65.6 (``tdo``)
     - +22.0
     - 355.5 / 366.5 to 368.5 / 364.6
     - -9.0
   * - TT
     - +35.6 (``tdo``)
     - +13.2
     - 256.8 / 266.7 to 268.3 / 264.9
     - -8.1
   * - FF
     - +18.2 (``tdo``)
     - +7.4
     - 201.4 / 210.1 to 211.4 / 208.5
     - -7.1

Style
-----

No script or document outside ``tools/`` names a synthesis, place-and-route, simulation or
equivalence tool: the bench script and the BIST simulation reach the simulator and the netlist
writer through ``tools/sim.env`` and ``tools/sta.env``, and the makefile reaches the flow's tool
names through ``tools/flow_names.mk``. ``scripts/run_bench.sh "+test=latency"`` built and passed
afterwards (latency 10 cycles).

Whole sign-off with --record
----------------------------

``make signoff THREADS=6 SIGNOFF_JOBS=13 SIGNOFF_ARGS=--record`` from a clean checkout of commit
5771747, with ``build`` linked to the folder of the second build.

Both levels passed. The verdict lines and the checks that decided the open items of run 14::

   SIGNOFF PASS ght_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  gatesim      24 of 24 items passed          (top)
   PASS  slack        84 of 84 items passed          (top)
   PASS  drc          3 of 3 items passed            (top; the deck ran on 143 of the die's 714 windows)
   SIGNOFF PASS ght_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The slice took 43 minutes and the top 62 on 13 cores. Every figure that the sign-off writes to
``runs/signoff.csv`` came out equal to run 14's, so the file is unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ght_slice``
     - ``ght_top``
   * - Setup slack (worst mode and corner)
     - +31.5 ps (SS)
     - +32.5 ps (``tdo`` at FF; +95.7 ps at SS, +55.7 ps at TT)
   * - Hold slack
     - +9.0 ps (FF)
     - +7.8 ps (FF)
   * - Power, workload at TT (estimate)
     - 32.52 mW
     - 182.9 mW with its four slices
   * - Static drop, VDD / VSS (estimate)
     - 0.24% / 0.28% (share 0.4%)
     - 0.82% / 1.61% (share 2.0%)
   * - Coverage, lines / branches
     - 100% / 100%
     - 99.7% / 98.7%
   * - Mutants, all / control
     - 28 of 30 / 19 of 20 (survivors 6, 13; 95)
     - 30 of 30 / 19 of 20 (survivor 93)
   * - DRC
     - no judged marker in 36 of 104 windows
     - no judged marker in 143 of 714 windows
   * - Synthesized / placed cells
     - 25,029 / 32,934
     - 24,829 / 39,322
   * - Die area
     - 9,293.9 um2 (goal 9,294)
     - 70,237.8 um2 (goal 70,238)

Own checks on the final layouts, from the same ``make signoff``::

   PASS chain_report: 42 chains of 879 to 890 flops, report build/reports/scan_chains.rst
   PASS scan_shift: final netlists, 42 chains shift as the chain report says      (four-state and two-state)
   PASS flat_timing: no negative slack in 4 modes at SS, TT and FF, tdo included, clock balance within 10 ps
   PASS bist_sim: final clean run passes                                           (both simulators, 2,765 cycles)
   PASS bist_sim: final faulty run reports macro 17 address 100                    (both simulators)
   PASS four_state: netlist control outputs known after three reset cycles, readies low in reset
   PASS slvt_share: SLVT share 4.38% of 171058 cells, limit 28% for every level and the whole
   PASS bump_points: signoff/ght_top.toml holds the supply points of 336 VDD and 288 VSS source points
   PASS sweep: workload passes with at least 990 memory requests per 1000 cycles at TRACKED_LINES 24 40   (996 and 994)
   ght_slice: PASS (chains 889 to 890)                                              (check_floorplan)
   ght_top: PASS (chains 879 to 890)

``make signoff`` took 152 min 47 s and ended with status 0. Compared with the README, one figure
differed: the sweep gave 996 and 994 memory requests per 1,000 cycles at 24 and 40 entries, where
the README still gave 994 and 995 from an earlier bench; the README now gives this run's figures.

Release runs
------------

From a clean checkout of commit 08053ff (release 1.0), with the same build folder, one level after
the other on 11 and 13 cores::

   signoff run signoff/ght_slice.toml --release
   PASS  record       21 of 21 items passed
   SIGNOFF PASS ght_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/ght_top.toml --release
   PASS  record       22 of 22 items passed
   SIGNOFF PASS ght_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports carry ``"release": true`` and an empty list of checks not run. The figures equal those
of the ``--record`` runs above. The slice took 53 minutes and the top 62, beside the last own
checks of the ``make signoff`` run.

CI
--

``.ci/run`` from a clean checkout of commit fe04354 with an empty build folder and an empty
``HOME``: ``ci: 8 passed, 0 failed`` in 65 min 27 s on five jobs of three threads (the slice's
bench part, with coverage and mutants, 3,671 s).
