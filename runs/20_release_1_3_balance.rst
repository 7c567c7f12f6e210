Run 20: the top's clock balance judged at both corners, with the slices' latency at the pin's slew (release 1.3)
================================================================================================================

Run 19 laid release 1.3 out and passed the sign-off at both levels, but flat timing failed its balance
rule: the top's core registers came 5.4 ps after the flat mean at SS, against the flow's input hold
margin of 5 ps. This run finds the cause, changes the flow's clock balancing and the slice's latency
view, and lays the top out again. The RTL, the constraints and the slice's layout are those of run 19.

Cause
-----

On run 19's routed top, with its extracted parasitics, the top's own measure (the top's register mean
against each slice pin's arrival plus the slices' latency from their views) and flat timing disagreed
on the slices, not on the top:

.. csv-table::
   :header: "run 19, routed", "top's registers", "slice pins", "slices' registers, top's measure", "slices' registers, flat"

   "SS", "361.5 ps", "149.0 to 152.7 ps", "359.4 ps (latency 208.4)", "352.5 to 356.2 ps (mean 354.5)"
   "FF", "204.3 ps", "84.5 to 86.9 ps", "208.4 ps (latency 122.6)", "204.8 to 207.2 ps (mean 206.1)"

The slice's views measured its latency behind a BUFx12 driving cell on the clock pin. That cell's delay
is counted in the latency, while the top's arrival at the pin already holds the delay of the real
BUFx12 that drives it, so the slices were counted 4.9 ps (SS) and 2.3 ps (FF) late. The stage balanced
on that, and routing moved the two sides by about the same amount (top 7.2 ps and slice pins 6.3 ps
earlier at SS than on the placement estimate), so the stage's -3.1 ps became -7.0 ps in flat timing.

The same slice, timed alone from its routed layout with an ideal slew on the pin (no driving cell),
gives at SS 199.3 ps at 0 ps, 205.3 ps at 20 ps and 214.5 ps at 60 ps of input slew, and at FF 119.0,
122.9 and 127.8 ps. The feed gives the pins 20.0 to 20.4 ps (SS) and 11.5 to 11.7 ps (FF), which reads
205.4 and 121.4 ps: 1.9 and 1.1 ps over flat. That rest comes from the slew at the slice's first clock
buffer, 34.5 ps with an ideal slew on the pin's net against 28.9 to 29.9 ps under the real feed (SS).

Change
------

- ``flow/common/views.tcl`` writes the latency for each input slew of ``VIEWS_CLOCK_SLEWS`` (0 to
  200 ps), with no driving cell; ``VIEWS_CLOCK_DRIVER`` is gone.
- ``flow/ght_top/clock_balance.tcl`` reads each slice pin's slew at each corner and takes the latency
  there by linear interpolation; a slew outside the table stops the stage (FLW 885). The first build
  of this run stopped so: the table ended at 60 ps, and a trial BUFx2 ahead of the feed gave 78 ps at SS.
- ``flow/ght_top/cts_repair.tcl`` adds stages by the largest gap over both corners instead of the SS
  gap, and then trims: up to four changes of cell (BUFx2 to BUFx16f, three thresholds) on a level of
  the feed tree or a stage, each kept if it lowers that gap by 0.2 ps or more. Stages move both
  corners alike; a trim of another threshold moves them unequally, which narrows the spread between
  SS and FF (8.8 ps flat on run 19).
- The stage reports from the clock tree on print the balance on their own wires (``balance`` lines).

Build
-----

``make final THREADS=10`` in the working tree rebuilt both levels. The slice's final DEF is identical
to run 19's (the flow change does not reach its layout). The top's clock-tree stage::

   [INFO FLW-0874] clk before balancing: slow top 326.1, slices 364.2, gap 38.1 ps; fast top 185.3, slices 212.9, gap 27.5 ps
   [INFO FLW-0887] clkbuf_slice_clk: BUFx12_ASAP7_75t_L replaced by BUFx6f_ASAP7_75t_L
   [INFO FLW-0887] clkbuf_trunk_clk_1: BUFx2_ASAP7_75t_L replaced by BUFx16f_ASAP7_75t_SL
   [INFO FLW-0870] 4 block clock pins of clk fed by a tree of 7 buffers; 2 trunk and 0 feed stages and 2 trims took the balance ... to: slow top 367.6, slices 367.6, gap 0.1 ps; fast top 211.0, slices 211.6, gap 0.6 ps

.. csv-table::
   :header: "gap, slices less top", "SS", "FF"

   "clock-tree stage, estimated wires", "0.1 ps", "0.6 ps"
   "clock-tree stage report, after repair", "-0.6 ps", "+0.3 ps"
   "route and final stage reports, extracted", "-2.0 ps", "+0.3 ps"
   "flat timing (slices' mean less top)", "-3.8 ps", "-0.8 ps"

