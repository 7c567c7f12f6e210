Run 14: register-file via pads, tdo, the top's clock and the BIST checks
=========================================================================

This run took the open items of run 13 class by class. The M4 pads of the register-file grid were
cut to an odd multiple of the M4 width at both levels, ``tdo`` was launched from the ``tck`` pin
ahead of the rest of the TAP, the top's clock was rebuilt so that its registers and the slices'
meet, and the planted-fault BIST case moved into the sign-off bench. Both levels were rebuilt and
signed off whole.

Builds
------

Each build is ``make final THREADS=6``. The first rebuild (commit b3e128c) carried the via pads and
the ``tdo`` clock. Its slice is the slice of this run. Its top ran out of hold buffers (below), which
led to the clock work, and the top was rebuilt three times more on the same slice views. The last
top build is that of commit 8714c42, whose flow settings are those of commit 30bad32. A scratch
copy of the top's database served the clock experiments, each from the placed database.

DRC rule M4.W.3 (class 1)
-------------------------

The grid generator draws each M4 to M5 via over a register file with an M4 pad that covers the
whole crossing of the M5 strap and the macro's 0.096 um rail. A session on the slice's floorplan
showed the pads (via ``via4_5_216_96_2_1_250_58``, M4 0.216 x 0.096 um, two rows of cuts), and that
neither one row of cuts (``-max_rows 1``), minimum-width layers nor a fixed via changed the M4 pad.
The flow now runs ``flow/common/pdn_vias.tcl`` after the grid at both levels. It gives every such
via definition one row of cuts and a pad of three M4 widths (0.216 x 0.072 um), centred inside the
rail::

   [INFO FLW-0867] 1 M4 to M5 via definitions given a pad of three M4 widths     (slice)
   [INFO FLW-0867] 0 M4 to M5 via definitions given a pad of three M4 widths     (top)

The top's own register-file grid joins M4 to M5 with the default via, whose M4 pad is one width
(0.024 um) tall, so it needed no change. The V4 cuts over the slice's register files fell from 2,988
to 1,494. In both final GDS files no merged M4 rectangle is an even multiple of 0.024 um tall (a
scan of layer 40 with KLayout). The GDS of run 13 was not kept, so the scan has no figure from before the fix.

The top's DRC sample (143 of 714 windows) reached the register files of slice 1 (128x64 and
header, window 140) and slice 3 (both data register files, window 138), where run 13 found its
markers, and all six of the top's own register files. The slice's own sample (36 of 104 windows)
reached only its data-high register file (windows 3, 14 and 21). Two more slice DRC runs with
``--seed 7`` and ``--seed 11`` passed, and the second reached all four of its register files. The
windows were found by the extent of the via layers in each window's GDS. Both levels' DRC checks
found no judged marker. The top's check still failed, on its pending row for M4.W.3 only::

   fail pending/rule/M4.W.3: nothing fails under the pending row ght_top:drc:rule/M4.W.3: remove the row

and the row is removed.

Clock of the top (classes 5 and 6)
----------------------------------

The rebuild with the new slice views ran out of hold buffers at the top. The tree builder balanced
the top's registers against each slice's latest register, from the clock-tree paths of the slice's
timing view, and put them at about 470 ps (SS) on a 12-level tree. Hold repair stopped at its
buffer limit after the clock tree (7,331) and again at global route (8,801), and left -52.5 ps at
FF on 151 input paths::

   [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 8801 buffers
   corner fast setup_wns 9.8 setup_tns 0.0 hold_wns -52.5 hold_tns -6296.7

The slices' clock pins now come off the clock before the tree is built, so the tree builder builds
a 6-level tree for the top's registers alone. After the tree, ``flow/ght_top/cts_repair.tcl`` hangs
the four pins on a balanced tree of seven BUFx12 from the ``clk`` pin's net and moves the top's
tree behind a trunk that all its registers share. The trunk was first sized from the slice's own
report (five BUFx8), which the review of the new structure found 24 to 30 ps late, because the
slice's figures are taken behind a BUFx4 on its clock pin (design review, finding T1). Three BUFx8
put the top's port registers at 201.4 ps at FF, and the input hold margin of the flow fell to 10 ps.

The ``tdo`` flop is clocked from the ``tck`` pin through its own inverter, and the rest of the
``tck`` tree sits behind six BUFx2. In a session on the clock-tree database of run 13, three
buffers took ``tdo`` from -125.6 to +32.9 ps at SS. Four left it 1.1 ps short at FF on a later
build, so the chain has six.

.. list-table::
   :header-rows: 1

   * - Top build
     - Hold buffers (tree + global route)
     - Route hold, FF (flow)
     - Flat hold / setup
     - Placed cells
   * - run 13, one tree, inputs 35 ps
     - 7,408 + 6,204
     - +6.4 ps
     - +6.4 / +111.0 ps
     - 45,292
   * - rebuilt slice, one tree, inputs 35 ps
     - 7,331 + 8,801 (both at the limit)
     - -52.5 ps
     - not run
     - 47,442
   * - slice tree and five-buffer trunk, inputs 25 ps
     - 7,308 + 4,423
     - +7.2 ps
     - +6.5 / +75.8 ps
     - 42,909
   * - slice tree and three-buffer trunk, inputs 10 ps (committed)
     - 4,734 + 3,461
     - +7.6 ps
     - +7.4 / +75.8 ps
     - 39,322

A scratch build of the five-buffer trunk with inputs at 10 ps repaired hold with 6,304 + 4,310
buffers, but flat timing then missed one path (``scan_in[35]`` to an APB counter) by 0.4 ps. The
committed build and the scratch build with the same settings gave the same flat figures.

Global route of the top (class 7)
---------------------------------

The committed top's global route leaves 17 gcell edges one track over the adjusted capacity. Its
congestion report lists 22 horizontal edges over the run, most between x = 130 and 180 um and
y = 47 and 60 um, just below the slices (which start at y = 69.7 um), and a few near x = 80, 211
and 262 um. Their nets are largely those of the slice ports' skid buffers (``u_port1`` to
``u_port3``, request and memory skids)::

   [INFO GRT-9010] 17 gcell edges exceed the adjusted capacity by 17 tracks; all have free tracks.
   [INFO DRT-0199]   Number of violations = 0.

