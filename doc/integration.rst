Integration notes
=================

Gloxinia-HT (``ght_top``) is the per-line ordering home tracker of one HBM channel group on the memory die of a chiplet GPU, and the die carries 16 of them. It is delivered as one hardened block of 335.232 x 209.52 um in ASAP7, timed at 900 MHz at the slow corner, with its four slices (``ght_slice``) and 22 register files already placed inside it. Ports, headers, registers and the ordering rule are given in the interface note (Gloxinia-HT interface). This note gives what chip integration needs beyond them. In this checkout the top itself carries the gates that hold the handshake outputs low while their reset port is low (Functional ECO 1). Release 1.1 had the same gates, added as an ECO to release 1.0's routed top. The sign-off state and the open items are listed in Gloxinia-HT, section Status.

Views
-----

``make handoff`` builds both levels if they are out of date, and writes the views of the top and of the slice into ``build/handoff``. After ``make release-1.1``, the release's own makefile writes the views of release 1.1 (the ECO top with the ECO's constraints) into ``build/release-1.1/build/handoff`` with ``make -C build/release-1.1/src handoff``, and those of release 1.0 into ``build/release-1.1/build/handoff_1.0`` with its target ``handoff-1.0``. The slice's views are needed only by a flow that opens the block; the top's own build reads them from the slice's build folder.

.. list-table::
   :header-rows: 1

   * - View
     - Top, in ``build/handoff``
     - Slice
     - How it is made
   * - Layout
     - ``ght_top.gds``
     - ``ght_slice.gds``
     - streamed out by the finishing stage with the kit's cell layouts (for release 1.1's ECO top, by the same stage after the ECO). The top's GDS holds the slice's GDS in its four instances. The register files are empty cells, because the kit has no layout for them.
   * - Abstract
     - ``ght_top.lef``
     - ``ght_slice.lef``
     - written from the routed database in the slow-corner session. Every signal layer is one obstruction over the whole block (M1 to M7 at the top, M1 to M6 in the slice), and the supply straps above stay as drawn (M8 and M9 at the top, M7 in the slice).
   * - Timing
     - ``ght_top_slow.lib``, ``ght_top_typical.lib``, ``ght_top_fast.lib``
     - ``ght_slice_slow.lib``, ``ght_slice_typical.lib``, ``ght_slice_fast.lib``
     - timing models of the routed block with its clock tree and final parasitics, from the level's common constraints without their ``set_driving_cell`` line. Each corner is written in a session of its own, because with several corners loaded every view takes the slow corner's clock-to-output. The driving cell is left out because the model would count it into every arc.
   * - Netlist
     - ``ght_top.v``
     - ``ght_slice.v``
     - final netlists of the finishing stage. The top's holds the four slices as instances of ``ght_slice``, whose module is in ``ght_slice.v``, so the two are read together.
   * - Parasitics
     - ``ght_top.spef``
     - ``ght_slice.spef``
     - extracted from the final layout. ASAP7 has one extraction rule set, so the flow writes one SPEF that serves every corner. The slice's SPEF serves each of its four instances.
   * - Constraints
     - ``ght_top_func.sdc``, ``ght_top_shift.sdc``, ``ght_top_capture.sdc``, ``ght_top_mbist.sdc``
     - ``ght_slice_func.sdc``, ``ght_slice_shift.sdc``, ``ght_slice_capture.sdc``, ``ght_slice_mbist.sdc``
     - the mode's case analysis followed by the level's common file, as sign-off reads them
   * - Pin list
     - ``ght_top.pins``
     - ``ght_slice.pins``
     - the committed pin order of each edge (see Pins)

The three timing views follow the platform's corners.

.. list-table::
   :header-rows: 1

   * - View
     - Process
     - Supply
     - Temperature
   * - slow
     - SS
     - 0.63 V
     - 100 C
   * - typical
     - TT
     - 0.70 V
     - 25 C
   * - fast
     - FF
     - 0.77 V
     - 0 C

