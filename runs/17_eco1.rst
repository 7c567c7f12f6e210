Run 17: functional ECO 1 on release 1.0's routed top (release 1.1)
===================================================================

This run made release 1.1. The six ``clk`` handshake outputs are gated by ``rst_n`` and ``pready`` by ``presetn``, as an ECO on release 1.0's routed top (Functional ECO 1). The slice and its views are not touched, and ``make`` still builds release 1.0.

The change
----------

The RTL change is seven assignments in ``ght_top`` (``eco/eco1/rtl.patch``). The ECO stage (``eco/eco1/eco.tcl``) finds each output's port buffer by query and puts an ``AND2x2`` ahead of it, fed from the reset port by ``BUFx4`` repeaters, each in the place of the nearest filler or decap cell at least as wide. Nothing of the start moves. From the stage's log::

   eco: mem_req_valid gated ahead of output1092
   eco: link0_rsp_valid gated ahead of output754
   eco: link0_req_ready gated ahead of output594
   eco: mem_cpl_ready gated ahead of output916
   eco: link1_rsp_valid gated ahead of output915
   eco: link1_req_ready gated ahead of output755
   eco: pready gated ahead of output1125
   eco: 22 nets to route: eco1_link0_req_ready_gated ... presetn rst_n
   route check: 0 rule violations, 0 wiring faults

Two tries failed before this one, on a scratch copy of the stage:

- With the gates after the port buffers and the cells in the rows along the die edge, the router left 30 opens and walled-in pins near the ports. The review also found that a gate after the buffer becomes the port's driver (design review, E14). The gates went ahead of the buffers, and the new cells keep 4 um from the core edge.
- The router then finished its iterations with no violation and ended with 742 opens on M1. Counting each net's wire before and after showed that it had dropped the whole wire of 742 untouched port nets and changed no other: 1,227 nets have wire that reaches 10 nm past the die, as the port pins' own metal does, and it drops some of those as unsound and does not route them again. The die is now grown by 1 um while the router runs and set back after. The stage then reroutes exactly the 22 touched nets, and the routing check finds nothing.

The routing check stops the stage on a bad input: on release 1.0's top with the wire of ``rst_n`` removed, it printed ``route check: 1 rule violations, 1 wiring faults``.

Builds
------

A clean checkout of commit 3fefdb8 with an empty ``build`` folder, ``make final eco1 THREADS=6``, took 420 s. Release 1.0's files came out as in runs 14 to 16, and the ECO top's the same as in a scratch build at eight threads (first 12 hex digits of SHA-256)::

   ght_slice/final.v  84b91b9877a7   ght_top/final.v  353a9eccf8d9   ght_top_eco1/final.v  91ad7567647b
   ght_slice/final.def d978330a6a25  ght_top/final.def d88375add2cb  ght_top_eco1/final.def 0c4562c758eb

Frozen figures
--------------

The sign-off compares the ECO top with release 1.0's routed top, keeping ports, pins, pin order, outline, clock tree and placement. All six items passed. Its goals are set from the change: seven gates and six repeaters, nothing moved, and 7 x 2 + 6 + 2 = 22 nets whose pins changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Measured
   * - ``cells_added``
     - at most 13
     - 13
   * - ``cells_removed``, ``cells_resized``
     -
     - 0, 0
   * - ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - at most 22
     - 22

The sign-off does not count filler and decap cells, so the 13 that the new cells replaced, and the fill put back around them, are not among these figures.

Timing before and after
-----------------------

Sign-off slack of the top, release 1.0 (run 16) and release 1.1 (this run), in ps. Each is the worst over the four modes, which agree:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup 1.0
     - Setup 1.1
     - Hold 1.0
     - Hold 1.1
   * - SS
     - +95.7
     - +95.7
     - +21.9
     - +21.9
   * - TT
     - +55.7
     - +55.7
     - +12.7
     - +12.7
   * - FF
     - +32.5
     - +32.5
     - +7.8
     - +7.8