Each such edge still has free tracks, because the adjusted capacity keeps a share of every layer
back for the detailed router, which finished without a violation. The skid buffers carry about
665 bits each way between the spine and each slice, and their wires funnel through the spine
below the slices. We take the overflow as harmless and keep the row in ``signoff/pending``.

Early run of the top (class 8)
------------------------------

The bound on the scan inputs of the chains that start in the APB domain is now set only where scan
flops stand in the netlist, since they replace the plain ones after the floorplan and the chains
are stitched after placement. A first condition looked for loads on the scan-input nets and still
set the bound in the early run, because the slices' scan pins load those nets in the synthesized
netlist. With the second, the early run's exception check passes and its pending row went::

   FAIL  exceptions   3 of 4 items passed, 221 s
           fail pending/paths: nothing fails under the pending row early/ght_top:exceptions:paths: remove the row

BIST checks (classes 3 and 4)
-----------------------------

The two-state BIST miss of run 13 (macro 17 reported at address 101) was traced by printing the
BIST controller's registers, slice 2's bus register, the collar flops and the macro pins at every
falling clock edge in both simulators, on the routed netlists of run 13. Only the controller's
expected-address pipeline (``address_pipe``, 35 ``SDFHx1`` on the gated ``pipe_clk``) differed. At
the rising edge at 1,211.524 ns the value entering stage 2 also reached stages 3 and 4, and at the
recording edge (1,578.484 ns) stage 4 held 0x65 where the four-state run held 0x64. The kit's
flip-flops are UDP tables, which the two-state simulator turns into in-place updates in an order of
its own, so data passed two flops of one clock net on one edge. Two-state netlist runs now read our
nonblocking models of the 17 edge-triggered SEQ cells ahead of the kit's
(``tb/cells/asap7_flops_two_state.v``), which agree with the kit's models on 26,896 sampled values in
the four-state simulator.

.. list-table::
   :header-rows: 1

   * - Routed netlists, fault in macro 17 at address 100
     - Before
     - After
   * - four-state
     - ``BIST_STATUS`` 0x648b, address 100, pass
     - the same, on run 13 and run 14
   * - two-state
     - ``BIST_STATUS`` 0x658b, address 101, fail
     - ``BIST_STATUS`` 0x648b, address 100, pass, on run 13 and run 14
   * - two-state, told to expect address 101
     - not run
     - ``ERROR failing address 100, expected 101``, fail
   * - two-state build time
     - 1,718 s
     - 270 s

The planted fault moved into the sign-off's ``bist`` run: the macro models take ``+fault_from_ns``,
and the run drains its traffic, waits until 15,000 ns and runs March C- again with bit 3 of address
17 of slice 0's header register file stuck at 1, expecting ``BIST_STATUS`` 1133. With the exact
instance path the sign-off's netlist simulations of the slice saw no fault, because they flatten each
level again and rename its instances (``u_slice0`` becomes ``u_u_slice0``)::

   fail final/test=bist,...: BENCH FAIL: cycle 15572: BIST_STATUS 0001 with a planted fault, expected 1133

The path is now a pattern (``ght_tb.dut.*u_slice0.*u_header.u_mem``), matched with escapes and
spaces removed, and the netlist simulations pass. A unit test of the matcher in both simulators
covers the RTL, slice and top names and rejects slice 1, the ingress header RAM and a wrong pattern.

.. list-table::
   :header-rows: 1

   * - Mutation check
     - Run 13
     - Run 14
   * - slice, all / control
     - 27 of 30 / 18 of 20 (survivors 6, 7, 13; 95, 104)
     - 28 of 30 / 19 of 20 (survivors 6, 13; 95)
   * - top, all / control
     - 30 of 30 / 19 of 20 (survivor 93)
     - 30 of 30 / 19 of 20 (survivor 93)

Slice: whole sign-off
---------------------

``signoff run signoff/ght_slice.toml -j 8 --record``, from a clean checkout of commit 54425c6, took
79 minutes and ended::

   SIGNOFF PASS ght_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Two earlier whole runs of the same layout failed on the bench alone: the first read a testbench that