The register files have a typical Liberty view only, which serves all three corners with a 10% derate. Every figure that rests on it is therefore an estimate, in each of the three timing views, and so is the block's power.

The mode SDCs place their port delays at the registers' mean clock arrival with ``at_mean_arrival``, a procedure of the sign-off that they load from ``/opt/signoff/sdc.tcl``. A timing tool without it needs that arrival written in as a number for each clock.

Pins
----

The block has 1,291 signal pins, 1,118 on the south edge and 173 on the north edge, and none on the east and west edges. The floorplan spreads each edge's pins evenly in list order from west to east, 2 um in from the corners, each on a track of its layer. South pins alternate between M3 and M5 from the west end, and every group starts on M3. Valid, even-numbered bits and ``clk`` therefore lie on M3, and ready, odd-numbered bits and ``rst_n`` on M5. North pins are all on M5. The LEF gives each pin's exact position, and the spans below are those of the current outline.

Each channel is ordered as its neighbour orders it: valid, ready, the header from bit 0, then the data from bit 0, with bit 0 at the west end. Link 1's two groups stand in mirror order to link 0's (responses west of requests), but their bits still rise from west to east.

.. list-table:: South edge, west to east
   :header-rows: 1

   * - Group
     - Pins
     - Order within the group
     - x span (um)
   * - link 0 requests
     - 194
     - ``link0_req_valid``, ``link0_req_ready``, ``link0_req_hdr[0]`` to ``[63]``, ``link0_req_data[0]`` to ``[127]``
     - 2.1 to 59.3
   * - link 0 responses
     - 178
     - ``link0_rsp_valid``, ``link0_rsp_ready``, ``link0_rsp_hdr[0]`` to ``[47]``, ``link0_rsp_data[0]`` to ``[127]``
     - 59.6 to 112.0
   * - memory requests
     - 194
     - ``mem_req_valid``, ``mem_req_ready``, ``mem_req_hdr[0]`` to ``[63]``, ``mem_req_data[0]`` to ``[127]``
     - 112.4 to 169.5
   * - core clock and reset
     - 2
     - ``clk``, ``rst_n``
     - 169.8 to 170.1
   * - completions
     - 178
     - ``mem_cpl_valid``, ``mem_cpl_ready``, ``mem_cpl_hdr[0]`` to ``[47]``, ``mem_cpl_data[0]`` to ``[127]``
     - 170.4 to 222.9
   * - link 1 responses
     - 178
     - ``link1_rsp_valid``, ``link1_rsp_ready``, ``link1_rsp_hdr[0]`` to ``[47]``, ``link1_rsp_data[0]`` to ``[127]``
     - 223.2 to 275.6
   * - link 1 requests
     - 194
     - ``link1_req_valid``, ``link1_req_ready``, ``link1_req_hdr[0]`` to ``[63]``, ``link1_req_data[0]`` to ``[127]``
     - 275.9 to 333.1

Die link 0 meets the west third of the south edge, the channel controller the middle third and die link 1 the east third, each with 372 pins.

.. list-table:: North edge, west to east
   :header-rows: 1

   * - Group
     - Pins
     - Order within the group
     - x span (um)
   * - scan ports of slices 0 and 1
     - 32
     - ``scan_in[0]``, ``scan_out[0]``, ``scan_in[1]``, ``scan_out[1]`` and on to ``scan_out[15]``
     - 2.9 to 62.3
   * - APB
     - 83
     - ``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``, ``paddr[0]`` to ``[11]``, ``pwdata[0]`` to ``[31]``, ``prdata[0]`` to ``[31]``, ``pready``, ``pslverr``
     - 64.2 to 221.2
   * - TAP
     - 5
     - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``
     - 223.2 to 230.8
   * - scan enable
     - 1
     - ``scan_en``
     - 232.7
   * - the top's own scan ports
     - 20
     - ``scan_in[32]``, ``scan_out[32]`` and on to ``scan_out[41]``
     - 234.6 to 271.0
   * - scan ports of slices 2 and 3
     - 32
     - ``scan_in[16]``, ``scan_out[16]`` and on to ``scan_out[31]``
     - 272.9 to 332.3

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Domain
   * - ``clk``
     - 900 MHz (100 MHz in scan shift)
     - 1111 ps (10 ns in scan shift)
     - tracker core, BIST, scan
   * - ``pclk``
     - 100 MHz
     - 10 ns
     - APB slave
   * - ``tck``
     - 50 MHz
     - 20 ns
     - TAP

