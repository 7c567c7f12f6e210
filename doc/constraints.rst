Timing constraints
==================

Gloxinia-HT is timed as two levels, the top ``ght_top`` and the hardened slice ``ght_slice``. Each level has one common SDC in ``constraints/`` with its clocks, derates, drivers, loads, port budgets and exceptions, and one small file per sign-off mode that holds the mode's case analysis. Sign-off reads the mode file first and the common file after it, so that the port budgets are taken against the clock tree of that mode. The flow reads the common file alone. It then sees ``scan_en`` and test mode free, and closes the functional, shift, capture and BIST paths at once.

Times are in ps and capacitances in fF, as in the ASAP7 Liberty. ``design.json`` and the sign-off configurations keep ns.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Uncertainty (setup, hold)
   * - ``clk``
     - port ``clk``
     - 1111 ps, 10000 ps in ``shift``
     - 30 ps, 8 ps
   * - ``pclk``
     - port ``pclk``
     - 10000 ps
     - 30 ps, 8 ps
   * - ``tck``
     - port ``tck``
     - 20000 ps
     - 30 ps, 8 ps

The three clocks are asynchronous to each other. We use no clock groups and no full false path between them, because either would leave a crossing with no bound. Each crossing has a ``set_max_delay -ignore_clock_latency`` and a ``set_false_path -hold`` instead (see Exceptions).

Every cell and net is derated by 5% early and late. The register files ``fakeregfile_64x64`` and ``fakeregfile_128x64`` have a typical Liberty view only, which serves every corner, so their lib cells are derated by 10% each way. The slice's own views at the top are per corner and take the common 5%.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``scan_en``
     - Test mode
     - BIST
   * - ``func``
     - 1111 ps
     - 0
     - 0
     - free
   * - ``shift``
     - 10000 ps
     - free, timed at the shift period
     - 1
     - free
   * - ``capture``
     - 1111 ps
     - 0
     - 1
     - free
   * - ``mbist``
     - 1111 ps
     - 0
     - 0
     - running

Test mode is written by the TAP instruction ``TEST_MODE`` into the register ``u_tap.test_mode``. The TAP is kept off the scan chains, so the register holds its value through shift and capture, and case analysis on its output is true in each mode. The register is an ASAP7 flop with only an inverted output, so the mode files hold its ``QN`` pin at the complement of the mode.

In ``mbist`` the BIST controller's ``running`` and ``hold`` registers are held at 1, as they are from the start of a run to its end, and so are the active flags of the two ingress collar buses (bits 10 and 21 of ``u_bist_ctrl.link_branch_late``). The functional paths into the ingress macros are then not timed in this mode, and the BIST paths are. At the slice, ``mbist`` holds the ``bist_active`` port and its input register ``bist_active_q`` at 1. Test mode has no pin on the slice, so the slice's ``capture`` mode times what ``func`` times.

Port budgets
------------

Each budget is a ``set_input_delay`` or ``set_output_delay`` of the outside share of the path, with ``-min 0``. Delays count from the mean clock arrival at the registers (``at_mean_arrival``), so they follow the clock tree. Every input, the clocks included, is driven by ``BUFx4_ASAP7_75t_R``, and every output drives 5 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Outside
     - Inside, less 30 ps uncertainty
   * - Die links
     - ``link0_*``, ``link1_*``
     - ``clk``
     - 445 ps
     - 636 ps
   * - Channel controller
     - ``mem_req_*``, ``mem_cpl_*``
     - ``clk``
     - 555 ps
     - 526 ps
   * - APB
     - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``, ``prdata``, ``pready``, ``pslverr``
     - ``pclk``
     - 5000 ps (50%)
     - 4970 ps
   * - TAP
     - ``tms``, ``tdi``
     - ``tck``
     - 10000 ps (50%)
     - 9970 ps
   * - TAP
     - ``tdo``
     - ``tck`` (falling edge launch)
     - 10000 ps (50%)
     - none, see below
   * - Scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``
     - 30%: 333 ps, 3000 ps in ``shift``
     - 748 ps, 6970 ps in ``shift``

The specification gives no budget in scan shift, so the functional ports keep their budgets in ``shift`` too, and the sign-off configuration states them for that mode. It gives none for the scan ports either. We give the tester 30% of the core period in every mode. A slice chain then has 333 ps outside, the top's wire from the north pins to the slice's north edge, and the slice's own 333 ps, within 1111 ps.

The reset ports have no port budget. They are bounded as asynchronous inputs (see Exceptions).