Flat timing (``scripts/flat_timing.sh``, 95 s) then passed: the top's ``clk`` mean +2.9, +1.0 and
+0.7 ps from the flat mean at SS, TT and FF (limit 5 ps after it), every slack positive, worst hold
+16.9, +7.0 and +4.9 ps. The global route of the top leaves 5 edges one track over (7 in run 19), and
the router ends with no violation.

Sign-off
--------

``make signoff THREADS=10 SIGNOFF_JOBS=13 SIGNOFF_ARGS=--record`` from a clean clone of commit 48c2c6d,
with an empty HOME, rebuilt both levels to the same final DEF files as the working tree (SHA-256
789e5f9713f0 for the top, e025aa256df5 for the slice) and gave::

   SIGNOFF PASS ght_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL ght_top (not signed off): 28 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, record

The top's one failure::

   FAIL  clocks       41 of 44 items passed, 2245 s
         fail port_skew/func/FF/clk: 0.056143 ns (at most 0.05555), u_bist_ctrl.slice_branch[36]$_SDFFE_PP0P_/CLK at 0.2622, mean 0.2061; 1 of 1568 port registers over
         (the same in capture and mbist; 51.7 ps at SS and 55.4 ps at TT pass)

The register's clock comes through ``clkbuf_leaf_38_clk`` (BUFx8), which spends 86 ps (FF) on its net,
the latest leaf of the top. Run 19's sign-off passed with the same register at 53.2 ps (FF); on this
layout it is 3.6 ps later and the mean 0.7 ps later. The flow's port-register figure (1,552 registers
against the sign-off's 1,568) leaves it out, so no stage report showed it. It is listed in
``signoff/pending`` (``top_port_skew``); the top is not signed off on this layout.

The project's own checks ran on a copy of the working tree's build at commit 48c2c6d (identical
layouts), beside the top's sign-off (``make own-checks``), and all passed:

.. code-block:: text

   PASS chain_report: 42 chains of 879 to 890 flops
   PASS scan_shift: final netlists, 42 chains shift as the chain report says
   PASS flat_timing: no negative slack in 4 modes at SS, TT and FF, tdo included, clock balance within 5 ps
   PASS bist_sim: final faulty run reports macro 17 address 100 (both simulators)
   PASS four_state: netlist control outputs known after three reset cycles, readies low in reset
   PASS slvt_share: SLVT share 1.30% of 155245 cells, limit 28% for every level and the whole
   PASS bump_points: signoff/ght_top.toml holds the supply points of 336 VDD and 288 VSS source points
   PASS sweep: at least 990 memory requests per 1000 cycles in every window at TRACKED_LINES 24 40 (995 and 992)
   ght_slice: PASS, ght_top: PASS (floorplan checks)
   reset arcs: all met (rst_n 126.0 to 250.7 ps at SS, presetn 296.8 ps)
   PASS hold_classes: slice 1,180, top 3,672 hold buffers

The own-check part of the ``make signoff`` in the clone, after the two sign-off runs, passed every
check too; the command took 175 minutes and ended with an error for the top's failure.

``make tdo-timing`` gave ``tdo`` valid 84.2, 61.7 and 48.9 ps after the fall of ``tck`` at SS, TT and
FF (earliest 73.2, 53.2 and 41.7 ps), and ``make handoff`` wrote the views of this layout.

Figures
-------

.. csv-table::
   :header: "figure", "release 1.3, first layout (run 19)", "release 1.3, this layout (run 20)"

   "slice setup, SS / hold, FF", "+8.6 / +4.5 ps", "+8.6 / +4.5 ps (same layout)"
   "top setup, worst", "+32.6 ps (FF; +86.3 ps at SS)", "+32.6 ps (FF; +64.3 ps at SS)"
   "top hold, worst", "+4.2 ps (FF; +13.9 ps at SS)", "+4.1 ps (FF; +15.2 ps at SS)"
   "top port_skew of clk, FF", "53.2 ps", "56.1 ps (limit 55.55), **fail**"
   "flat worst setup / hold, SS", "+41.7 / +12.1 ps", "+41.7 / +16.9 ps"
   "flat worst hold, FF", "+4.8 ps", "+4.9 ps"
   "top mean less flat mean, SS / TT / FF", "+5.4 / +0.8 / -1.4 ps", "+2.9 / +1.0 / +0.7 ps"
   "hold buffers, slice / top", "1,180 / 3,658", "1,180 / 3,672"
   "placed cells, top / all", "36,099 / 155,227", "36,117 / 155,245"
   "power, top with slices (TT)", "184.39 mW", "184.42 mW"
   "global-route overflow, top", "7 edges", "5 edges"
   "IR drop, top", "1.61%", "1.61%"
   "coverage, top lines / branches", "99.7 / 98.7%", "99.7 / 98.7%"
   "mutants, top all / control", "30 / 19", "30 / 19"

Power and figures through the register files rest on their typical-only views and are estimates.