The three clocks are asynchronous to each other, and the chip needs no phase or frequency relation between them. Every crossing is synchronized inside the block by two registers of the receiving clock, and every bus that crosses with it is held until the receiver has seen it.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signal
     - Synchronizer
   * - ``pclk``
     - ``clk``
     - APB request toggle (index, write data and flags are held with it)
     - ``u_apb_regs.u_request_sync``
   * - ``clk``
     - ``pclk``
     - APB acknowledge toggle (read data is held with it) and the core's reset state
     - ``u_apb_regs.u_ack_sync``, ``u_apb_regs.u_core_up_sync``
   * - ``tck``
     - ``clk``
     - BIST start request, one ``tck`` period wide
     - ``u_bist_ctrl.u_start_sync``
   * - ``clk``
     - ``tck``
     - BIST done and running (failure fields are read only once done is seen)
     - ``u_tap.u_done_sync``, ``u_tap.u_running_sync``
   * - ``rst_n``
     - ``clk``
     - core reset
     - ``u_core_reset_sync``, then the core reset register
   * - ``presetn``
     - ``pclk``
     - APB reset
     - ``u_apb_reset_sync``
   * - ``trst_n``
     - ``tck``
     - TAP reset
     - none, asynchronous as IEEE 1149.1 requires

The test-mode bit of the TAP is static once written and is held by case analysis in every sign-off mode. ``clk`` must be running when ``BIST_START`` is updated, because the start request is caught by a ``clk`` synchronizer. In scan shift the tester drives ``clk`` and ``pclk`` together at 10 ns, and ``tck`` is stopped.

The block's clock tree starts at the ``clk`` pin. The port budgets below count from the mean arrival of each clock at the top's own registers, not from the pin, so the chip's tree must clock the neighbours' port registers at that time. The means below assume ``BUFx4_ASAP7_75t_R`` driving each clock pin, as the constraints do, and are those of the top's whole sign-off of run 22 (figures ``clock_arrival_*``; run 20, before the ECO stage, gave the same), in ps after the pin. Release 1.2 (run 18) gave ``clk`` 346.0, 250.6 and 196.4 ps, ``pclk`` 147.3, 105.3 and 81.9 ps and ``tck`` 211.1, 147.3 and 110.8 ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``
     - ``pclk``
     - ``tck``
   * - slow (SS)
     - 359.5
     - 139.1
     - 206.6
   * - typical (TT)
     - 261.0
     - 100.3
     - 144.2
   * - fast (FF)
     - 206.1
     - 78.4
     - 108.6

