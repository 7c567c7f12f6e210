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
     - ``scripts/bist_sim.sh --final [--four-state]`` (routed netlists) or ``--placed`` (placed layouts)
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

``scripts/bist_sim.sh`` builds the bench once, on the RTL, the synthesized netlist (top and slice netlists together, since the top holds the slice as a black box), the routed netlists of both levels (``--final``) or the placed netlist (``--placed``, written from both DEF files by the netlist writer of ``tools/sta.env``). Netlists use the kit's RVT cell models in place, and LVT and SLVT instances are renamed to their RVT twins in a copy under ``build/``, because the kit has no models for them. The macros use our own models from ``rtl/macros``, which can hold one bit of one word of one named instance stuck (off unless a run names the instance). The bench then runs twice:

- clean, expecting a pass,
- with the fault given by ``--fault MACRO ADDRESS [BIT [VALUE]]`` (default macro 17, the pending table of slice 2, address 100, bit 5 stuck at 1), expecting a fail at exactly that macro and address.

The two-state simulator is the default. ``--four-state`` runs the same bench in the four-state simulator, from X and with no timing, which takes seconds instead of minutes. ``--expect-macro`` and ``--expect-addr`` override the expected failure, and ``--fault-only`` skips the clean run.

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

``scripts/four_state.sh`` runs it on the RTL, or with ``--synth`` or ``--netlist`` on a netlist with the kit's cell models. The placed netlist is run from the Verilog files that ``bist_sim.sh --placed`` writes under ``build/checks/bist/placed_*``. ``--replace RTL_FILE COPY`` runs the RTL with one file replaced, which is how the negative run below was made. ``+report_limit=N`` on the simulator command prints more than the first ten errors.

Release 1.1 added a condition (``eco/eco1/four_state.patch``), which ``tb/ght_reset_tb.sv`` now holds. The six ``clk`` handshake outputs must be known and 0 whenever ``rst_n`` is low, and ``pready`` whenever ``presetn`` is low, with no clock edge needed. Each output is sampled 10 ps after its reset port falls and 10 ps after every edge of its clock while the port stays low, from the first fall 0.1 ns after time zero. The run prints the number of such samples (``gate_samples``) and fails if either reset was never sampled low. The earlier conditions stay, so the outputs must still be known once the domain's logic has followed its reset, after the port rises.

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

The two-state netlist run first reported the wrong BIST address. On the synthesized netlist with the kit's cell models alone, the two-state simulator reported every planted fault two words late (macro 17 address 100 as 102, address 0 as 2, macro 3 address 30 as 32, macro 6 address 10 as 12), while the four-state simulator on the same netlist and both simulators on the RTL reported the planted address:

.. code-block:: text

   BIST_STATUS 0x668b done 1 fail 1 running 0 macro 17 address 102 after 4 polls
   ERROR failing address 102, expected 100
   FAIL bist_sim: synth faulty run, expected macro 17 address 100

Two words are four cycles in a two-operation March element, which is what the controller's five-stage address pipeline (``address_pipe``, on the gated clock ``pipe_clk``) gives if data runs through its stages on one edge. The routed netlists of run 13 showed the same miss one word late (``BIST_STATUS`` 0x658b, address 101) in the two-state simulator only.

We found the cause by printing the BIST controller's registers, slice 2's bus register, the collar flops and the macro pins at every falling clock edge in both simulators. Everything matched except ``address_pipe``. At the rising edge at 1,211.524 ns the value entering stage 2 also reached stages 3 and 4, and at the recording edge (1,578.484 ns) stage 4 held 0x65 where the four-state run held 0x64. The kit builds its flip-flops on UDP tables, which the two-state simulator turns into in-place updates, one flop after another in an order of its own. All 35 pipeline flops (``SDFHx1``) share one clock net, so where a stage was written before the next one read it, the data passed two flops on one edge. No delay and no clock-buffer depth is involved. The routed netlist of run 13 held 16 such pairs in the pipeline and one in the core reset synchronizer. The platform's ``dff.v`` had mended the synthesized netlist because it replaces the ``DFFHQN`` cells, but after the scan swap the flops are ``SDFH``.

