Continuous integration
======================

Every landing is checked on a clean checkout by ``.ci/run``. The script installs ``make``, ``python3``
and ``cmp`` where they are missing, makes a plain ``build`` folder when the checkout has none, and
runs ``make ci``. The synthesis, layout, simulation and equivalence tools and the sign-off command
come with the machine.

``make ci`` builds the slice through global placement, proves the placed netlist against the RTL,
holds the slice's layout to the floorplan, scan, macro and supply rules, and runs the bench and the
early sign-off runs of both levels. Everything is built below ``build/ci``. The verdict and wall time
of each part are printed at the end, followed by a line such as ``ci: 8 passed, 0 failed``. The
target fails when any part fails, and parts that do not depend on a failed one still run.

Parts
-----

.. list-table::
   :header-rows: 1

   * - Part
     - Runs
     - Waits for
   * - ``gplace-ght_slice``
     - slice synthesis, floorplan, the flow's global placement steps with the scan stitch, and the
       placed database written as DEF and Verilog
     -
   * - ``bench-ght_top``
     - ``signoff run signoff/ght_top.toml --only lock,design,bench``
     -
   * - ``bench-ght_slice``
     - the same for ``signoff/ght_slice.toml``
     -
   * - ``bench-eco1``
     - ``make eco1-source``, which copies the sources to ``build/eco1/src`` and applies the patches of ``eco/eco1`` (it fails if one does not apply), then ``signoff run signoff/ght_top_eco1.toml --only lock,design,bench`` on the patched copy
     -
   * - ``early-ght_top``
     - top synthesis (the slice is a black box), timing views of the placed slice at three corners,
       and ``signoff run signoff/ght_top.toml --early`` on the synthesized netlist with
       ``-D slice_views`` pointing at those views
     - ``gplace-ght_slice``
   * - ``early-ght_slice``
     - ``signoff run signoff/ght_slice.toml --early`` on the globally placed DEF
     - ``gplace-ght_slice``
   * - ``equiv-ght_slice``
     - equivalence of the globally placed netlist with the RTL
     - ``gplace-ght_slice``
   * - ``checks-ght_slice``
     - ``flow/common/ci_checks.tcl`` on the globally placed database
     - ``gplace-ght_slice``
   * - ``floorplan-ght_slice``
     - the flow's detailed placement steps, then ``scripts/check_floorplan.py``
     - ``gplace-ght_slice``

The checks run by the bench parts are set by ``CI_FUNCTION_CHECKS``, which is ``lock,design,bench``. Mutants and coverage ran in CI from the RTL freeze to release 1.0, but the mutation check repeats the bench about fifty times at each level, and with it CI took about an hour (3,720 s for the landing after run 16). They now run in every whole sign-off run of each level, where they are recorded, and CI aims at about 20 minutes. A miss that stands in ``signoff/pending`` leaves the run OPEN, which passes.

Each sign-off run writes to its own folder (``build/ci/signoff_top_bench``,
``signoff_slice_bench``, ``signoff_top_early``, ``signoff_slice_early``), and every part keeps its
log in ``build/ci/logs``.

Order and threads
-----------------

The two bench parts and the slice build start together. When the slice is globally placed, the two
early runs, the proof, the CI checks and the floorplan check start. The top's synthesis runs inside
``early-ght_top``, since it takes under ten seconds.

At most ``CI_JOBS`` parts run at once, each with ``CI_THREADS`` threads (``-j`` for the sign-off
runs, ``NUM_CORES`` for the flow, ``threads`` for the proof). The defaults of 5 and 3 fill the 15
cores of a CI machine. The flow's own steps are made with ``-j 1`` inside each part, because its
makefile declares them as independent targets. Both settings can be given in the environment, for
example ``CI_JOBS=4 CI_THREADS=2 make ci`` on a shared machine.

Measured duration
-----------------

We ran ``.ci/run`` on a copy of the working tree in a scratch folder, with an empty ``HOME`` and no
``build`` folder, at ``CI_JOBS=4 CI_THREADS=2`` because the machine was shared. It took 8 min 34 s
wall time and 33 min of CPU time, and ended with ``ci: 5 passed, 3 failed`` and exit status 2.

.. list-table::
   :header-rows: 1

   * - Part
     - Wall time
     - Verdict
   * - ``gplace-ght_slice``
     - 66 s
     - pass
   * - ``bench-ght_top``
     - 304 s
     - fail
   * - ``bench-ght_slice``
     - 317 s
     - fail
   * - ``early-ght_top``
     - 322 s
     - pass
   * - ``early-ght_slice``
     - 448 s
     - pass
   * - ``equiv-ght_slice``
     - 24 s
     - pass
   * - ``checks-ght_slice``
     - 4 s
     - fail
   * - ``floorplan-ght_slice``
     - 29 s
     - pass

The longest chain is the slice build followed by the slice's early run, 8.6 min. The early runs time
four modes at three corners and take most of their time there, so more threads per run shorten
them. At the default 5 by 3 we expect the run to stay well within 20 minutes.