Flat timing of the same layout (``scripts/flat_timing.sh``), whose means count rising-edge registers only, gives ``clk`` 359.4, 260.4 and 205.1 ps at the top's registers; the sign-off's ``tck`` mean also counts the falling-edge ``tdo`` flop. The slices' own registers come within 4.2 ps (SS) and 1.2 ps (FF) of the top's ``clk`` mean, because the top's trunk and the slices' feed are balanced against each other; they have no ports of the block, so the budgets do not count from them. The hand-off also carries ``ght_top_<corner>.latency``, written with the timing views: the mean ``clk`` arrival at the top's registers behind the pin, with no driving cell, for input slews of 0 to 200 ps on the pin (327.4, 241.7 and 193.3 ps at SS, TT and FF with an ideal edge, 333.4, 246.7 and 197.3 ps at 20 ps), from which the flow one level up takes the latency at the slew that its own tree gives the pin, as the top does with the slices' (floorplan note, Clock tree). The chip's tree must be balanced on the means above and not on the clock-tree paths of the timing views, which in release 1.1's views gave 299 to 339 ps (minimum) and 422 to 463 ps (maximum) for ``clk`` at SS by input slew (not read again on release 1.2's views): balanced on the maximum, the neighbours would be clocked about 70 ps late, which the outputs' minimum delay of 0 does not cover. The ``tdo`` flop is the exception, clocked ahead of the ``tck`` mean (section tdo timing). The structure of the tree is given in the floorplan note (Floorplan, section Clock tree).

Port budgets
------------

Each budget is the part of the cycle that the path outside the block may take, written as an input or output delay with a minimum of 0. It counts from the mean clock arrival at the block's registers, and every port register lies within the larger of 5% of the period and 30 ps of that mean. Every input is taken to be driven by ``BUFx4_ASAP7_75t_R`` and every output to drive 5 fF. The block keeps the rest of the period less 30 ps of setup uncertainty. The figures are those of the mode SDCs and of the sign-off configuration, and their reasons are given in the constraints note (Timing constraints, section Port budgets).

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Outside, in ``func``, ``capture`` and ``mbist``
     - Outside, in ``shift``
   * - Die links
     - ``link0_*``, ``link1_*``
     - ``clk``
     - 445 ps
     - 445 ps
   * - Channel controller
     - ``mem_req_*``, ``mem_cpl_*``
     - ``clk``
     - 555 ps
     - 555 ps
   * - APB
     - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``, ``prdata``, ``pready``, ``pslverr``
     - ``pclk``
     - 5000 ps (50%)
     - 5000 ps (50%)
   * - TAP inputs
     - ``tms``, ``tdi``
     - ``tck``
     - 10000 ps (50%)
     - 10000 ps (50%)
   * - TAP output
     - ``tdo``
     - ``tck``, launched on the falling edge
     - 10000 ps (50%)
     - 10000 ps (50%)
   * - Scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``
     - 333 ps (30%)
     - 3000 ps (30%)
   * - Resets
     - ``rst_n``, ``presetn``, ``trst_n``
     - none
     - asynchronous
     - asynchronous

In ``shift`` the core clock runs at 10 ns, but the die-link and controller ports keep their budgets in picoseconds. The specification gives no budget for the scan ports, and we give the tester 30% of the core period in every mode.

``scan_en`` is static in ``func``, ``capture`` and ``mbist``, where the modes hold it. It changes only while the clock runs at the shift period, and ``shift`` times its paths to the scan enables of the scan flops and the test enables of the clock gates against the 3000 ps budget, at both levels and flat. Timed flat at SS, the slowest of them takes 1,576 ps from the port to the register, setup and uncertainty included (run 19, the 10,000 ps period less the 3,000 ps budget and 5,424.7 ps of slack), so ``scan_en`` must have settled at its port 1,576 ps before the launch edge of a capture, counted from the mean clock arrival at the registers.

tdo timing
~~~~~~~~~~

``tdo`` changes on the falling edge of ``tck``, as IEEE 1149.1 requires, and the next device samples it on the following rising edge. It has no enable and is driven low outside Shift-IR and Shift-DR. Its flop is clocked straight from the ``tck`` pin through its own inverter, while the rest of the TAP's clock tree is fed through a chain of buffers (six in release 1.2, sized by the flow until the TAP registers' mean stands 190 ps after the flop at SS), so that ``tdo`` launches ahead of the TAP registers' mean clock arrival from which its budget counts. Counted from the TAP registers' mean, the 50% budget left a flop clocked with them no time of its own (Timing constraints, section The tdo conflict, design review finding R12). The early flop meets it, but the chip's ``tck`` distribution must then clock the next device's TAP at about the block's TAP mean, about 210 ps (SS) after the ``tck`` pin, or use the pin-to-pin figures below (design review finding T3).

The table gives the time after the falling edge of ``tck`` at the ``tck`` pin at which ``tdo`` changes at its pin, with no driving cell on ``tck`` and 5 fF on ``tdo``, from the routed layout with its parasitics and the 5% derates. The earliest change is the minimum over the derated delays and the valid time the maximum. Each corner was timed in a session of its own.