Two-state netlist runs of ``bist_sim.sh`` and ``scan_shift.sh`` now read ``tb/cells/asap7_flops_two_state.v`` ahead of the SEQ models. It holds nonblocking models of all 17 edge-triggered cells of the SEQ file, with set and reset of ``DFFASRHQN`` acting as levels, because ``trst_n`` is held low from time zero with no edge. Against the kit's models in the four-state simulator the new models agree on 26,896 sampled values, and the two simulators agree on all 75,121 probed values of the BIST run of run 13. Both simulators now report macro 17, address 100 on the routed netlists of runs 13 and 14, and the two-state build takes 270 s instead of 1,718 s.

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
   * - four-state reset, release 1.1 condition
     - ``scripts/four_state.sh --netlist build/ght_top/final.v build/ght_slice/final.v`` in the ECO's patched copy, on release 1.0's routed netlists
     - ``ERROR 0.110 ns link0_req_ready is x with rst_n low`` and 50 more, ``FAIL four_state: netlist``, exit 1
   * - reset arcs
     - ``eco/eco1/reset_arcs.tcl`` (now ``flow/common/reset_arcs.tcl``) on release 1.0's routed top at SS
     - ``slow rst_n link0_req_ready no path FAIL`` for each of the six ``clk`` outputs, ``6 reset arcs fail at slow``, exit 2
   * - ECO routing check
     - ``route_faults`` of ``tools/route_check.tcl`` on release 1.0's routed top with the wire of ``rst_n`` removed
     - ``route check: 1 rule violations, 1 wiring faults``, a count of 2, which stops the ECO stage
   * - hold buffers by path class
     - ``scripts/hold_classes.py --build build/checks2/bad/hold``, whose top netlist is the synthesized one, with no hold buffers
     - ``FAIL hold_classes: ght_top slow: no hold buffers (instances named hold<N>) in .../ght_top/final.v``, exit 1
   * - pins inside the die
     - ``scripts/check_floorplan.py`` on release 1.1's placed top and slice, whose pins straddle the die's edge
     - ``FAIL pin link0_req_hdr[0] spans x 2.736 to 2.754, y -0.019 to 0.019, not inside the die with its edge on the south edge`` and 1,290 more at the top, 805 in the slice
   * - clock balance of the top's tree
     - the top's clock-tree stage on release 1.3's placement with ``TOP_CLOCK_SLICE_SHARE=100``, a limit of 0.05 ps
     - ``[ERROR FLW-0875] clk: slice registers -3.1 ps from the top's at slow after 2 trunk and 0 feed stages, over the limit of 0.0 ps``, which stops the stage
   * - ``scan_en`` and lockup latches in flat shift timing
     - ``scripts/flat_timing.sh --modes shift --name badsdc --sdc-dir build/checks2/old_constraints`` on release 1.2's layouts, with release 1.2's constraints, which hold ``scan_en`` at 1 in shift and cut hold from every ``pclk`` register to ``clk``
     - ``ERROR shift slow setup: no path from the scan_en in shift``, ``ERROR shift slow hold: no path from the lockup latches in shift`` and the same at TT and FF, ``FAIL flat_timing: 9 problems``
   * - clock balance in flat timing
     - ``scripts/flat_timing.sh --modes func --name margintest --margin 1`` on release 1.2's layouts
     - ``ERROR func slow: the top's registers' mean clock arrival is 1.3 ps after the flat mean, beyond the input hold margin of 1 ps``, ``FAIL flat_timing: 1 problem``

Gated outputs
-------------

``make own-checks`` runs the checks above on the top's layout, which carries the gates in this checkout, and ``make reset-arcs`` is one of them. It times the fall of each reset port to its gated outputs on the top's extracted layout at SS, TT and FF, one corner a session, and fails where an arc is missing or misses the bound of the constraints (``flow/common/reset_arcs.tcl``). The reports are ``build/ght_top/reset_arcs*.rpt``.

