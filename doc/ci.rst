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
     - ``signoff run signoff/ght_top.toml --only lock,design,bench,coverage``
     -
   * - ``bench-ght_slice``
     - the same for ``signoff/ght_slice.toml``
     -
   * - ``ingress-bench``
     - ``make ingress-bench``, the 17,736 runs of the ingress testbench (verification plan, Ingress
       testbench)
     -
   * - ``mutants-ght_top``
     - ``signoff run signoff/ght_top.toml --only mutants`` with ``CI_MUTANT_THREADS`` threads
     -
   * - ``mutants-ght_slice``
     - the same for ``signoff/ght_slice.toml``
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

The checks run by the bench parts are set by ``CI_FUNCTION_CHECKS``, which is
``lock,design,bench,coverage``, and those of the mutation parts by ``CI_MUTANT_CHECKS`` (``mutants``).
With ECO 1 in the sources, CI judges the tree as it stands, and mutants and coverage are back in CI.
A miss that stands in ``signoff/pending`` leaves the run OPEN, which passes.

Each sign-off run writes to its own folder (``build/ci/signoff_top_bench``,
``signoff_slice_bench``, ``signoff_top_mutants``, ``signoff_slice_mutants``, ``signoff_top_early``, ``signoff_slice_early``), and every part keeps its
log in ``build/ci/logs``.

Order and threads
-----------------

The two bench parts, the ingress testbench and the slice build start together. When the slice is globally placed, the two
early runs, the proof, the CI checks and the floorplan check start. The top's synthesis runs inside
``early-ght_top``, since it takes under ten seconds.

At most ``CI_JOBS`` parts run at once, each with ``CI_THREADS`` threads (``-j`` for the sign-off
runs, ``NUM_CORES`` for the flow, ``threads`` for the proof); the bench parts take
``CI_BENCH_THREADS`` and the mutation parts ``CI_MUTANT_THREADS``. The defaults of 6 parts of 2
threads, 3 for the bench and 4 for mutants, are meant to fill the 15 cores of a CI machine. The flow's own steps are made with ``-j 1`` inside each part, because its
makefile declares them as independent targets. Both settings can be given in the environment, for
example ``CI_JOBS=4 CI_THREADS=2 make ci`` on a shared machine.

Measured duration
-----------------

``.ci/run`` on a clean checkout of commit 6f2354f, with an empty ``HOME`` and no ``build`` folder, at
the defaults (``CI_JOBS=6``, ``CI_THREADS=2``, ``CI_BENCH_THREADS=3``, ``CI_MUTANT_THREADS=4``), took
2,449 s (41 min) and ended with ``ci: 10 passed, 0 failed``. The parts took: ``bench-ght_top`` 2,446 s,
``bench-ght_slice`` 2,436 s, ``mutants-ght_top`` 1,876 s, ``mutants-ght_slice`` 1,568 s,
``early-ght_slice`` 554 s, ``early-ght_top`` 387 s, ``gplace-ght_slice`` 80 s,
``floorplan-ght_slice`` 37 s, ``equiv-ght_slice`` 31 s, ``checks-ght_slice`` 8 s. That run shared the
machine with the top's whole sign-off and the own checks of run 18 for all of its 41 minutes, so the
figures are longer than on an idle machine and do not show what the third bench thread gained.

CI's own report of the landing of commit 5ba7b8f, the first with the longer workload run (random
hashed lines, four windows of 8,000 cycles), gives 2,462 s for the whole job, installation included;
the parts' times of that run were not kept. Its report of the landing of commit 3942fc3 gives
1,595 s, and that of commit 5c90ff8 1,465 s. ``.ci/run`` on a clean clone of commit 3cb91b6 with an empty ``HOME`` on this machine took
1,598 s (``bench-ght_top`` 1,597 s, ``bench-ght_slice`` 1,577 s, ``mutants-ght_top`` 1,196 s,
``mutants-ght_slice`` 951 s) beside short testbench runs of another job.

The earlier measurement, on an idle machine at commit 15b9ae8 with two threads for the bench parts,
took 2,278 s (38 min): the bench parts 2,276 s and 2,262 s, the mutation parts 1,626 s and 1,373 s.
The bench parts, with coverage, set the time in both runs, and the 20 minutes aimed at are not
reached. The bench and coverage of the two levels take about 9,000 core-seconds together and the
mutation parts about 12,000, so even spread perfectly over 15 cores CI would take about 24 minutes.