.. list-table::
   :header-rows: 1

   * - Corner
     - Conditions
     - Earliest change (ps)
     - Valid after (ps)
   * - slow
     - SS, 0.63 V, 100 C
     - 73.2
     - 84.2
   * - typical
     - TT, 0.70 V, 25 C
     - 53.2
     - 61.7
   * - fast
     - FF, 0.77 V, 0 C
     - 41.7
     - 48.9

These figures come from release 1.3's layout (runs 20 and 22, the same to 0.1 ps), by ``make tdo-timing`` (``flow/common/tdo_timing.tcl``), which reads the flow's constraints without their driving cells, so that ``tck`` has an ideal edge. The path is the ``tdo`` flop, an inverter and the output buffer, all of the SLVT flavour in this layout. Release 1.2 gave 87.6 and 102.9 ps at SS, 62.0 and 73.4 at TT, 48.0 and 56.9 at FF (run 18, timed in ``shift`` by hand), release 1.1 77.6 and 89.0 ps at SS, 55.6 and 64.6 at TT, 43.2 and 50.7 at FF. The register files play no part in this path, so they are not estimates.

Resets
------

Each domain has its own active-low reset. The core and APB resets act synchronously inside the block, because the ASAP7 scan flops have no asynchronous reset. ``clk`` must therefore run while ``rst_n`` is low, and ``pclk`` while ``presetn`` is low. The edges at which each port follows its reset are given in the interface note (Gloxinia-HT interface, sections Resets and Conflicts).

``rst_n``
   Resets the tracker's ``clk`` logic: the ingress FIFOs, the slices' tag, slot and pending tables, every skid buffer and arbiter, ``HASH`` and the counters, and the BIST controller with its hold and status. The register files keep their contents, which nothing reads before it is written again. While ``rst_n`` is low, and while the reset holds the core after its release, both request readies, ``mem_cpl_ready``, both response valids and ``mem_req_valid`` are low, and the payload outputs carry no meaning. APB accesses complete with ``pslverr`` and read zero once the APB side has seen the reset, two ``pclk`` edges after the core. ``tdo`` and the TAP are not affected. After release the readies rise, the tables are empty, ``BIST_STATUS`` reads zero and the arbiters start with link 0 and slice 0.

``presetn``
   Clears the APB slave's handshake, ``pready``, ``pslverr`` and its read data register. ``pready`` is low while ``presetn`` is low, ``pslverr`` is low from the second ``pclk`` edge at which ``presetn`` is sampled low and ``prdata`` reads zero from the third, and an access in progress is abandoned without a completion. The core, its registers and the TAP go on. After release the first access waits with ``pready`` low while the handshake with the core settles, and is then answered normally.

``trst_n``
   Puts the TAP into Test-Logic-Reset at once, with the instruction ``IDCODE``, test mode off, the BIST start request cleared and ``tdo`` low. It must be released while ``tck`` is stopped, so that no TAP register sees the release near an edge. The core, the APB slave and a BIST run in progress are not affected.

Reset arcs
~~~~~~~~~~

From release 1.1 the six ``clk`` handshake outputs are low whenever ``rst_n`` is low, and ``pready`` whenever ``presetn`` is low, through a gate at each output (Functional ECO 1). The arcs from the reset ports to these outputs appear in the timing views as combinational arcs. Only the falling arc carries meaning: when the reset is long enough, the gates open onto low registers at release and the outputs do not change.

``rst_n`` must be low over at least four rising edges of a running ``clk``, and ``presetn`` over at least three rising edges of a running ``pclk``, at power-up too. While ``pclk`` runs, ``rst_n`` must also be low over at least six rising edges of ``pclk``. The first edge after the fall may sample it either way, and with a shorter reset the outputs can return to the values from before it.