In release 1.1 the same checks ran on the ECO layout, through ``make own-checks-eco1``, unchanged in the ECO's patched copy of the sources (``build/eco1/src``). Its ``build`` folder linked the slice and release 1.0's top stages, with the ECO top's final netlist, DEF, SPEF and GDS in place of the top's. The chains were not changed by the ECO, so the chain report written there had to equal ``doc/scan_chains.rst``. ``make eco1-arcs`` timed the reset arcs on the ECO layout with the ECO's copy of the script, and the ECO stage stopped unless the routing check of ``tools/route_check.tcl`` found no rule violation and no open on the routed and filled top. After ``make release-1.1`` these targets are reached in the release's own makefile (for example ``make -C build/release-1.1/src own-checks-eco1``).

Hold buffers by path class
--------------------------

``scripts/hold_classes.py`` (``make hold-classes``, and one of ``make own-checks``) finds each level's hold buffers (instances named ``hold<N>``) in the final netlist, and reports the worst hold path through each one's input, one timing session a level and corner, at SS and FF, with the level's own constraints, its SPEF and, at the top, the slice's view of that corner. Each path goes into a class by its startpoint and endpoint, and its hold requirement is split into terms:

.. list-table::
   :header-rows: 1

   * - Term
     - Meaning
   * - offset
     - the mean clock latency of the capturing side less that of the launching side, where a path crosses between a slice's registers and the top's; the slices' registers are taken at their clock pin's arrival plus the slice's own mean register latency
   * - skew
     - the capture clock's nominal arrival less the launch clock's, less the offset
   * - OCV
     - the derates on the clock paths that launch and capture do not share, less the pessimism removed
   * - uncertainty
     - the constraints' hold uncertainty
   * - library hold
     - the capturing pin's hold check; for a slice input, less the slice's mean register latency
   * - flow margins
     - ``HOLD_SLACK_MARGIN``, and ``FLOW_INPUT_HOLD_MARGIN`` on the ports it covers

Nominal arrivals are the derated ones divided by the derate, so the script stops if the constraints' clock-path derates are not 0.95 and 1.05. It also stops where a session does not finish, a level has no hold buffers, a report cannot be read, or a buffer is not on the path reported for it. The margins are read from the flow settings of the checkout (``--src``), which must be those that built the layouts. The report is ``build/reports/hold_classes/hold_classes.rst``, with the same figures in JSON.

Limits
------

- The BIST bench checks the first failure only, which is all that ``BIST_STATUS`` keeps, and one planted fault at a time. The fault sits in the read path of the model, so it acts as a stuck-at cell and not as a coupling fault.
- Netlist runs have no timing (no SDF), and LVT and SLVT cells are simulated with the RVT models.
- The two-state runs rest on our models of the SEQ cells, which were compared with the kit's on sampled values only.
- The placed netlist is the placement result, before clock tree and routing. The check takes a routed DEF in the same way (``--def TOP.def SLICE.def``).
- The reset check judges control outputs only. Payload outputs and ``prdata`` may be X in reset.
- The sweep runs the workload only, not the other bench runs.

Scan chains
-----------

Both levels are stitched after global placement. The slice has 8 chains from ``scan_in[7:0]`` to ``scan_out[7:0]``, and the top runs each of them through its own ports, so slice ``k`` owns top chains ``8k`` to ``8k + 7``. The top's own 10 chains use bits 32 to 41. Every scan flop is an ``SDFH`` cell with ``QN`` only, and a ``DLLx1`` lockup latch, clocked like the flop ahead of it, sits wherever a chain passes from ``pclk`` to ``clk``. The TAP registers stay off the chains, so that ``TEST_MODE`` holds through shift and capture.

``scripts/chain_report.py`` reads the final netlists of both levels (``--top`` and ``--slice`` take others, such as a netlist written from a DEF) and follows each ``scan_in`` bit through buffers, inverters, scan flops, lockup latches and slice instances to its ``scan_out`` bit. It writes ``build/reports/scan_chains.rst`` with a line for every chain and the place of every lockup latch, ``scan_chain_order.tsv`` with the full order of every chain, and ``scan_chain_summary.tsv`` with the length and inversion that the scan shift bench expects. The slice chains are counted once for each of the four instances. It fails when:

- a chain ends anywhere but its own ``scan_out`` bit, forks, loops or stops,
- a top chain below bit 32 runs through anything but its own slice chain,
- a flop or lockup latch is on no chain, apart from the registers clocked by ``tck``,
- a chain passes between clocks without a lockup latch, or a lockup latch is clocked unlike the flop ahead of it,
- a chain length differs from the stitch record ``scan_chains.tsv``,
- the longest chain is more than ``--limit`` (1.05) times the shortest.

A chain inverts when its flops and inverters together invert an odd number of times. With ``SDFH`` alone, a chain of odd length inverts.

Results on the final netlists of the current layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - chains
     - 42 (32 through the slices, 10 at the top)
   * - scan flops
     - 37,267 (7,119 in each slice, 8,791 at the top)
   * - shortest, longest
     - 879 (top), 890 (slice), ratio 1.0125
   * - inverting chains
     - 13 (chain 0 of each slice, and top chains 32 to 40)
   * - lockup latches
     - 5, one each in top chains 33 to 37, all from ``pclk`` to ``clk``
   * - registers off the chains
     - 51, all in the TAP and clocked by ``tck``
   * - run time
     - 9 s

Negative runs
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bad input
     - Printed
   * - ``build/checks2/bad/ght_top_swapped.v``, the top netlist with bits 2 and 3 of ``u_slice1.scan_in`` exchanged
     - ``ERROR ght_top chain 10: ends at scan_out[11]``, ``ERROR ght_top chain 10: runs through [('u_slice1', 3)] and 0 top registers, expected u_slice1 chain 2 alone``, ``FAIL chain_report: 4 problems``, exit 1
   * - ``build/checks2/bad/ght_top_no_lockup.v``, the top netlist without ``scan_lockup_34_0``, its ``SI`` load joined to its ``D`` net
     - ``ERROR ght_top chain 34: pclk to clk without a lockup latch at u_apb_regs.g_counter[0].count[6]$_SDFF_PP0_``, ``FAIL chain_report: 1 problem``, exit 1
   * - ``--limit 1.01`` on the final netlists
     - ``ERROR longest chain 890 is 1.0125 times the shortest 879, limit 1.01``, exit 1

Scan shift
----------

``tb/ght_scan_tb.sv`` drives only the top ports. It resets the TAP, loads ``TEST_MODE``, shifts in a 1 and reads it back with a second scan, so that the resets follow their ports. It then stops ``tck``, raises ``scan_en`` and runs ``clk`` and ``pclk`` together at 10 ns for the longest chain plus 200 cycles. Inputs change and ``scan_out`` is sampled at the falling edge. Each chain gets a pattern of its own:

.. list-table::
   :header-rows: 1

   * - Pattern bits
     - Content
   * - 0 to 31
     - alternating, starting at ``chain mod 2``
   * - 32 to 115
     - zero except bit ``32 + 2 x chain`` (a walking one)
   * - 116 on
     - a bit mix of the cycle and chain numbers

After ``n`` rising edges, ``scan_out`` of a chain of length ``L`` must show pattern bit ``n - L``, inverted where the chain report says the chain inverts. Every cycle from ``L`` on is compared, which is at least 200 bits for every chain. A chain that is one flop longer or shorter, or swapped with another, fails at the alternating bits or at the walking one.

``scripts/scan_shift.sh`` runs the chain report on the same netlists to get the lengths and inversions (``--chains FILE`` gives them instead), maps LVT and SLVT cells to the kit's RVT models in a copy, and runs the bench with the kit's cell models in place and our macro models from ``rtl/macros``. It takes the final netlists of both levels, or with ``--placed`` (and by itself when a final netlist is missing) netlists written from the placed DEF files. ``--netlist TOP SLICE`` takes any pair. The four-state simulator is the default, and ``--two-state`` uses the two-state simulator with our nonblocking models of the SEQ cells ahead of the kit's, as the BIST check does.

