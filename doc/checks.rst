Gloxinia-HT own checks
======================

The tracker has 22 register-file macros under one March C- controller reached through the TAP, three reset domains (``clk``, ``pclk``, ``tck``), a limit of 28% SLVT cells, and a tag table sized by ``TRACKED_LINES``. We check these four points with scripts of our own, beside the sign-off run. Each script prints one ``PASS`` or ``FAIL`` line and exits non-zero on failure. Build products go to ``build/checks/``.

The simulator commands and options are read from ``tools/sim.env``. Any of its variables can be set in the environment instead (for example ``SIM_FOURSTATE``).

Running the checks
------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Run time
   * - BIST through the TAP, RTL
     - ``scripts/bist_sim.sh --rtl``
     - 1.5 min
   * - BIST through the TAP, synthesized netlist
     - ``scripts/bist_sim.sh --synth [--four-state]``
     - 4.5 min two-state, 15 s four-state
   * - BIST through the TAP, placed netlist
     - ``scripts/bist_sim.sh --final [--four-state]``
     - 30 s four-state
   * - four-state reset, RTL
     - ``scripts/four_state.sh``
     - 5 s
   * - four-state reset, netlist
     - ``scripts/four_state.sh --synth`` or ``--netlist FILE...``
     - 10 s
   * - SLVT share
     - ``scripts/slvt_share.py build/ght_top/place.def build/ght_slice/place.def``
     - 2 s
   * - ``TRACKED_LINES`` sweep
     - ``scripts/sweep_tracked_lines.sh``
     - 6 min

Memory BIST through the TAP
---------------------------

The testbench ``tb/ght_bist_tap_tb.sv`` drives only the top ports. ``clk`` runs at 1.111 ns and ``tck`` at 20 ns, every other input is held low, and ``scan_en`` is low. After reset it reads ``IDCODE`` (0x14754001) without an IR scan, loads ``BIST_START`` and shifts in a 1, loads ``BIST_STATUS`` and captures it until ``done`` is set, then compares ``fail``, the failing macro and the failing address with the plusargs ``+expect_fail``, ``+expect_macro`` and ``+expect_addr``. A watchdog ends the run at 50,000 core cycles.

``scripts/bist_sim.sh`` builds the bench once, on the RTL, the synthesized netlist (top and slice netlists together, since the top holds the slice as a black box) or the placed netlist (written from both DEF files by OpenROAD). Netlists use the kit's RVT cell models in place, and LVT and SLVT instances are renamed to their RVT twins in a copy under ``build/``, because the kit has no models for them. The macros use copies of our own models that can hold one bit of one word of one instance stuck. The bench then runs twice:

- clean, expecting a pass,
- with the fault given by ``--fault MACRO ADDRESS [BIT [VALUE]]`` (default macro 17, the pending table of slice 2, address 100, bit 5 stuck at 1), expecting a fail at exactly that macro and address.

The two-state simulator (Verilator) is the default. ``--four-state`` runs the same bench in the four-state simulator, from X and with no timing, which takes seconds instead of minutes. ``--expect-macro`` and ``--expect-addr`` override the expected failure, and ``--fault-only`` skips the clean run.

Four-state reset
----------------

``tb/ght_reset_tb.sv`` runs all three clocks from time zero with every input at a defined value. The resets leave X 0.1 ns after time zero, so the asynchronous TAP reset sees a falling edge as at power-up. Each reset is held for 8 cycles of its own clock, released, and pulsed again on its own for 6 cycles later in the run (``rst_n`` at about 1.0 us, ``presetn`` at 1.3 us, ``trst_n`` at 1.6 us). Once a domain's reset has been low for three cycles of its clock, the bench checks in every later cycle of that clock:

.. list-table::
   :header-rows: 1

   * - Domain
     - Outputs that must never be X or Z
     - Outputs that must be 0 while the reset is low
   * - ``clk``
     - ``link0_req_ready``, ``link1_req_ready``, ``mem_cpl_ready``, ``link0_rsp_valid``, ``link1_rsp_valid``, ``mem_req_valid``
     - ``link0_req_ready``, ``link1_req_ready``, ``mem_cpl_ready``
   * - ``pclk``
     - ``pready``, ``pslverr``
     - ``pready``
   * - ``tck``
     - ``tdo`` (sampled on the rising edge)
     -

``scripts/four_state.sh`` runs it on the RTL, or with ``--synth`` or ``--netlist`` on a netlist with the kit's cell models. The placed netlist is run from the Verilog files that ``bist_sim.sh --final`` writes under ``build/checks/bist/final_*``. ``--replace RTL_FILE COPY`` runs the RTL with one file replaced, which is how the negative run below was made. ``+report_limit=N`` on the simulator command prints more than the first ten errors.

SLVT share
----------

``scripts/slvt_share.py`` reads flat Verilog netlists or DEF files and counts standard cells by the suffix of their names (``_R``, ``_L``, ``_SL``). Macros and ``ght_slice`` blocks are left out, and tap, fill and decap cells are counted in a column of their own. Given the top and the slice together, it also counts the whole design with each slice counted once for every instance in the top. It fails if any level or the whole is above ``--limit`` (28%). The share is a cell count, not an area.

``TRACKED_LINES`` sweep
-----------------------

``scripts/sweep_tracked_lines.sh`` writes a copy of ``rtl/common/ght_pkg.sv`` with ``TRACKED_LINES`` set to 24 and to 40 under ``build/checks/sweep/``, builds the top-level testbench ``tb/ght_tb.sv`` against each copy with the two-state simulator, and runs ``+test=workload``. A size passes when the run ends in ``BENCH PASS``, ``FIGURE mem_req_per_kcycle`` is at least 990 and no in-order request was retried. ``--sizes`` and ``--min-rate`` change the sizes and the limit. The reference model is not run here, because it holds ``TRACKED_LINES`` as a constant of its own.

Results
-------

Results on the RTL with ``TRACKED_LINES`` at 38, and on the synthesized and placed netlists of that RTL in ``build/``:

.. list-table::
   :header-rows: 1

   * - Check
     - RTL
     - Synthesized netlist
     - Placed netlist
   * - BIST, clean
     - pass, 2,765 core cycles in all
     - pass (two-state and four-state)
     - pass (four-state)
   * - BIST, macro 17 address 100
     - pass, ``BIST_STATUS`` 0x648b
     - pass in two-state and four-state, ``BIST_STATUS`` 0x648b
     - pass (four-state)
   * - four-state reset
     - pass, 2,510 samples
     - **fail**, core outputs X throughout
     - **fail**, as synthesized
   * - SLVT share
     -
     - 0.00% (no SLVT in synthesis)
     - 5.49% (top 3.28%, slice 6.19%)
   * - sweep, ``TRACKED_LINES`` 24
     - 994 requests per 1,000 cycles, pass
     -
     -
   * - sweep, ``TRACKED_LINES`` 40
     - 995 requests per 1,000 cycles, pass
     -
     -

The BIST run itself takes about 1,400 core cycles. The bench sees ``done`` 1,690 core cycles after Update-DR of ``BIST_START``, because it polls at ``tck`` speed, and the whole simulation takes 2,765 core cycles of the 50,000 allowed.

Open findings
-------------

Self-gated reset registers stay X at gate level. The core reset register in ``ght_top`` (``core_rst_n`` behind ``u_core_reset_gate``) and the slice's ``local_rst_n`` (behind ``u_reset_gate``) load only when their enable ``next ^ current`` is high. From X that enable is X, the kit's clock gate passes an X clock, and the kit's flip-flop keeps X, so the four-state netlist run never leaves reset X:

.. code-block:: text

   ERROR 5.560 ns link0_req_ready is x
   ERROR 5.560 ns link0_req_ready is x in reset
   ERROR 2000.488 ns mem_req_valid is x
   FIGURE x_errors 13174
   FAIL four_state: synth (simulator exit 1, log build/checks/four_state/synth/run.log)

The RTL passes only because our behavioural clock gate turns a rise from 0 to X into a clock edge. Silicon powers up at 0 or 1 and is reset either way, so this is a verification gap rather than a functional fault, but no four-state gate-level run can show the reset working. Opening the gate while the reset is asserted (enable ``!next || (next ^ current)``) would remove it. The BIST bench is not affected, because the BIST controller is reset from the synchronizer and not from the held core reset.

The two-state netlist run first reported the wrong BIST address. On the synthesized netlist with the kit's cell models alone, Verilator reported every planted fault two words late (macro 17 address 100 as 102, address 0 as 2, macro 3 address 30 as 32, macro 6 address 10 as 12), while the four-state simulator on the same netlist and both simulators on the RTL reported the planted address:

.. code-block:: text

   BIST_STATUS 0x668b done 1 fail 1 running 0 macro 17 address 102 after 4 polls
   ERROR failing address 102, expected 100
   FAIL bist_sim: synth faulty run, expected macro 17 address 100

Two words are four cycles in a two-operation March element, which is what the controller's five-stage address pipeline (on the gated clock ``pipe_clk``) gives if data runs through all its stages on one edge. The kit's ``DFFHQN`` models are built on UDP tables, and with the platform's ``dff.v`` models read ahead of them the same netlist reports address 100 in Verilator. ``bist_sim.sh`` now does that for two-state runs, so this was a simulation race and not a fault of the netlist. The scan flip-flops (``SDFH``) of the placed netlist have no such replacement, so the placed netlist is run in four states.

Negative runs
-------------

Each check was made to fail once on a bad input:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Printed
   * - BIST
     - ``scripts/bist_sim.sh --synth --four-state --fault-only --fault 9 40 0 0 --expect-macro 13`` (fault in macro 9, macro 13 expected)
     - ``ERROR failing macro 9, expected 13``, ``FAIL bist_sim: synth faulty run, expected macro 13 address 40``, exit 1
   * - four-state reset
     - ``scripts/four_state.sh --replace rtl/top/ght_apb_regs.sv build/checks/bad/ght_apb_regs.sv``, a copy without the reset of ``pready_reg``
     - ``ERROR 100.000 ns pready is x`` (ten such lines), ``FIGURE x_errors 224``, ``FAIL four_state: rtl``, exit 1
   * - SLVT share
     - ``scripts/slvt_share.py build/checks/bad/ght_slice_slvt.v``, the slice netlist with every AO and OA cell renamed to SLVT
     - ``build/checks/bad/ght_slice_slvt.v 15832 1750 7342 24924 29.46%``, ``FAIL slvt_share: SLVT share 29.46% of 24924 cells, limit 28% for every level and the whole``, exit 1
   * - sweep
     - ``scripts/sweep_tracked_lines.sh --sizes 24 --min-rate 995``, a limit above what the design reaches
     - ``24 994 0 0 FAIL (rate)``, ``FAIL sweep: see build/checks/sweep``, exit 1

Limits
------

- The BIST bench checks the first failure only, which is all that ``BIST_STATUS`` keeps, and one planted fault at a time. The fault sits in the read path of the model, so it acts as a stuck-at cell and not as a coupling fault.
- Netlist runs have no timing (no SDF), and LVT and SLVT cells are simulated with the RVT models.
- A two-state run of the placed netlist can show the race described above, through its scan flip-flops.
- The placed netlist is the placement result, before clock tree and routing. The check takes a routed DEF in the same way (``--def TOP.def SLICE.def``).
- The reset check judges control outputs only. Payload outputs and ``prdata`` may be X in reset.
- The sweep runs the workload only, not the other bench runs.