The fall of a reset port is taken as asynchronous to the clocks. The constraints bound each arc by one period of its clock less the output's budget, so a neighbour sees the outputs low at every edge one period or more after the fall, wherever the fall lies in the cycle. At the one edge that may follow the fall sooner, it may see the value from before the reset, and the tracker then takes or sends as it would have without the reset, before the reset discards it. A neighbour that asserts ``rst_n`` from a ``clk`` register of its own may instead count on the arc's delay below.

.. list-table::
   :header-rows: 1

   * - Arc (fall)
     - Bound
     - SS
     - TT
     - FF
   * - ``rst_n`` to ``link0_req_ready``
     - 666
     - 276.6
     - 189.4
     - 141.7
   * - ``rst_n`` to ``link1_req_ready``
     - 666
     - 193.0
     - 129.7
     - 95.1
   * - ``rst_n`` to ``mem_cpl_ready``
     - 556
     - 124.6
     - 81.6
     - 58.2
   * - ``rst_n`` to ``link0_rsp_valid``
     - 666
     - 223.7
     - 152.8
     - 114.0
   * - ``rst_n`` to ``link1_rsp_valid``
     - 666
     - 194.3
     - 128.7
     - 92.9
   * - ``rst_n`` to ``mem_req_valid``
     - 556
     - 144.8
     - 99.5
     - 74.3
   * - ``presetn`` to ``pready``
     - 5000
     - 404.2
     - 274.3
     - 200.5