Slice budget
~~~~~~~~~~~~

Every slice port is registered on the top's side, in ``ght_slice_port`` or in the BIST branch registers. The slice keeps 30% of the core period for its side of each port path and gives 70% to the top. Its input and output delays are therefore 0.7 x 1111 = 777.7 ps, against ``clk``, for every port but the clock, and 7000 ps in ``shift``. A path from a slice pin to its first register, or from its last register to a pin, has 1111 - 777.7 - 30 = 303 ps. The slice's ``rst_n`` comes from the top's core reset register and is registered once more at the slice's edge, so it is an ordinary synchronous input with the same budget. The slice's limits file gives no port budgets, so ``signoff/ght_slice.toml`` states these (``input_pct`` and ``output_pct`` of 70).

At the top, the slice is timed by its Liberty views, which carry the slice's own 30% inside their arcs. Sign-off does not compare the two levels' budgets, so the split above is what keeps them consistent.

Input hold in the flow
~~~~~~~~~~~~~~~~~~~~~~

The reference register of ``at_mean_arrival`` depends on which registers are counted. The top's own
sign-off reads the slices as blocks, so it counts the top's registers only; a flat session of the
whole die counts the slices' registers as well, about three quarters of the total. Where the top's
registers are clocked after the flat mean, an input path that the top closes with a few ps of hold
slack misses flat by the difference. The flow therefore repairs the core-clock inputs (die links,
channel controller, scan inputs) with their minimum input delay lowered by 5 ps
(``FLOW_INPUT_HOLD_MARGIN`` in ``flow/ght_top/config.mk``, applied in ``flow/common/cts_repair.tcl``),
and the clock-tree stage keeps the top's mean within that margin of the flat mean at every corner
(floorplan note, section Clock tree). The constraints in ``constraints/`` and the sign-off are
unchanged; the flow's own reports after the clock tree read the lowered delays, so their hold figures
at those inputs are 5 ps worse than the sign-off's.

The tdo conflict
~~~~~~~~~~~~~~~~

``tdo`` changes on the falling edge of ``tck``, as IEEE 1149.1 requires, and the next device samples it on the following rising edge, 10000 ps later. We time it against that rising edge with the 50% output budget of the specification and do not move the reference edge. The budget takes all of the 10000 ps, so the required time is the launch edge less the 30 ps setup uncertainty, and the chip has no time left for its own clock-to-output path.

On the synthesized top at SS with ideal clocks, the path from ``u_tap.tdo`` to the pin takes 88.5 ps (62.6 ps clock to ``QN`` and 25.9 ps in an inverter), so the setup slack is -118.5 ps. After layout the output buffer and the wire add to it. The miss is listed in ``signoff/pending``. Hold on ``tdo`` has half a period of margin.

Exceptions
----------

Every exception below has its reason in a comment right above it in the SDC. None covers a path within one clock.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Bound
     - Why it holds
   * - ``pclk``
     - ``clk``
     - 1111 ps
     - The APB request toggle enters a two-stage ``clk`` synchronizer. Index, write data and flags are loaded on the edge that flips the toggle and held until the acknowledge returns, so the core reads them at least two ``clk`` cycles after they settle. The hold cut starts at the edge-triggered ``pclk`` registers only, so the hold of each lockup latch into its ``clk`` flop is checked in ``shift``.
   * - ``scan_en``, ``scan_in``
     - ``pclk``
     - the mode's ``clk`` period (10000 ps in ``shift``)
     - Five top chains start in the APB domain, and ``scan_en`` reaches the scan enables and clock gates of the APB domain. The tester shifts every chain on one shift clock and changes ``scan_en`` at that clock, so the bound is the core period of the mode rather than the 1111 ps of the crossing. The ``scan_in`` bound is set once scan flops are in the netlist.
   * - ``clk``
     - ``pclk``
     - 1111 ps
     - The acknowledge toggle and the core reset state enter two-stage ``pclk`` synchronizers. The read data is loaded in the core before the acknowledge toggles and is taken only after the synchronized acknowledge.
   * - ``tck``
     - ``clk``
     - 1111 ps
     - The BIST start request is a one-cycle ``tck`` pulse (18 core cycles) into a two-stage ``clk`` synchronizer. Test mode is static once written, and case analysis holds it in every sign-off mode.
   * - ``clk``
     - ``tck``
     - 1111 ps
     - BIST ``done`` and ``running`` enter two-stage ``tck`` synchronizers. ``fail``, ``macro`` and ``addr`` stop changing on the edge that raises ``done`` and are selected into the status register only once the synchronized ``done`` is high.
   * - ``rst_n``
     - core registers
     - 1111 ps
     - The port enters the two-stage core reset synchronizer. In test mode it bypasses the synchronizer and drives the core reset register and the BIST controller.
   * - ``presetn``
     - APB registers, ``pready``, ``pslverr``
     - 10000 ps
     - The port enters the two-stage ``pclk`` reset synchronizer. In test mode it bypasses it and also reaches ``pready`` and ``pslverr`` through their reset gating, which leaves 5000 ps after the output budget.
   * - ``trst_n``
     - TAP registers
     - 20000 ps
     - IEEE 1149.1 clears the TAP asynchronously. The reset is released while ``tck`` is stopped, so no TAP register sees the release near an edge.

