Run 18: hold buffers recovered with a clock structure balanced by query (release 1.2)
=====================================================================================

Release 1.1 carried about 18,900 hold buffers: 8,197 in the top and 2,675 in each slice. This run
finds where they sit and why, changes the clock structure and the hold repair at their causes, and
rebuilds both levels with ECO 1 in the sources. The function and the testbench are release 1.1's.

Hold buffers of release 1.1
---------------------------

``scripts/hold_classes.py`` times each hold buffer's worst hold path, one corner a session, and puts
it in a class by its startpoint and endpoint. For each class it splits the hold requirement, the delay
that the data path must have after its launch clock, into the offset between slice and top registers,
the remaining clock skew, OCV on the clock paths that launch and capture do not share, the hold
uncertainty, the library's hold time and the flow's margins. The tables below are its report on
release 1.1's layouts (``make release-1.1``, then ``scripts/hold_classes.py --build
build/release-1.1/build --top-level ght_top_eco1``), at FF, where hold binds. Terms, data path and
slack are means over the class's paths in ps, with the worst slack in brackets.

.. csv-table:: Slice, release 1.1, FF
   :header: "class", "buffers", "paths", "skew", "OCV", "uncertainty", "library hold", "flow margins", "requirement", "data path", "hold buffers", "slack"

   "input port -> register", "760", "428", "5.8", "12.8", "8.0", "4.8", "10.0", "41.3", "19.3", "27.5", "15.5 (11.0)"
   "register-file pins", "1,100", "249", "43.7", "7.8", "8.0", "50.0", "10.0", "119.5", "85.5", "63.0", "39.0 (23.0)"
   "scan paths", "815", "792", "8.3", "6.7", "8.0", "8.2", "10.0", "41.2", "37.6", "16.4", "22.8 (13.4)"

.. csv-table:: Top, release 1.1, FF
   :header: "class", "buffers", "paths", "offset", "skew", "OCV", "uncertainty", "library hold", "flow margins", "requirement", "data path", "hold buffers", "slack"

   "input port -> top register", "3,372", "856", "0.0", "10.9", "20.2", "8.0", "5.7", "14.9", "59.7", "23.1", "63.3", "41.6 (10.4)"
   "slice output -> top register", "1,418", "452", "-15.4", "4.8", "14.7", "8.0", "5.8", "5.0", "22.8", "51.0", "48.2", "74.9 (54.5)"
   "top register -> top register", "343", "263", "0.0", "13.3", "8.5", "8.0", "6.0", "5.0", "40.8", "59.9", "18.4", "42.5 (27.1)"
   "register-file pins", "1,563", "415", "0.0", "38.3", "6.5", "8.0", "50.0", "5.0", "107.8", "85.4", "55.4", "38.0 (19.7)"
   "scan paths", "1,501", "1,114", "0.0", "8.0", "7.7", "8.0", "8.9", "5.1", "37.7", "38.7", "21.5", "27.6 (13.2)"

No buffer sits on a path from a top register to a slice input. The same report at SS gives the same
classes (the top's input class 3,360 at SS, since a few buffers have their worst path at the other
corner), with slacks two to three times larger.

Causes
------

- Every class kept far more hold slack than the repair's margin asks: 15 to 75 ps on average at FF,
  against margins of 5 to 15 ps. The router's hold repair also pads ends that already meet the margin,
  to keep slack in hand, and it ran twice, after the tree on placement estimates and after global
  routing. The slice-output class shows it plainly: its requirement is 22.8 ps, its data path alone
  gives 51.0 ps, and it still took 1,418 buffers.
- The register files were clocked 38 to 44 ps (FF) after the flops that feed them. Each had a clock
  buffer of its own of the leaf's cell, beside the leaf, and under the macro's two 25 fF clock pins
  that buffer was a stage slower than the leaf. On top of the macros' 50 ps hold time this made the
  largest requirement of all.
- The slice's inputs start from ``-min 0`` at the slice's own boundary, so each of the 428 input paths
  was repaired for a top that launches at the slice's mean clock with no delay at all.
- With ECO 1 in the sources, the top's own tree came out 80 ps longer, and the fixed trunk of three
  BUFx8 left the top's registers 51 ps (SS) after the slices'. A first build of the folded sources with
  release 1.1's flow took 13,193 hold buffers in the top, 6,823 of them behind slice outputs
  (``build/reports/hold_classes`` of that build). This is review finding T2 come true.