was being changed under it, the second the exact fault path above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 14
   * - Setup slack, SS, worst mode
     - +32.8 ps
     - +31.5 ps
   * - Hold slack, FF, worst mode
     - +7.8 ps
     - +9.0 ps
   * - Port register skew, SS
     - 11.5 ps
     - 7.5 ps (limit 55.6 ps)
   * - Static drop, VDD / VSS (share 0.4%)
     - 0.23% / 0.32%
     - 0.24% / 0.28% (estimate)
   * - Power, workload at TT
     - 32.63 mW
     - 32.52 mW, of which 28.89 mW in the register files (estimate)
   * - Coverage, lines / branches
     - 100% / 100%
     - 100% (318 of 318) / 100% (164 of 164)
   * - Synthesized / placed cells
     - 25,029 / 32,763
     - 25,029 / 32,934
   * - DRC
     - 0 in 36 windows
     - 0 in 36 windows
   * - Die area (goal at most 9,294 um2)
     - 9,293.9 um2
     - 9,293.9 um2

Top: whole sign-off
-------------------

``signoff run signoff/ght_top.toml -j 8 --record``, from a clean checkout of commit 1afedea, took
90 minutes and ended::

   SIGNOFF FAIL ght_top (not signed off): 26 passed; failed: gatesim, drc, slack; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 14
   * - ``tdo`` output setup, SS / TT / FF
     - -117.6 / -90.7 / -76.2 ps
     - +95.7 / +55.7 / +32.5 ps
   * - Worst setup slack, all modes and corners
     - -117.6 ps (``tdo``)
     - +32.5 ps (``tdo`` at FF)
   * - Hold slack, FF
     - +6.3 ps
     - +7.8 ps
   * - Power, workload at TT
     - stopped on the limits (stand-in 184.8 mW)
     - 182.9 mW (estimate)
   * - Static drop, VDD / VSS (share 2.0%)
     - stopped on the limits (stand-in 0.82% / 1.63%)
     - 0.82% / 1.61% (estimate)
   * - Coverage, lines / branches
     - 98.8% / 98.1%
     - 99.7% (681 of 683) / 98.7% (367 of 372)
   * - Mutants, all / control
     - 30 of 30 / 19 of 20
     - 30 of 30 / 19 of 20 (survivor 93)
   * - DRC
     - 206 markers of M4.W.3 in 143 windows
     - no judged marker in 143 windows; the check failed only on the stale pending row for M4.W.3
   * - Synthesized / placed cells
     - 24,829 / 45,292
     - 24,829 / 39,322

The slack check failed on one item only, the pending row for ``tdo``, which found nothing left to
cover::

   fail pending/output_setup/*: nothing fails under the pending row ght_top:slack:output_setup/*: remove the row

With the row removed, ``signoff run signoff/ght_top.toml --only slack`` passed all 84 items (setup
+32.5 ps, hold +7.8 ps). The power and drop checks passed under the corrected limits, with each slice
counted at the 32.52 mW of its own run, and their rows went.

The netlist simulation failed on the final netlist from the random start state of seed 1, in 12 of
the 24 runs::

   fail final/test=workload: fails from seed1: BENCH FAIL: cycle 0: response on link 0 without request: 00002dcd33fb

At cycle 0 ``rst_n`` is low and the reset has not yet reached the response registers, which start
with whatever value the seed gives them. The interface lets a port carry anything until the third
edge of a reset, and the bench counts such transfers as reset-edge transfers, but it still checks a
response handshake there as a response. Seeds 2 and 3, all ones and the synthesized netlist pass,
and the final netlist of run 13 passed with the same bench, so the new netlist's start state met the
gap. We take the bench to be at fault. It is listed in ``signoff/pending`` and was not mended in
this run.

Own checks on the final layouts
-------------------------------

::

   PASS chain_report: 42 chains of 879 to 890 flops, report build/reports/scan_chains.rst
   PASS scan_shift: final netlists, 42 chains shift as the chain report says     (four-state and two-state)
   PASS flat_timing: no negative slack outside tdo in 4 modes, report build/reports/flat_timing.rst
   PASS bist_sim: final clean run passes                                          (both simulators)
   PASS bist_sim: final faulty run reports macro 17 address 100                   (both simulators)
   PASS four_state: netlist control outputs known after three reset cycles, readies low in reset
   PASS slvt_share: SLVT share 4.38% of 171058 cells, limit 28% for every level and the whole
   PASS bump_points: signoff/ght_top.toml holds the supply points of 336 VDD and 288 VSS source points
   ght_slice: PASS (chains 889 to 890)
   ght_top: PASS (chains 879 to 890)

Flat timing gave setup +75.8 ps at SS and hold +7.4 ps at FF in every mode, with ``tdo`` at +65.6 ps.
The sweep of ``TRACKED_LINES`` was not run again, since nothing it reads changed.

Not run
-------

- A whole run of the top since the ``tdo`` row went.
- Flat timing at TT, and hold at SS (review finding T4).
- The clean-checkout ``make signoff`` and the release runs.