.. list-table::
   :header-rows: 1

   * - Netlists
     - Result
     - Run time
   * - final, four-state
     - pass, 1,090 shift cycles, no mismatch on any of the 42 chains
     - 13 s
   * - placed, four-state
     - pass, as final
     - 1 min, most of it writing the netlists
   * - final, two-state
     - not finished, the build was still compiling after 12 min and was stopped
     -

Negative run
~~~~~~~~~~~~

``scripts/scan_shift.sh --netlist build/checks2/bad/ght_top_swapped.v build/ght_slice/final.v --chains build/reports/scan_chain_summary.tsv`` runs the top netlist with two slice chains exchanged against the figures of the good netlist. Both chains are 890 flops long and neither inverts, so only the patterns tell them apart:

.. code-block:: text

   ERROR chain 10 shift cycle 890: scan_out 1, expected 0 (bit 0 of the pattern)
   FIGURE mismatches 156
   BENCH FAIL
   chains with mismatches: 10 11
   FAIL scan_shift: ght_top_swapped.v with final.v (four_state)

The same bench with every length one more than the chain report (``--chains build/checks2/bad/lengths_plus_one.tsv``) failed on all 42 chains with 2,778 mismatches.

Flat timing
-----------

``scripts/flat_timing.sh`` times the top with its four slices flat, one session for each mode and corner, at most four at a time (``--jobs``) and each on one thread. ``scripts/flat_timing.tcl`` reads the kit's Liberty of one corner (RVT, LVT and SLVT at SS, TT or FF) and the register files' typical view, the final netlists of both levels, links ``ght_top``, reads the top's SPEF and the slice's SPEF once for each instance with ``-path u_sliceK``, then the mode SDC and the common SDC of the top, and propagates the clocks. The timer command comes from ``tools/sta.env``. The top's SDC derates only the ingress register files, so the script also derates the slices' ``fakeregfile_128x64`` by 10% each way, as the slice's SDC does.

Setup and hold are judged at SS, TT and FF in every mode, and ``tdo`` counts like every other output (design review finding T4). Negative slack anywhere fails the check. Each session also writes the mean arrival of ``clk``, ``pclk`` and ``tck`` at the top's registers, at each slice's and at all of them. The flat port budgets count from the mean of all registers, the top's own sign-off from the mean of the top's; where the top's mean comes later than the flat mean by more than the flow's input hold margin (``FLOW_INPUT_HOLD_MARGIN`` of ``flow/ght_top/config.mk``, or ``--margin``), the check fails, because input hold at the top would then lose more than the flow repaired for (finding T2). A missing session, report or clock fails too. In ``shift`` it also reports the worst path from ``scan_en`` and from the lockup latches (``scan_lockup_*``) at each corner, and fails where either has none, since ``shift`` is the one mode that times ``scan_en`` and the latches' hold into their ``clk`` flops. The report ``build/reports/flat_timing.rst`` gives WNS, TNS and failing endpoints per mode and corner, the failing paths by kind (port, within the top, within a slice, across a slice boundary), the worst paths through the slice pins, the clock balance and the ``tdo`` slacks. ``--netlist``, ``--spef``, ``--sdc-dir`` and ``--modes`` change the inputs, and ``--name`` keeps a run apart from the final one. The routed SPEF stands in where a level has no final one.

The twelve sessions take about 70 s on six jobs.

Results on the final netlists and parasitics of run 15 (the layouts of run 14, rebuilt), in ps. The four modes give the same figures: ``tdo`` is the worst setup path at SS and FF in each, and the worst hold path is the same core path.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Hold WNS
     - ``tdo`` setup
   * - SS
     - 65.6
     - 22.0
     - 65.6
   * - TT
     - 35.6
     - 13.2
     - 35.6
   * - FF
     - 18.2
     - 7.4
     - 18.2