A bench part spends about three minutes building the testbench in the two-state simulator and a few seconds in its
eleven runs. The slice's bench is the same testbench (``ght_tb``) with the same runs, built with the
whole top and judged through ``dut.u_slice0`` to ``dut.u_slice3``. It repeats the top's bench and
costs another 317 s of one job, which is hidden behind the early runs.

Failures in the run
-------------------

- Both bench parts failed in run ``test=order_busy``, because the testbench prints
  ``FIGURE oldest_first_checked 16 of 48``, which is not of the form ``FIGURE name number``. An
  earlier run on the main tree failed ``test=reset_core`` instead (``port active 2 cycles into
  reset``). The testbench is still being finished, and these failures are reported as such.
- ``checks-ght_slice`` failed on 16 supply pins with no net: ``scan_out_buffer_0`` to
  ``scan_out_buffer_7``, the buffers that the scan stitch adds after the power grid is connected.
  The placed slice of the main flow has the same fault (the buffers are missing from ``VDD`` and
  ``VSS`` in ``place.def``). A ``global_connect`` at the end of ``flow/common/scan_stitch.tcl``
  clears it, as the first negative run below shows.

Equivalence
-----------

The proof reads the netlist written from the global placement database, with the scan chains
stitched, and the RTL of the slice. The reference is written by the synthesis tool from the RTL
with ``scan_out`` removed, and the same port is made an internal wire in a copy of the netlist,
since the stitched chains drive it and the RTL ties it to zero. ``scan_en`` is held at 0. Tap cells
are taken off the copy because they carry no function. The slice has one clock, ``clk``.

The slice is synthesized a second time by the same script, which also writes its inner stages and
the hints for the proof. The build compares that netlist with the one that was placed, byte for
byte, so that the hints belong to the netlist under proof. Without hints the proof ended with no
answer after 12.5 minutes, with 256 clock gates of the netlist left without a partner. With them it
takes about 11 s. The reference keeps an x from a read past the end of a 38-entry table in
``rtl/slice/ght_tag_table.sv``, so the job lets an x of the reference match any value.

CI checks
---------

``flow/common/ci_checks.tcl`` runs in the layout tool on the globally placed database and fails on
any of these:

- an unconstrained endpoint or unclocked register under the SDC that the flow wrote,
- an object that the level's SDC names and the design lacks, when the SDC is read again in the
  session or in the floorplan and placement logs,
- a macro that is unplaced, not fixed, partly outside the core, or inside another macro or its halo
  (``MACRO_PLACE_HALO``),
- a power or ground pin on no net or on a signal net, and a supply net with no grid or no supply pin.

The macro placement leaves macros FIRM, which the database counts as fixed and DEF writes as FIXED,
so FIRM passes.

The floorplan check is run on the detailed placement rather than the global one. Global placement
leaves cells inside the macro halos until they are legalized into rows, and the keep-out rule fails
on them. The script's rules are unchanged.

Negative runs
-------------

We ran ``ci_checks.tcl`` on copies of the global placement database and of the constraints, each
spoiled in one way. The base copy has ``global_connect`` applied, so that it passes every check.

.. list-table::
   :header-rows: 1

   * - Input
     - Failure reported
   * - base copy
     - none, ``CI checks passed``
   * - level SDC with ``rsp_ready`` spelled ``rsp_redy``
     - ``1 constraint objects not found: [WARNING STA-0366] port 'rsp_redy' not found.``
   * - flow SDC without the output delays of ``rsp_valid``
     - ``timing setup: Warning: There is 1 unconstrained endpoint., rsp_valid``
   * - ``u_store.u_header.u_mem`` moved 5 um east
     - ``macro u_store.u_header.u_mem (68352 12420 76712 40420) leaves the core``
   * - ``u_store.u_data_low.u_mem`` moved to 1 um above ``u_store.u_data_high.u_mem``
     - ``macro u_store.u_data_high.u_mem overlaps u_store.u_data_low.u_mem or its halo``, and the
       same the other way round
   * - ``u_store.u_header.u_mem`` set to PLACED
     - ``macro u_store.u_header.u_mem is PLACED, not FIXED``
   * - ``u_pending.u_entries.u_mem`` unplaced
     - ``macro u_pending.u_entries.u_mem is NONE, not FIXED``
   * - VDD pin of ``u_store._19977_`` disconnected
     - ``1 supply pins on no net: u_store._19977_/VDD``
   * - special wires of ``VSS`` removed
     - ``supply net VSS has no grid``

Each failing run ended with ``[ERROR FLW-0851]`` and a non-zero exit, which fails the part.

Open items
----------

- The supply check fails until the scan stitch connects the supply pins of the buffers it adds.
- The bench parts fail until the testbench's figures and the reset run pass.
- The slice's bench repeats the top's. It can be cut to ``lock,design`` if the five minutes of one
  job are needed elsewhere.