Flat timing of the ECO top with its four slices (``scripts/flat_timing.sh`` in the ECO's copy) gave the same worst slacks as run 16: setup +65.6, +35.6 and +18.2 ps at SS, TT and FF (``tdo`` at FF), hold +22.0, +13.2 and +7.4 ps.

The new arcs, from the port with the constraints' driving cell to the port with 5 fF (``make eco1-arcs``)::

   slow rst_n link0_req_ready delay 276.6 bound 666.0 slack 389.4 met
   slow rst_n mem_cpl_ready delay 124.6 bound 556.0 slack 431.4 met
   slow presetn pready delay 404.2 bound 5000.0 slack 4595.8 met
   fast rst_n mem_cpl_ready delay 58.2 bound 556.0 slack 497.8 met

The slowest is ``link0_req_ready``, whose gate stands 144 um west of ``rst_n`` behind three repeaters. The integration notes give all 21 (section Reset arcs). On release 1.0's top the same check printed ``slow rst_n link0_req_ready no path FAIL`` for each ``clk`` output.

Sign-off
--------

The first whole run of the ECO top (``signoff run signoff/ght_top_eco1.toml --record -j 11``, 4,223 s, with the own checks running beside it) passed 29 checks and failed ``levels``: ``ght_slice: no run of its own has judged this GDS``. That build folder held no run of the slice, and a copy of the slice's report from another build did not serve, since the GDS is written anew by each build. Without the slice's run the top's power counted the top alone (52.9 mW against 182.9 mW), so that run's record was not kept. The slice was then run in the same folder, followed by the ECO top:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Checks
     - Time
   * - ``signoff run signoff/ght_slice.toml --release -j 14``
     - SIGNOFF PASS
     - 29 passed; the record check compared 22 figures with ``runs/signoff.csv``
     - 2,463 s
   * - ``signoff run signoff/ght_top_eco1.toml --record -j 14``
     - SIGNOFF PASS
     - 30 passed, ``levels`` among them; 21 figures written to ``runs/signoff.csv``
     - 2,996 s

The slice's figures equal run 16's: setup +31.5 ps, hold +9.0 ps, 32.52 mW, drop 0.28%, coverage 100% and 100%, mutants 29 of 30 and 19 of 20. The ECO top's equal release 1.0's but for the cells and wire of the change: 39,335 placed cells (13 more), 541,943 um of wire (292 um more), 25,187 synthesized cells against 24,829, power 182.9 mW with its four slices, drop VDD 0.82% and VSS 1.61% (estimates), coverage 99.7% and 98.7%::

   PASS  frozen       6 of 6 items passed, 248 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS ght_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

Equivalence (``equiv``) proved the ECO netlist equal to the resynthesized patched RTL, whose netlist has 25,187 cells against release 1.0's 24,829, and ``rtl`` matched it with the patched RTL. ``crossings`` passed with the reset entry saying that the gates reach ports only. ``electrical`` found a buffer on every port. The mutants were drawn from the patched copy: 30 of 30 and 19 of 20 caught, with the known survivor 93 (a BIST read stuck at 1 in an ingress collar, not visible at the ports). None of the 50 falls on a new gate, so an ungated output was planted by hand (verification note, section Release 1.1), and the bench fails on it::

   BENCH FAIL: cycle 841: transfer with rst_n low, 1 clk edges after it fell: link 1 response

Release run
-----------

The record above was committed as 35435f4. The same build folder, checked out at that commit, was
judged again with the release bars (``make eco1`` first remade only the patched copy of the sources;
the ECO top's ``final.v`` and ``final.def`` kept their digests)::

   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS ght_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

It took 3,196 s at 14 jobs. The slice passed its release run in the same folder at 3fefdb8, whose
slice files are those of 35435f4, so release 1.1 is 35435f4.

Own checks
----------

``make own-checks-eco1`` (2,393 s at three threads) passed every check on the ECO layout::

   PASS chain_report: 42 chains of 879 to 890 flops, report build/reports/scan_chains.rst
   PASS scan_shift: final netlists, 42 chains shift as the chain report says
   PASS flat_timing: no negative slack in 4 modes at SS, TT and FF, tdo included, clock balance within 10 ps
   PASS bist_sim: final faulty run reports macro 17 address 100      (both simulators)
   PASS four_state: netlist control outputs known after three reset cycles, readies low in reset
   PASS slvt_share: SLVT share 4.38% of 171071 cells, limit 28% for every level and the whole
   PASS sweep: workload passes with at least 990 memory requests per 1000 cycles at TRACKED_LINES 24 40
   PASS chain report equals doc/scan_chains.rst

The four-state run sampled the gated outputs 54 times with a reset port low. On release 1.0's routed netlists, with the same bench, it failed as it should::

   ERROR 0.110 ns link0_req_ready is x with rst_n low
   FIGURE x_errors 51
   FAIL four_state: netlist

Not checked
-----------

- ``make signoff`` was not run as one command. Its parts ran one after another in one build folder.
- The floorplan check reads the placed DEF, which is release 1.0's. The ECO's cells stand in fill sites, which the placement check of the sign-off judged.
- The bench drives its resets on falling clock edges, so a fall just before or after a rising edge, a rise in mid-cycle and short pulses are worked through on paper (Functional ECO 1, section Cases) and not simulated. So are scan with a reset port low and a ``rst_n`` fall during a BIST hold.
- The sign-off's DRC judged its usual sample of windows.