No endpoint has negative slack. The worst path across a slice boundary in ``func`` has 119.7 ps of setup slack at SS (``u_slice2/u_completion.drop_event`` to ``u_apb_regs.g_counter[3].count[21]``) and 21.9 ps of hold slack at FF (``u_slice0/u_issue.u_issue.out_data[122]`` to ``u_port0.u_mem_skid.spare_data[77]``).

Mean arrival of ``clk`` in ps after the pin, with ``BUFx4_ASAP7_75t_R`` driving it:

.. list-table::
   :header-rows: 1

   * - Corner
     - Top (8,740 registers)
     - Each slice
     - All
     - Top less all
   * - SS
     - 355.5
     - 366.5 to 368.5
     - 364.6
     - -9.0
   * - TT
     - 256.8
     - 266.7 to 268.3
     - 264.9
     - -8.1
   * - FF
     - 201.4
     - 210.1 to 211.4
     - 208.5
     - -7.1

The top's registers now come before the flat mean, so the flat budgets cost input hold nothing, and the input hold margin of 10 ps is not used up.

Findings of earlier runs that were settled:

- Hold at the input ports. On the layouts of run 12, 229 paths from a die-link or channel input to a port register of the top missed hold by up to 6.0 ps at FF, because flat the mean is taken over the slices' registers too, which then came about 27 ps earlier at FF. The rebuilt clock structure of run 14 (trunk and slice feed) moved the top's mean to 7 ps before the flat one, and the flow's input hold margin fell from 35 to 10 ps.
- Scan inputs into ``pclk`` registers in ``shift``. Chains 33 to 37 begin with ``pclk`` registers, and the crossing bound from ``clk`` to ``pclk`` also covered the ``scan_in`` ports (-2370.8 ps in ``shift`` on an earlier layout). The constraints now bound those scan inputs by the core period of the mode, and the flat run meets them.

Negative run
~~~~~~~~~~~~

``scripts/flat_timing.sh --sdc-dir build/checks2/bad/sdc --modes func --name bad_period`` reads a scratch copy of the constraints whose ``func`` file sets the core clock to 1000 ps. On the layouts of run 12, setup then failed inside the slices as well:

.. code-block:: text

   func     setup wns    -59.1 tns   -1012.0 violators   56   hold wns     -6.0 tns    -402.2 violators  229
   ERROR func slow setup: 56 paths (slice), TNS -1012.0, worst -59.1 from u_slice0/u_pending.free_index[5]$_DFFE_PP_ to u_slice0/u_pending.free_index[0]$_DFFE_PP_
   FAIL flat_timing: 2 problems

``scripts/flat_timing.sh --modes func --name margintest --margin -20`` sets the limit of the clock balance below the offset of run 15, and the check fails on it:

.. code-block:: text

   ERROR func slow: the top's registers' mean clock arrival is -9.0 ps after the flat mean, beyond the input hold margin of -20 ps
   FAIL flat_timing: 3 problems

Limits of the scan and timing checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The chain report follows the netlist only. The placement of lockup latches is read from the DEF of the same stage, when it is given.
- The shift bench has no timing (no SDF). Shift timing is covered by the flat timing in ``shift``.
- The bench shifts only. It does not capture, so the capture paths and the test-mode reset bypasses are not simulated.
- Flat timing reads the slice's SPEF under each instance path. Coupling between a slice and the top's wires over it is not extracted.

Supply points
-------------

``scripts/bump_points.py`` writes the top's ``[power.sources]`` table from the bump map and the M9
strap geometry of ``flow/ght_top/pdn.tcl`` (Floorplan, Power grid), and with ``--check FILE`` fails
unless the file holds exactly that table. ``make own-checks`` runs it on ``signoff/ght_top.toml``,
so a change of the strap pitch or offset that leaves the source points on the old straps fails there
and not only in the sign-off's drop check.

Negative run: on the configuration of run 12, whose points lay on the 10 um straps, it failed::

   FAIL bump_points: signoff/ght_top.toml does not hold the table that scripts/bump_points.py writes

On the configuration of run 13 it passes::

   PASS bump_points: signoff/ght_top.toml holds the supply points of 336 VDD and 288 VSS source points