The delays are in ps, from the port with the constraints' driving cell to the port with 5 fF, on the extracted layout of release 1.1's ECO top (run 17, with the ECO's copy of the reset-arc script). ``make reset-arcs`` measures them on the top of this checkout. In test mode ``presetn`` also reaches ``pslverr``, and ``tck`` reaches ``pready`` and ``pslverr``, through the reset synchronizers' bypass. The timing views merge the modes, so these test-only arcs appear in them too, as they did in release 1.0.

While the tester shifts the scan chains it holds ``rst_n`` and ``presetn`` high, and the gated outputs then show the shifted values, as in release 1.0. With a reset port low they are low.

The logic behind the gates goes on until it has followed the reset. A channel controller or a die link that is not reset together with the tracker keeps the completion or request that it offered while the tracker's ready was low, and offers it again after the release, where it can meet a new request's tag. Each neighbour's reset must therefore drop what it holds on its own outputs.

``rst_n`` must be asserted together with the channel controller's and the die-link layer's resets, and the requesting dies' ordering points for this tracker must restart with it (Gloxinia-HT specification, section Clocks, resets and modes). A reset of the tracker alone can answer a new request with an old completion, because a pending tag cannot tell the two apart.

An APB access that is in progress learns of a core reset through a two-register ``pclk`` synchronizer, which is why ``rst_n`` must also last six ``pclk`` edges.

At power-up the test-mode bit and the BIST start request of the TAP come up unknown. While ``rst_n`` is still asserted, ``trst_n`` must be asserted, or ``tck`` must run five cycles with ``tms`` high. A start request left high would otherwise start a BIST run at the release of ``rst_n``, and the run would hold the core in reset until the next ``rst_n``. A test-mode bit left high would route ``rst_n`` and ``presetn`` past their synchronizers.

Requesters
----------

Each source die keeps the requester rules of the interface note: tokens per (source, line) from 0, at most 128 unanswered requests per (source, line), ``last`` on the final request of a sequence, and credits per slice for open multi-request sequences. System software reads ``CAPACITY.entries`` and gives every source its share, with the shares adding up to no more than the number of entries.

Power
-----

VDD and VSS come from bumps placed over the block onto its M9 straps. The static drop limit is 3% of the supply at 1.25 times the sustained workload's power, which is 2.4% at the workload itself. The drops of the two levels add, so the top's grid takes 2.0% and each slice's grid 0.4%. The sign-off takes the bump points as ideal sources, so the drop in the bumps and the package lies outside these shares.

The bump positions below are those that the sign-off's drop analysis assumed. Coordinates are in um from the block's south-west corner. Bumps placed elsewhere need a new drop analysis of the top.

.. list-table::
   :header-rows: 1

   * - Net
     - Bump centres x
     - Bump centres y
     - Bumps
     - M9 strap centres x
   * - VDD
     - 23.92 + 50 i, i = 0 to 6
     - 23.92 + 50 j, j = 0 to 3
     - 28
     - 4.2 + 5 k
   * - VSS
     - 48.92 + 50 i, i = 0 to 5
     - 48.92 + 50 j, j = 0 to 3
     - 24
     - 6.7 + 5 k

Each bump has a 16 um pad, and three M9 straps of its own net lie wholly under it (VDD at 19.2, 24.2 and 29.2 um under the first VDD column, VSS at 41.7, 46.7 and 51.7 um under the first VSS column). The sign-off feeds each of those straps at four points 4 um apart over 12 um of the pad, which gives 336 VDD and 288 VSS source points. ``scripts/bump_points.py`` writes them from this geometry and checks that the sign-off configuration holds them. Each VDD bump serves about 10 mA.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Direction
     - Width
     - Pitch of one net
     - VDD to VSS
   * - M9
     - VDD and VSS, the block's supply pins
     - north to south
     - 1.5 um
     - 5 um
     - 2.5 um
   * - M8
     - VDD and VSS, out to the block's edges
     - east to west
     - 1.6 um
     - 5.4 um
     - 2.7 um

M8 and M9 over the block carry only this mesh, and the LEF keeps its straps as drawn. The grid below M8 is given in the floorplan note (Floorplan, section Power grid), and the measured drops are listed with the project's status (Gloxinia-HT, section Targets and results).

Test access
-----------

TAP
~~~

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register. Capture-IR loads 0001, and the register resets to ``IDCODE`` on ``trst_n`` and in Test-Logic-Reset. There is no boundary register, so the boundary instructions are not implemented, and their codes select ``BYPASS`` as every unlisted code does. Data registers shift least significant bit first.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
     - Capture-DR
     - Update-DR
   * - 0x1
     - ``IDCODE``
     - 32 bits
     - 0x14754001
     - none
   * - 0x2
     - ``TEST_MODE``
     - 1 bit
     - current test mode
     - sets test mode
   * - 0x3
     - ``BIST_START``
     - 1 bit
     - 0
     - a 1 starts a BIST run
   * - 0x4
     - ``BIST_STATUS``
     - 16 bits
     - BIST status (see Memory BIST)
     - none
   * - 0xF
     - ``BYPASS``
     - 1 bit
     - 0
     - none

``IDCODE`` holds version 0x1 in bits 31:28, part number 0x4754 in bits 27:12, a manufacturer field of 0 in bits 11:1 and a 1 in bit 0.

Scan
~~~~

Every flop of the ``clk`` and ``pclk`` domains is on a scan chain, and the TAP's flops are not, so that test mode holds through shift and capture. The tester enters scan as follows.

1. Reset the TAP with ``trst_n``, or with five ``tck`` cycles with ``tms`` high, and go to Run-Test/Idle.
2. Load ``TEST_MODE`` (0x2), shift a 1 through its data register and pass Update-DR. A second scan of the register captures the bit and can confirm it.
3. Leave the TAP in Run-Test/Idle and stop ``tck``. ``trst_n`` must stay high, and the TAP must not pass through Test-Logic-Reset, because either clears test mode.
4. Shift with ``scan_en`` high and ``clk`` and ``pclk`` together at 10 ns. Capture with ``scan_en`` low and ``clk`` at 1111 ps.

In test mode the core and APB resets follow ``rst_n`` and ``presetn`` directly, past their synchronizers, so the patterns control them, and the BIST controller is reset by ``rst_n`` in the same way. ``scan_en`` is the only other scan control. It selects the scan input of every scan flop and opens every clock gate. In functional operation ``scan_en`` and ``scan_in`` must be held low.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Contents
   * - 0 to 31
     - ``scan_in[8k]`` to ``[8k + 7]``, ``scan_out`` likewise
     - the eight chains of slice k, run straight from the top's ports with no top flop in between
   * - 32 to 41
     - ``scan_in[32]`` to ``[41]``, ``scan_out`` likewise
     - the top's own chains

Each level's flops are cut into vertical strips of equal count, one strip per chain. ``pclk`` flops go ahead of ``clk`` flops within a strip, and a DLLx1 lockup latch sits wherever a chain passes from ``pclk`` to ``clk``. Five of the top's chains start in the ``pclk`` domain. Every scan flop is an ``SDFH`` with an inverted output only, so a chain can invert. The chain report written by ``scripts/chain_report.py`` gives the length, inversion, lockup latches and end flops of each chain. In run 13 the 42 chains held 879 to 890 flops each (Gloxinia-HT own checks, section Scan chains).

Memory BIST
~~~~~~~~~~~

The BIST controller runs March C- on all 22 register files at once at the core clock, over addresses 0 to 127, where a 64-word register file skips addresses 64 to 127. A run through the TAP goes as follows.

1. Release ``rst_n`` with ``clk`` running, and reset the TAP.
2. Load ``BIST_START`` (0x3), shift a 1 and pass Update-DR. The start request is high for the next ``tck`` period.
3. The core is held in reset from the fourth ``clk`` edge that samples the start request, and every functional port stays held until ``rst_n`` (Gloxinia-HT interface, section Conflicts).
4. Load ``BIST_STATUS`` (0x4) and scan its 16 bits until ``done`` is set.
5. Read ``fail``, the macro and the address, then assert ``rst_n`` together with the channel controller and the die links to end the hold.

.. list-table:: ``BIST_STATUS``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``done``
     - the run has ended
   * - 1
     - ``fail``
     - a read differed from the expected data, shown once ``done`` is set
   * - 2
     - ``running``
     - a run is in progress
   * - 7:3
     - macro
     - number of the failing register file, shown once ``done`` is set
   * - 14:8
     - address
     - failing address, shown once ``done`` is set
   * - 15
     - reserved
     - zero

The status keeps the first failing read. Where several register files fail in that read, the lowest number is given. ``done`` and ``running`` reach the TAP through two-register ``tck`` synchronizers. For example, 0x648B reads done, fail, macro 17 and address 100. ``rst_n`` and the next run's start clear the status.

.. list-table:: Register file numbering
   :header-rows: 1

   * - Number
     - Instance
     - Use
   * - 0
     - ``u_ingress0.u_header_ram.u_mem``
     - link 0 ingress header
   * - 1
     - ``u_ingress0.u_data_low_ram.u_mem``
     - link 0 ingress data bits 63:0
   * - 2
     - ``u_ingress0.u_data_high_ram.u_mem``
     - link 0 ingress data bits 127:64
   * - 3 to 5
     - ``u_ingress1`` in the same order
     - link 1 ingress
   * - 6 + 4k
     - ``u_slice<k>.u_store.u_header.u_mem``
     - slice k reorder header
   * - 7 + 4k
     - ``u_slice<k>.u_store.u_data_low.u_mem``
     - slice k reorder data bits 63:0
   * - 8 + 4k
     - ``u_slice<k>.u_store.u_data_high.u_mem``
     - slice k reorder data bits 127:64
   * - 9 + 4k
     - ``u_slice<k>.u_pending.u_entries.u_mem``
     - slice k pending table (128 words)

By the RTL a run takes 1,293 core cycles from the edge that sets ``running`` to the edge that sets ``done``: 8 cycles for the functional logic to settle in reset, 1,280 March operations and 5 cycles for the last read's result to return. ``scripts/bist_sim.sh`` runs the whole sequence through the TAP at the specified clocks. On the routed netlists of run 13 the whole simulation took 2,765 core cycles, from the resets through the ``IDCODE`` read, the start and the polls of ``BIST_STATUS``, and on the RTL the bench saw ``done`` 1,690 core cycles after Update-DR of ``BIST_START``, because it polls at ``tck`` speed (Gloxinia-HT own checks, section Results).