- OCV on the input ports' clock paths stays large (20 ps at FF), because a port budget counts from
  the reference register's early arrival and the capture takes its late one, with no common path
  credited back. It follows from the port budgets and the latency, which the slices set.

The change
----------

- The top's trunk and the slices' feed are sized by query at the clock-tree stage. The flow measures
  the mean ``clk`` arrival at the top's registers and at the slices' registers (the slice pins' arrival
  plus the slice's own mean latency, which the slice's views now write for each corner, behind the
  BUFx12 that drives the pin at the top), and puts stages ahead of whichever side is early while each
  one shrinks the gap, trying BUFx8, BUFx4 and BUFx2 (BUFx12, BUFx4 and BUFx2 on the slices' side). The
  stage stops if the gap stays over 8 ps at SS.
- The ``tck`` chain ahead of the TAP registers is sized the same way, until their mean stands 190 ps
  (SS) after the early ``tdo`` flop.
- Each register file is clocked by a BUFx12 hung one level nearer the root than its flops' leaf.
- Hold repair buffers only the ends that miss the margin, and the ends that routing takes under it are
  repaired once more on extracted wires after detailed routing.
- The slice's data inputs keep their minimum input delay of 0. On the first build of the new top the
  earliest of them reached a slice pin 29 ps (FF) and 66 ps (SS) after the slice's mean register
  clock, and a build whose slice counted on 15 ps of it took 543 hold buffers in the slice. The
  sign-off's ``sdc`` check refused it, because the specification's port limits allow a minimum input
  delay of at most 0 (``input_delay/func: cpl_data[0] ... [0.015, 0.7777] ns ... min at most 0``), so
  that budget was taken back before the release build.
- The slice's hold margin is 5 ps, as the top's; release 1.1 kept 10.
- Every pin now lies inside its die, its outer edge on the die's edge.

Trials
------

Each trial built the level from synthesis to the routed layout (a slice in about 3 minutes, the top
in about 5 on this machine) and was judged by its hold buffers and ``scripts/hold_classes.py``.

.. csv-table:: Slice
   :header: "trial", "change", "hold buffers"

   "release 1.1 flow", "", "2,675"
   "A", "register files on a BUFx12 beside the leaf, hold margin 5 ps", "1,896"
   "B", "A, with hold repair on missed ends only", "1,499"
   "C", "B, with 10 ps of minimum input delay", "1,673"
   "D", "B, with the register files' buffer one level up", "1,085"
   "first full build", "D, hold margin 10 ps", "2,071"
   "with 15 ps of input delay", "D, 15 ps of minimum input delay, post-route repair", "543"
   "release 1.2", "D, pins inside the die, post-route repair", "1,662"
   "E", "release 1.2, hold margin 3 ps", "1,546"

Trial C gained nothing, since its placement differed more than the input delay could show, so the
minimum input delay waited for the first full build, whose top gave the figures it rests on. The
margin of 10 ps in the first full build cost 620 scan and input buffers against 5 ps. The build with
15 ps of minimum input delay came to 543 buffers, but the sign-off refused its constraints (see The
change). With the delay back at 0 the slice took 1,662, of which 1,164 sit behind its input ports
(579 paths, with 9.2 ps of skew at FF against 6.2 ps on trial D's layout). The target of 1,500 is
missed, and ``slice_hold_buffers`` in ``signoff/pending`` keeps it open.

.. csv-table:: Top
   :header: "trial", "change", "hold buffers", "overflow (edges)"

   "release 1.1 flow, ECO 1 in the sources", "", "13,193", "not read"
   "first full build", "trunk and tck chain by query (BUFx8 only), register files, missed ends only", "4,665", "not read"
   "second", "trunk cells BUFx8, BUFx4, BUFx2; slice inputs at 15 ps", "3,569", "6"
   "second, hold left to global route", "no hold repair after the tree", "3,792", "not read"
   "third", "post-route repair, balance limit 8 ps", "3,908", "17"
   "fourth", "core inputs 5 ps beyond the constraints", "3,114", "4"
   "release 1.2", "the fourth, with the slices' inputs at 0 again", "3,237", "8"

The third build showed how much one layout differs from the next: with the same settings as the
second, bar the post-route repair and the slices' latency measured behind a BUFx12, it took 339 more buffers, and the post-route repair itself added
only 18. Leaving hold to the repair after global routing saved nothing.

Global-route overflow
---------------------

The target was no overflow at the top's global route. Release 1.2's top has 8 gcell edges one track
over the adjusted capacity, horizontal on M2, M4 and M6, most of them 4 to 15 um below the slices
where the port registers' buses turn toward the slice pins (the fourth trial had 4). Three attempts
missed it, on the settings of the fourth trial:

.. csv-table::
   :header: "attempt", "overflow (edges)", "top hold buffers"

   "100 global-route iterations in place of 30 (on the third build)", "17, as before", ""
   "soft placement blockage 6 um tall under each slice", "6", "4,295"
   "soft placement blockage 14 um tall under each slice", "1,214", "5,958"
   "placement density 0.30 in place of 0.35", "508", "6,395"

The blockages and the lower density spread the spine's cells further from the slice pins and
lengthened the top's tree (437 ps at SS with density 0.30, against 359 ps), which then took more hold
buffers and more wires. The item stays open in ``signoff/pending`` with the release's figure of 8 edges. The
detailed router finishes with no violation, and the sign-off's routing check passes.

Hold buffers of release 1.2
---------------------------

``make hold-classes`` on release 1.2's layouts, at FF. The slice-output class fell from 1,418 to 20
buffers and the register files' from 1,563 to 320 at the top and from 1,100 to 200 in the slice.
The top's input ports keep most of the rest: their OCV (19.3 ps) and the flow's margins (9.9 ps) come
from the port budgets and the latency that the slices set, and their data path is the same short
wire from the pin.

.. csv-table:: Slice, release 1.2, FF
   :header: "class", "buffers", "paths", "skew", "OCV", "uncertainty", "library hold", "flow margins", "requirement", "data path", "hold buffers", "slack"

   "input port -> register", "1,164", "579", "9.2", "12.4", "8.0", "6.4", "5.0", "41.0", "21.5", "28.3", "13.8 (6.3)"
   "register-file pins", "200", "100", "15.1", "8.5", "8.0", "50.0", "5.0", "86.6", "81.9", "31.4", "31.8 (25.1)"
   "scan paths", "298", "289", "15.2", "8.1", "8.0", "8.1", "5.0", "44.4", "37.8", "16.4", "14.9 (6.6)"

.. csv-table:: Top, release 1.2, FF
   :header: "class", "buffers", "paths", "offset", "skew", "OCV", "uncertainty", "library hold", "flow margins", "requirement", "data path", "hold buffers", "slack"

   "input port -> top register", "2,408", "986", "0.0", "6.6", "19.3", "8.0", "5.8", "9.9", "49.6", "24.0", "34.9", "19.2 (5.3)"
   "slice output -> top register", "20", "20", "-10.8", "7.8", "14.3", "8.0", "5.6", "5.0", "29.9", "45.8", "15.0", "29.8 (26.3)"
   "top register -> top register", "2", "1", "0.0", "6.9", "3.0", "8.0", "5.7", "5.0", "28.6", "61.6", "24.7", "62.7 (62.7)"
   "register-file pins", "320", "169", "0.0", "12.0", "5.1", "8.0", "50.0", "5.0", "80.1", "73.7", "25.3", "23.8 (15.6)"
   "scan paths", "487", "379", "0.0", "13.3", "9.7", "8.0", "8.3", "5.0", "44.3", "39.0", "20.6", "20.3 (10.1)"

The classes add up to 3,237 at both corners. Seventeen buffers of the input class at FF have their
worst path between two top registers at SS. The mean hold slack of the classes at FF, which was 15 to
75 ps in release 1.1, is now 14 to 32 ps in the slice and 19 to 30 ps at the top (63 ps on the one
top-to-top path).

Release 1.2 against release 1.1
-------------------------------

Sign-off figures of the whole runs below, against run 17. Power is at the workload at TT, less the
register files' (and at the top the slices') estimated power (``macro_power_mw``).

.. csv-table::
   :header: "figure", "release 1.1 (run 17)", "release 1.2 (run 18)"

   "hold buffers, top", "8,197", "3,237"
   "hold buffers, slice", "2,675", "1,662"
   "hold buffers, whole design", "18,897", "9,885"
   "placed cells, slice / top / whole", "32,934 / 39,335 / 171,071", "30,491 / 35,001 / 156,965"
   "own cells' power, slice", "3.63 mW", "3.55 mW (32.44 less 28.89)"
   "own cells' power, top", "10.9 mW", "10.65 mW (182.34 less 171.69)"
   "slice setup, SS", "+31.5 ps", "+17.7 ps"
   "slice hold, FF", "+9.0 ps", "+4.8 ps"
   "top setup, SS / TT / FF", "+95.7 / +55.7 / +32.5 ps", "+97.7 / +56.8 / +32.9 ps"
   "top hold, SS / TT / FF", "+21.9 / +12.7 / +7.8 ps", "+21.4 / +9.5 / +2.5 ps"
   "top clk port registers, SS", "343.6 to 433.5 ps", "331.7 to 371.3 ps"
   "top clk mean, SS / FF", "355.5 / 201.4 ps", "345.2 / 195.0 ps"
   "top mean less flat mean, SS / FF", "-9.0 / -7.1 ps", "+0.9 / -3.2 ps"
   "flat timing, worst hold (FF)", "+7.4 ps", "+5.1 ps"
   "global-route overflow, top", "17 edges", "8 edges"
   "IR drop, top", "VSS 1.61%", "1.61%"

The slack that hold repair no longer keeps in hand shows in the hold figures: the slice's worst hold
at FF fell from 9.0 to 4.8 ps and the top's from 7.8 to 2.5 ps, each above 0 in every mode and corner,
and flat timing's from 7.4 to 5.1 ps. Setup at the top is unchanged; the slice's fell from 31.5 to
17.7 ps at SS, on paths inside the slice.

Sign-off
--------

``make signoff THREADS=10 SIGNOFF_JOBS=13 SIGNOFF_ARGS=--record`` on the layouts that ``make final``
built from commit 8f71e27, with the record written to ``runs/signoff.csv``::

   SIGNOFF PASS ght_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  mutants      2 of 2 items passed, 3679 s
           note: survivor 93 (control): rtl/top/ght_bist_ctrl.sv:190: u_ingress1.u_data_high_ram.bist_read stuck at 1
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS ght_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

The top's run planted the ungated ``link1_rsp_valid`` of ``tests/cases`` as its ``[[fault]]`` and the
bench failed on it as it must (``faults``). Its first try, before the slice's minimum input delay was
taken back to 0, failed the slice's ``sdc`` check::

   fail input_delay/func: cpl_data[0], cpl_data[100], cpl_data[101] and 330 more: [0.015, 0.7777] ns
     against the mean clock arrival at SS (min at most 0, max at least 0.7777)

Own checks
----------

``make own-checks``, the last part of the same ``make signoff``, passed every check::

   PASS chain_report: 42 chains of 879 to 890 flops, report build/reports/scan_chains.rst
   PASS scan_shift: final netlists, 42 chains shift as the chain report says
   PASS flat_timing: no negative slack in 4 modes at SS, TT and FF, tdo included, clock balance within 5 ps
   PASS bist_sim: final faulty run reports macro 17 address 100      (both simulators)
   PASS four_state: netlist control outputs known after three reset cycles, readies low in reset
   PASS slvt_share: SLVT share 2.14% of 156965 cells, limit 28% for every level and the whole
   PASS bump_points: signoff/ght_top.toml holds the supply points of 336 VDD and 288 VSS source points
   PASS sweep: workload passes with at least 990 memory requests per 1000 cycles at TRACKED_LINES 24 40
   ght_slice: PASS
   ght_top: PASS
   PASS hold_classes: report build/reports/hold_classes/hold_classes.rst

The reset arcs all met their bounds: ``rst_n`` to its six outputs 153.1 to 320.5 ps and ``presetn``
to ``pready`` 356.0 ps at SS, 75.7 to 151.2 ps and 174.6 ps at FF. ``doc/scan_chains.rst`` was
regenerated on these layouts (``make chain-report``).

Not checked
-----------

- The whole ``make signoff`` ran on a build folder that ``make final`` had filled from 8f71e27 in
  this session, not from a clean checkout, and while CI ran beside part of it.
- The ``--release`` runs of release 1.2 were started after the record was committed (e31988a), in the
  same build folder, the two side by side. The slice's gave ``SIGNOFF PASS ght_slice: 29 passed``,
  with ``record 22 of 22 items passed``. The top's failed ``levels`` (``fail ght_slice: no run of its
  own has judged this GDS``), because it started while the slice's run had emptied its folder; the
  two must run one after the other. The top's ``--release`` is still to be made.
- ``make handoff`` wrote release 1.2's views after the run (45 s), and their LEFs give every pin
  inside the outline (``tck`` at ``RECT 223.152 209.436 223.176 209.52`` against ``SIZE 335.232 BY
  209.52``). The integration notes' input-slew tables of the clock paths were not read again from
  them and are release 1.1's.
- DRC is judged on the sign-off's sample of windows (36 in the slice, 143 at the top).
- Figures through the register files, and power and drop, rest on their typical-only views and are
  estimates.