The crossings between clocks are bounded by one core period, the shortest period on the die. A held bus that settles within one core period is stable well before the two synchronizer stages of the slower side let it be used. Each reset port is bounded by one period of the clock that it resets. Each bound between clocks and from a reset port goes with a ``set_false_path -hold`` on the same paths (from ``pclk`` to ``clk``, from the edge-triggered registers only), because a synchronized or held signal has no hold relation to the other clock. The scan ports keep their hold checks.

Release 1.1
~~~~~~~~~~~

Release 1.1 gates the six ``clk`` handshake outputs with ``rst_n`` and ``pready`` with ``presetn`` (Functional ECO 1). Its constraints were the top's with ``eco/eco1/constraints.patch`` applied, and in this checkout ``constraints/ght_top.sdc`` carries the patch. The reset lines above then end at registers, and each new arc has a bound of its own:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Bound
     - Reason
   * - ``rst_n``
     - registers
     - 1111 ps
     - As above.
   * - ``rst_n``
     - ``link0_req_ready``, ``link1_req_ready``, ``mem_cpl_ready``, ``link0_rsp_valid``, ``link1_rsp_valid``, ``mem_req_valid``
     - 1111 ps less the output budget: 666 ps for the links, 556 ps for the controller
     - The fall is asynchronous to ``clk``, so a neighbour may see the old value at the one edge that follows it closely, and every later edge must see the outputs low. The release changes none of these outputs, so the arc has no hold check.
   * - ``presetn``
     - registers
     - 10000 ps
     - As above.
   * - ``presetn``
     - ``pready``, ``pslverr``
     - 10000 ps less the output budget: 5000 ps
     - The same reasoning on the APB side. In test mode the arc to ``pslverr`` also passes the synchronizer's bypass.

The reset entry in ``func`` of ``signoff/ght_top.toml`` says that the gates reach ports only, as that of release 1.1's own configuration (``signoff/ght_top_eco1.toml``) did.

The ``[[crossing]]`` entries of ``signoff/ght_top.toml`` name the same synchronizers, qualified buses and reset ports with their schemes. The reset ports take the reset scheme in ``func``. They have an entry of their own in ``shift`` and ``capture``, where test mode bypasses the synchronizers, and in ``mbist``, where the BIST hold keeps the core in reset until ``rst_n`` ends it.

Checks
------

We run ``signoff validate`` on both configurations and ``signoff lock``, then ``signoff run ... --early`` on each level. The early runs judge the SDC against the locked limits in every mode and corner, with ideal clocks and no parasitics.

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist
     - sdc
     - constrained
     - exceptions
   * - ``ght_slice``
     - synthesized, and placed with scan chains
     - pass
     - pass
     - pass
   * - ``ght_top``
     - synthesized, with early slice views
     - pass
     - pass
     - pass

For the top, the slice's views can be given by the variable ``slice_views``, so that the paths into and out of the slices are judged before the slice is laid out.

We also ran the crossing check on the synthesized top, loaded as a DEF. Every entry matched its crossings and passed, except the reset scheme in ``func``. Synthesis maps each test-mode reset bypass with a consensus term, so the raw ``rst_n`` and ``presetn`` still reach the BIST and APB registers while test mode is held off. The bypass must stay a single multiplexer, and until it does the item is listed in ``signoff/pending``.

To see the checks fail on a bad SDC, we set the die-link input budget to 400 ps in a scratch copy and ran the top again. The check ``sdc`` then failed in every mode on the 388 link input bits, with ``[0, 0.4] ns as written at SS (min at most 0, max at least 0.445)``, and everything else passed.
