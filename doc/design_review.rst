Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the requirements and the plan. Each finding below is a failing case that they worked through the plan. The plan was fixed as shown, and each row names the test or run that covers it. Bench runs are named by their ``+test=`` argument (Gloxinia-HT verification plan).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Token 5 of a line is parked and token 4 arrives in order while the issue register is busy. If the next expected token follows the decision, the replay of 5 overtakes 4. If it follows the issue, the wake fires before 5's slot is written, and the line hangs.
     - high
     - The issue register is the only commit point. Lookup forwards from requests decided in order ahead of it. A slot is written ready if its token equals the entry's next expected token at the write. Pick and read hold while the issue register is full.
     - pipeline model; bench ``order_busy``
   * - R2
     - Token 1 with ``last`` frees entry 5, and in the next cycle the wake for (5, 2) makes another line's early token 2 ready in the reused entry. Entries leak until every miss is retried.
     - high
     - No wake on a ``last`` issue. A freed entry is not allocated in the cycle it is freed.
     - pipeline model (2 entries, 2 lines, 3 tokens); bench ``last_free`` with an empty-table check at the end
   * - R3
     - With 24 entries, 24 lines take every entry with early misses, and a 25th line's in-order token 0 is retried.
     - high
     - Four entries are kept for in-order token 0. Single-request sequences take no entry. Credits bound open multi-request sequences (case S3).
     - bench ``reserve``; workload at 24 and 40 entries counting in-order retries, expected zero
   * - R4
     - A successor one cycle behind its predecessor looks up before the predecessor issues, parks and replays, reaching ``mem_req_`` at 13 cycles.
     - medium
     - The forwarding of R1 makes it in order at lookup, so it leaves at 10 cycles.
     - pipeline model; bench ``latency``
   * - R5
     - BIST started under load either never starts (gated on an idle core) or leaves all-zero words behind valid FIFO and slot entries, which then issue.
     - high
     - Starting BIST holds the core in reset for the run, so every functional port is not ready and in-flight requests are discarded.
     - bench ``bist``; netlist BIST simulation through the TAP
   * - R6
     - The synchronized reset reaches the logic one edge before the registered ready falls, so one transfer is taken into reset.
     - high
     - Every ready output is its register ANDed with the inverse of the synchronized reset.
     - bench ``reset_core``, ``reset_apb``; four-state simulation of ready during reset
   * - R7
     - After a core reset alone, an old completion for pending index 0 answers a new request that took index 0.
     - high
     - ``rst_n`` resets the tracker with its channel controller and die links. A completion for a free entry is dropped and counted.
     - bench ``reset_core``, ``cpl_drop``
   * - R8
     - A delayed token 0 lets tokens wrap, and token 256 (carried as 0) issues ahead of the real token 0.
     - medium
     - At most 128 unanswered requests per (source, line). A token 128 or more ahead is stale and answered with ERROR.
     - message model (3-bit token); bench ``stale``
   * - R9
     - A 68 x 120 um slice leaves too little area at 54% for the flops that the plan fixes.
     - medium
     - Only the age matrix's upper triangle is kept. The slice outline comes from the scan netlist's cell area at 54%.
     - first synthesis with scan flops; floorplan check of starting utilization
   * - R10
     - One source point per bump gives about 3.5% drop at the top.
     - medium
     - Top 2.0%, slice 0.4%. Bumps are modelled as points over their pads on wide M8 and M9 straps.
     - sign-off power and IR runs on each level with the workload's activity
   * - R11
     - Chains within 5% of the mean can still differ by 5.8% between longest and shortest.
     - medium
     - The longest chain in the whole design is at most 1.05 times the shortest.
     - chain report script; scan shift simulation of every chain
   * - R12
     - ``tdo`` launches on the falling edge and is sampled on the next rising edge, so a 10 ns output budget leaves the chip no time.
     - medium
     - ``tdo`` is timed against the sampling edge with the 50% budget. The conflict is listed with its figure.
     - sign-off timing of the ``tdo`` path in every mode at the slow corner
   * - R13
     - One slice edge holds 65.6 um of macros with halos against a 60 um southern half.
     - low
     - The taller slice of R9, with the macro stacks reaching past mid-height.
     - floorplan and macro legality check

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - BIST starts with completions held in the channel controller. A TAP release of the core lets new requests take pending indices whose old completions then arrive.
     - high
     - The TAP release is removed. The core leaves the BIST hold only on ``rst_n``, which also resets the controller.
     - bench ``bist``
   * - S2
     - After ``rst_n`` in mid-traffic, a requester continues an old sequence with token 3. The tracker parks it behind a token 0 that never comes, and the entry and slot leak.
     - high
     - ``rst_n`` restarts the requesting dies' ordering points for this tracker, and every line starts again at token 0.
     - bench ``reset_core`` with requesters restarted and an empty-table check
   * - S3
     - With 24 entries all held by open in-order sequences, a 25th line's in-order token 0 without ``last`` is retried, without bound.
     - high
     - Credits per source die for open multi-request sequences, with the total at most ``TRACKED_LINES``.
     - message model with and without credits; bench ``workload`` counting in-order retries

Review of the top clock structure
---------------------------------

The top's clock was rebuilt after its first layouts. The slices' clock pins now hang on a balanced tree of seven BUFx12 from the ``clk`` pin, the top's tree stands behind a trunk of five BUFx8 that all its registers share, and the ``tdo`` flop is clocked from the ``tck`` pin while the rest of the TAP sits behind six BUFx2. We worked cases through this structure on the rebuilt layout, using its stage reports, the flat timing report with the path reports of its sessions, and a trace of the routed netlist. The findings were made on a layout with a trunk of five buffers. Clock arrivals are quoted as the reports print them, with the 5% derate, except where they are said to be without derate.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Slice-to-top hold. The trunk was sized for the slices' port registers at 178 + 229 = 407 ps (SS) and 102 + 129 = 231 ps (FF), and both terms are late. Routed, the slice pins arrive at 168.9 ps (SS) against 178.4 ps at the clock-tree stage. The slice's register means of 228.8 and 128.9 ps are taken behind the BUFx4 driving cell of the slice's constraints (14.5 ps and a 42 ps slew at its root buffer at SS), which the top's leaf buffer does not repeat. Flat, the slices' port registers stand at about 374 ps (SS) and 205 ps (FF) without derate, against the top's mean of 402.0 and 229.0 ps, so they run 24 to 30 ps ahead of the top instead of 2 to 5 ps behind it. The two sides share only the ``clk`` pin's net (CRPR 0.0 on every crossing), so the offset adds in full to about 22 ps (FF) of derate. About 3,970 of the 11,733 hold buffers sit between a slice output and a top register or port. The same offset puts the flat port reference 28 ps ahead of the top's at FF, which is what the 25 ps of ``FLOW_INPUT_HOLD_MARGIN`` covers. The flow settings explain that offset by slice port registers later than the slice's mean, but the slice's final report puts them within 7.0 ps (SS) and 5.4 ps (FF) of it.
     - medium
     - The trunk is sized from the slices' register arrival as the top sees it, the routed pin arrival plus the slice view's clock-tree path, or the flat mean of the slices' registers, at SS and FF. The input hold margin is then derived again from the offset left between the flat reference and the top's.
     - flat timing with the mean arrival of the top's and of each slice's port registers at SS and FF, and the hold buffers on slice-to-top paths counted before and after: flat timing gives the means of the top's and each slice's registers at SS, TT and FF (run 15), and the top's hold buffers fell from 11,733 to 8,197 (run 14); the slice-to-top share was not counted again
   * - T2
     - A rebuild moves the balance and no check notices. The trunk, the slice feed cell and the ``tck`` delay chain are fixed cell lists sized on one layout. On this layout the slice pins moved by about 9.5 ps between the clock-tree stage and routing, the top's tree came out at 284.0 to 304.2 ps, and the ``tck`` chain had to grow from four buffers to six after a rebuild left ``tdo`` 1.1 ps short at FF. The stage reports compare the top's registers with their own mean only, so a drift shows up as more hold buffers, or as a flat miss after routing. The figures in the flow settings (about 410 and 235 ps) already differ from the layout's 402.0 and 229.0 ps. The trunk is also placed at whichever load comes first on the ``clk`` pin's net, and every load of that net is moved behind it, which is right only while the tree's root buffer is that net's single load.
     - medium
     - The trunk and the ``tck`` chain are sized in the flow from the arrivals measured after the slice feed is built, at both corners. Each stage report gives the offset between the top's mean and the slices' port registers beside ``port_skew``, with a limit. The flow stops if the ``clk`` pin's net has a load other than the tree's root.
     - stage reports of the clock tree, route and final stages; a rebuild from a clean checkout compared with this layout: three rebuilds from empty folders equal to the layout of run 14 (run 15). Since run 20 the clock-tree stage balances at both corners, with the slices' latency read at each pin's slew, and the stage reports from the clock tree on print that balance on their own wires (lines ``balance``; no limit there, the stage's limit and flat timing judge it); flat timing passes its balance rule on release 1.3's layout (+2.9 ps at SS, run 20), and the clean clone of run 20 rebuilt both levels to the same DEF files as the working build
   * - T3
     - ``tdo`` at the pins. The flat setup slack of +65.3 ps (SS) comes mostly from moving the reference, not from the path. Against the layout of run 13, the TAP registers' mean moved from 96.4 ps to about 210 ps (SS) behind the six buffers (68.4 ps at FF), while the ``tdo`` flop moved from 104 ps to about 18 ps. From pin to pin, ``tdo`` still settles 89.0 ps (SS) after ``tck`` falls (Integration notes, section tdo timing). Where the next TAP is not clocked about 210 ps after this block's ``tck`` pin, the conflict of R12 stands as before, and ``signoff/pending`` still gives the figures of run 13.
     - medium
     - The early ``tdo`` flop stays, because it shortens the pin-to-pin path. R12 stays listed with the figure taken from the ``tck`` pin until the chip's ``tck`` distribution is known, and the integration notes give the TAP registers' mean arrival at each corner as the reference of the ``tms``, ``tdi`` and ``tdo`` budgets.
     - sign-off of the rebuilt top, ``tdo`` output setup at SS, TT and FF, beside the pin-to-pin table of the integration notes: +95.7, +55.7 and +32.5 ps (runs 14 and 15)
   * - T4
     - ``tdo`` at the fast corner. FF is the binding corner of ``tdo``, where the top's final report gives +18.1 ps at FF against +65.3 ps at SS, and four buffers missed there by 1.1 ps. Flat timing judges setup at SS and hold at FF only, so it reports the easier corner, and it does not run TT, which sign-off also times. The flat report still calls ``tdo`` the listed miss and keeps it out of the result, although it now passes.
     - low
     - Flat timing judges setup and hold at SS, TT and FF in every mode, and counts ``tdo`` like any other output.
     - flat timing at three corners (run 15)
   * - T5
     - The ``tdo`` flop as a port register. It now stands about 190 ps (SS) and 100 ps (FF) ahead of the TAP registers' mean. Sign-off takes the larger of 5% of the period and 30 ps (55.6 ps for ``clk``, 1 ns for ``tck``) and passes it. The flow's ``port_skew`` lines take the smaller, 30 ps, and cover ``clk`` alone, and the integration notes promise every port register within 5% of the period or 30 ps. By the flow's reading ``tdo`` fails, and no report shows it.
     - low
     - One reading of the rule, the sign-off's, in the flow's script and in the integration notes. The stage reports give ``pclk`` and ``tck`` as well as ``clk``.
     - stage reports with all three clocks; sign-off port skew of ``tck`` on the rebuilt top: 194.5 ps at SS against 1 ns (run 15). The flow's port-register set is still smaller than the sign-off's (1,552 against 1,568 registers of ``clk`` at the top of release 1.3; which ports or paths make the difference was not established), and run 20's top failed the sign-off's port skew at FF on a register outside it (56.1 ps against 55.55); the ECO stage ``flow/common/late_clock.tcl`` swaps to SLVT the clock buffer of every register of every clock, not only the flow's port registers, that comes within 5 ps of the limit, and stops if one stays over it (run 21); the top's whole sign-off then passed, with that register 50.9 ps after the mean at FF (run 22)
   * - T6
     - The chip balances its tree on this block. The top's registers span 388.3 to 477.7 ps (mean 402.0 ps, SS), the slices' port registers stand near 374 ps without derate, and the flat mean of all registers lies 28 ps (FF) ahead of the top's mean. The port budgets count from the top's mean, but the integration notes take their figures from the Clock tree table of the floorplan note, which still shows the old tree (372 to 461 ps, mean 387 ps). The timing views carry clock-tree paths (the slice's view gives 189 to 233 ps and 294 to 338 ps at SS by input slew), and the top's hand-off views come from the same script. A tree builder that balances on the latest register, as the top's tree builder did against the slices, would clock the neighbours 75.7 ps (SS) and 43.0 ps (FF) after the mean, which the outputs' minimum delay of 0 does not cover. The figures also rest on the BUFx4 that the constraints put on ``clk``, which now drives 14.7 fF to both stems with a 67 ps slew (SS).
     - medium
     - The integration notes give the mean arrival that the budgets count from, for each clock at SS, TT and FF, with the driver on ``clk`` that it assumes, and state that the chip's tree balances on it and not on the views' clock-tree paths. The Clock tree section of the floorplan note describes the trunk, the slice feed and the ``tck`` chain with the figures of the rebuilt layout.
     - hand-off views of the rebuilt top, their ``clk`` clock-tree paths read against the stage reports' means: 298.8 to 339.0 ps (minimum) and 422.4 to 463.0 ps (maximum) at SS against a mean of 355.5 ps (run 15); document review

The hold buffers of T1 were counted by tracing each one in the routed netlist back through buffers to its driver. Of the 11,733, about 3,430 stand behind input ports and about 4,330 between top cells.

Some cases held up:

- Paths within the top, through the clock gates, the ingress register files' clock buffers and the BIST controller, all share the trunk, and the timer credits it back (53.1 ps of CRPR on an APB counter path at SS).
- Every port path carries the derate on the trunk twice, on the reference register and on the port register, because a reference pin gets no CRPR. That is about 13 ps at SS and 7 ps at FF, and hold repair covers it.
- No scan chain crosses between the top and a slice. The lockup latches between ``pclk`` and ``clk`` keep half of the 10 ns shift period against an offset of about 200 ps, which the trunk left about as it was (``clk`` mean 414 ps before and 402 ps now, SS).
- The feed carries about 22 ps of wire at SS and the trunk about 9 ps, and wire delay is the same at both corners, but the offset of T1 stays within 24 to 30 ps at SS and FF, so the wire share moves the balance little.
- The clock crossings and the reset ports are bounded without clock latency, so neither the trunk nor the ``tck`` chain changes them. The ``tdo`` flop's input keeps half a ``tck`` period of hold, and the ``tms`` and ``tdi`` registers stay within 7 ps of each other.

Only the flow through its final stage and flat timing have run on the rebuilt layout. Sign-off of the top, TT timing, and the scan shift and BIST simulations on the new netlists have not.

The fix of T1 followed in run 14: a trunk of three buffers puts the top's port registers at 201.4 ps at FF, the input hold margin fell from 25 to 10 ps, the top's hold buffers from 11,733 to 8,197, and flat timing met hold by 7.4 ps in all four modes. The Clock tree section of the floorplan note now describes the structure (T6, in part).

Run 15 settled the rest as follows, on the layouts of run 14 rebuilt from scratch with equal netlists and DEFs:

- T2, in part. Flat timing gives the mean arrival of ``clk`` at the top's registers, at each slice's and at all of them, at SS, TT and FF, and fails where the top's mean comes later than the flat mean by more than the flow's input hold margin (top less flat: -9.0, -8.1 and -7.1 ps, limit 10 ps). The top's trunk step stops if the ``clk`` pin's net has a load other than the tree's root. The rebuild from scratch gave the same layout. Still open: the trunk, the slice feed and the ``tck`` chain are fixed cell lists, not sized by the flow from measured arrivals, and the stage reports do not give the slice offset (only flat timing does).
- T3 stays as a condition on the chip: the integration notes give ``tdo``'s pin-to-pin times at each corner and the TAP registers' mean arrival (210.9, 147.3 and 110.9 ps at SS, TT and FF, as the sign-off measures it) from which its budget counts. The sign-off's ``tdo`` slack is +95.7, +55.7 and +32.5 ps at SS, TT and FF (run 14).
- T4, fixed. Flat timing judges setup and hold at SS, TT and FF in every mode and counts ``tdo`` like any other output: setup +18.2 ps (``tdo`` at FF), hold +7.4 ps.
- T5, fixed. The flow's ``port_skew`` lines take the sign-off's reading (the larger of 5% of the period and 30 ps) and cover ``clk``, ``pclk`` and ``tck``. In run 15 they counted rising-edge registers only, while the sign-off also counts the falling-edge ``tdo`` flop (194.5 ps at SS, 135.9 ps at TT and 102.5 ps at FF ahead of the TAP mean, within the 1 ns limit for ``tck``). Since run 16 the lines count falling-edge registers too, from the falling edge, and the top's final report gives ``tck`` 10 of 51 registers with ``tdo`` 195.7 ps (SS) and 102.9 ps (FF) ahead of a mean of 212.4 and 111.5 ps. The layout is unchanged.
- T6, fixed in the documents. The integration notes give the mean arrival of each clock at SS, TT and FF with the ``BUFx4_ASAP7_75t_R`` driver that it assumes, and state that the chip's tree balances on it and not on the views' clock-tree paths.

Review of ECO 1
---------------

Functional ECO 1 changes the interface, so it had a review of its own (Functional ECO 1). The review was given the requirements, the interface's section Resets, the patched RTL and the ECO plan, with the AND gate then planned after each port's driver. The cases were worked through the RTL, the constraints, the notes and release 1.0's routed netlist and hand-off Liberty, with a short simulation of the patched RTL without delays and a three-cell timing experiment with the top's reset constraints. Each row gives what was done and what covers it. In release 1.1 the checks named below ran on the ECO top (run 17). In this checkout the top itself carries the gates, so they run on the top's own netlists and layout.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A ``rst_n`` pulse over one ``clk`` edge takes the outputs low, then reopens the gates onto a core that has not followed the reset. In the simulation two requests were transferred with ``rst_n`` high, and valid and ready dropped and came back without a transfer.
     - gap
     - The interface and integration notes require ``rst_n`` low over at least four ``clk`` edges, since the first edge may sample the fall either way.
     - interface note, section Resets; integration notes, section Reset arcs
   * - E2
     - The same for ``presetn``: a pulse that the APB synchronizer has not seen reopens the gate onto a live ``pready`` register.
     - gap
     - At least three ``pclk`` edges with ``presetn`` low.
     - the same sections
   * - E3
     - At power-up the outputs are low from time 0, but a release after one ``clk`` edge opens the gates onto unknown state.
     - gap
     - ``clk`` must run for the four edges before ``rst_n`` is released, and ``pclk`` for three before ``presetn``.
     - the same sections; four-state check from time 0
   * - E4
     - "Low from the falling edge" has no number, and a neighbour that samples soon after the fall may see either value.
     - gap
     - Each arc is bounded by one period less the output's budget, so every edge one period or more after the fall sees the outputs low; the edge before may see either value, and the tracker then acts as it would have without the reset.
     - ``make reset-arcs`` at SS, TT and FF (run 17 used the ECO's copy of the script); sign-off ``slack``, ``constrained`` and ``exceptions``
   * - E5
     - Inside, the tracker still takes and sends at up to three edges after the fall, with the port signals low, and the mid-traffic rows still described release 1.0.
     - gap
     - The interface note describes what the logic behind the gates does and that the reset discards it.
     - interface note; bench ``reset_core`` counts the refused offers at the first edges
   * - E6
     - A controller or link that is not reset with the tracker keeps what it offered while ready was low and offers it again after release.
     - note
     - The integration notes ask each neighbour's reset to drop what it holds on its own outputs.
     - integration notes, section Reset arcs
   * - E7
     - With ``presetn`` alone, a ``HASH`` write whose access phase meets the first ``pclk`` edge after the fall is carried out in the core while ``pready`` stays low.
     - defect against the restated rule
     - Written down as the exception: the slave follows ``presetn`` at the second edge, the master is reset by the same port and abandons the access. Gating the access with the raw port would put ``presetn`` into ``pclk`` register logic, which the reset crossing scheme does not allow.
     - interface note, sections Resets and Resets in mid-traffic
   * - E8
     - ``pslverr`` comes from the ungated ``pready`` inside the slave, so it can be high while ``pready`` is low, and unknown at power-up until the second ``pclk`` edge.
     - minor
     - Not changed: the ECO changes ``pready`` alone, and ``pslverr`` carries meaning only with ``pready`` high.
     - interface note, section Resets in mid-traffic
   * - E9
     - The APB side learns of a ``rst_n`` reset about two ``pclk`` edges after the core, and can miss a reset of minimum length.
     - gap
     - Unchanged from release 1.0 and already in the integration notes.
     - integration notes, section Resets
   * - E10
     - During a BIST hold only the inner gating with the core reset register keeps the ports low.
     - note
     - Kept: the bench checks every port through the hold and the release as before.
     - bench ``bist``
   * - E11
     - "A transfer offered in the first cycle after release" read as counted from the pin.
     - wording
     - Counted from the cycle in which the logic behind the port has left its reset.
     - interface note; bench ``reset_core`` and ``reset_apb_tap``
   * - E12
     - The lines of release 1.0 bounding every path from ``rst_n`` and ``presetn`` would also have bounded the new arcs, on reasons written for the synchronizers.
     - defect
     - Those lines now end at registers, and each arc has its own bound and reason.
     - ``constraints/ght_top.sdc`` (from ``eco/eco1/constraints.patch``); sign-off ``exceptions`` and ``constrained``
   * - E13
     - The split of the period between the reset's source, the arc and the output budget was not stated.
     - gap
     - The fall is taken as asynchronous; the arc is bounded by one period less the output budget, and the measured arcs are given for a neighbour that asserts ``rst_n`` from a register.
     - integration notes, section Reset arcs; ``make reset-arcs`` (run 17 used the ECO's copy of the script)
   * - E14
     - A gate after the port buffer becomes the port's driver and may fail the rule that every port has a buffer.
     - defect in the plan
     - The gate goes ahead of the port buffer, and for ``pready`` ahead of the buffer and inverter pair.
     - ``eco/eco1/eco.tcl`` in release 1.1; sign-off ``electrical``
   * - E15
     - The hand-off Liberty merges the modes, and the notes did not say which reset arcs are functional.
     - gap
     - The integration notes list the functional arcs, their bounds and delays, and the test-only arcs.
     - integration notes, section Reset arcs; the reset arcs in the top's timing views that ``make handoff`` writes
   * - E16
     - The level of the reset ports during scan shift, and what the tester sees at the gated outputs, were not stated.
     - gap
     - The tester holds both high while shifting, and the outputs then show the shifted values as in release 1.0.
     - integration notes, section Reset arcs; ``scripts/scan_shift.sh`` on the top's netlists
   * - E17
     - The project runs no capture patterns, and the ``presetn`` input of the ``pready`` gate cannot be tested by scan, because test mode already gates with ``presetn``.
     - note
     - Written down.
     - Functional ECO 1, section Cases
   * - E18
     - The reset crossing entry described the raw ports as reaching only synchronizers.
     - note
     - The reset entry of the top's configuration says that the gates reach ports only.
     - sign-off ``crossings`` on the top's netlist
   * - E19
     - An ungated output is seen only if its value is high when its reset falls, and ``pready`` is high for one ``pclk`` cycle of each access.
     - note
     - The bench holds every ``clk`` handshake output high before one reset, and drops ``presetn`` while ``pready`` is high.
     - bench ``reset_core`` and ``reset_apb_tap``; a planted ungated output fails the bench (the ``[[fault]]`` of ``signoff/ght_top.toml``)
   * - E20
     - While a reset port is low the gates drive 0 from an unknown input, so the new four-state condition alone says nothing about the core's reset.
     - note
     - The four-state check keeps its condition after release and adds the new one.
     - ``scripts/four_state.sh`` on the top's netlists
   * - E21
     - The interface, integration and verification notes and the constraints' comments described release 1.0.
     - gap
     - Rewritten for release 1.1, with release 1.0's behaviour kept where it differs.
     - this section's documents

Review of the clock structure of release 1.2
--------------------------------------------

Release 1.2 sizes the top's trunk, the slices' feed and the ``tck`` chain by query, clocks the register files one level nearer the root, and repairs hold only where it misses the margin (Floorplan, Clock tree). The review was given the requirements, the floorplan note's section Clock tree, the new flow scripts and settings, and the first build of the new structure. It worked the cases below with its own flat sessions in every mode at SS, TT and FF, top-alone and slice-alone sessions, and ``scripts/hold_classes.py``, on that build and on release 1.1. Later settings (cell lists for the trunk and feed, a slice hold margin of 5 ps, 5 ps beyond the constraints on the core inputs, the post-route hold repair) came after its measurements and are covered by run 18's flat timing and sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Case
     - Kind
     - Resolution
     - Covered by
   * - C1
     - The first ``tck`` chain script stopped the clock-tree stage twice, on an option the timer does not have and on an arrival pattern that matched an unreached ``---``.
     - error
     - The clock is found from its sources, and the pattern needs a digit.
     - the stage stops on either; every later build
   * - C2
     - A balance limit of 15 ps would let the top sit about 11.5 ps off the flat mean, because the slices hold 0.765 of all registers, which is over the input hold margin.
     - risk
     - The limit is 8 ps, about 6 ps off the flat mean at SS and less at FF.
     - the clock-tree stage (FLW 875); flat timing's balance check
   * - C3
     - The balance is judged once, at SS, on the clock-tree stage's estimated wires.
     - gap
     - The routed balance is judged by flat timing at SS, TT and FF, which fails where the top comes later than the flat mean by more than the margin. A top that comes early is not judged there.
     - flat timing (one-sided, listed)
   * - C4
     - The slice's latency file was measured with an ideal edge on its clock pin, about 4 ps (SS) earlier than flat timing places the slices' registers.
     - risk
     - The views give the latency for input slews of 0 to 200 ps on the pin, with no driving cell, and the top reads it at the slew that its feed gives each pin. Release 1.2's views measured it behind a BUFx12, whose delay the top's arrival at the pin already holds, and counted the slices 4.9 ps (SS) and 2.3 ps (FF) later than flat timing (run 19). The slew that the pin's net hands the slice's first buffer is still about 5 ps larger than under the real feed, which leaves 1.9 ps (SS) and 1.1 ps (FF) late.
     - flat clock balance of runs 18, 19 and 20; the residual measured on run 19's layouts (run 20)
   * - C5
     - Views written from placement give a latency of 0, and the top would balance against the slices' clock pins.
     - risk
     - The top's stage then warns (FLW 880) and does not balance, which only early runs on placed views meet.
     - the stage's message
   * - C6
     - The ``tdo`` lead is measured on the rising edge at SS, while the flop launches on the fall and ``tdo`` setup binds at FF.
     - gap
     - The rising edge reads about 1 ps high. The lead of 190 ps keeps ``tdo`` at about release 1.1's margin (flat +23.0 ps at FF on the reviewed build).
     - flat timing's ``tdo`` rows at SS, TT and FF; sign-off
   * - C7
     - ``tms`` into the TAP state is the worst hold path of the reviewed build (+2.7 ps at FF flat), because the ``tck`` inputs get no margin beyond the constraints.
     - risk
     - Kept. The flow's input margin counts from the core clock's mean and cannot serve ``tck`` ports.
     - flat timing and sign-off hold at FF
   * - C8
     - With repair that no longer pads, little is left above the margin after routing: flat FF hold 2.7 ps, 352 endpoints under 10 ps (release 1.1: 17).
     - risk
     - Ends that routing takes under the margin are repaired again on extracted wires after detailed routing.
     - flat timing and sign-off hold; the route stage's hold figures
   * - C9
     - No mode's clocking changes: no case analysis reaches a clock path, and the flat balance is the same in all four modes.
     - note
     - None.
     - flat timing in four modes
   * - C10
     - Scan shift hold equals functional hold, since case analysis on ``scan_en`` keeps the SI checks. Chains stay within their level.
     - note
     - ``shift`` now leaves ``scan_en`` free, so its own paths to the scan enables and clock gates are timed there at the shift period, and the SI and functional checks both stand.
     - flat timing in ``shift`` (``scan_en`` rows); sign-off ``shift`` at both levels; ``scripts/scan_shift.sh``
   * - C11
     - The four lockup latches into ``clk`` flops have no hold check in any mode, because ``pclk`` to ``clk`` hold is cut. They rely on half the shift period.
     - gap
     - The ``pclk`` to ``clk`` hold cut now starts at the APB flops only, so each latch's hold into its ``clk`` flop is checked in ``shift``.
     - sign-off hold in ``shift``; flat timing's lockup rows; ``scripts/scan_shift.sh``
   * - C12
     - The register files now sit at their flops' mean. Write-port setup at SS fell from 169.6 to 127.3 ps (typical-only views, an estimate).
     - note
     - None.
     - sign-off timing
   * - C13
     - Climbing one level for the register files' clock was silent where the leaf's driver is no buffer, and an inverter would have inverted the macro's clock.
     - risk
     - The stage stops unless the driver is a buffer (FLW 881), and FLW 864 names the net the buffer hangs on.
     - the stage's message
   * - C14
     - If the ``tdo`` flop's inverter drove other pins, the flop would move to the port without it and change its edge silently.
     - risk
     - The stage stops (FLW 882).
     - the stage's message
   * - C15
     - The balancing corner was taken by position in ``CORNERS``.
     - note
     - It is named (``slow``), and the stage stops if ``CORNERS`` lacks it.
     - the stage's message
   * - C16
     - Settings changed after the reviewed build.
     - note
     - Judged on run 18's layouts.
     - run 18
   * - C17
     - The integration and floorplan notes described release 1.1's clock.
     - gap
     - Rewritten with run 18's means.
     - Floorplan, Clock tree; integration notes, Clocks
   * - C18
     - At FF the top and the slices sit within 0.6 ps flat, and slice-to-top hold buffers fell from 1,418 to 327.
     - note
     - None.
     - flat boundary reports
   * - C19
     - The input hold margin could be lowered once the limit is tied to it.
     - note
     - Lowered to 5 ps with the limit of 8 ps (C2).
     - flat timing's balance check
   * - C20
     - ``scripts/hold_classes.py`` reads the margins from the checkout, not from the build it classifies.
     - note
     - Written in its help. Run it from the checkout that built the layouts, as ``make hold-classes`` does.
     - the script's docstring

Review of release 1.3's rules
-----------------------------

Release 1.3 changed three rules of the plan: the slice's issue select (an in-order decision that lost to a replay at the last issue goes next, and the replay's pick, read and replay registers hold meanwhile), passing in the link ingress, and the refusal of a ``HASH`` write while a slice holds a tag entry. The review was given the requirements, the specification, the interface note, the RTL of the three changes and the pipeline model. It worked the cases below through the RTL of commit 0110e71, with short runs of the testbench and of a copy of it that carries two cases of its own (``review_passing`` and ``review_hash``) and counters of the new events. The copy is not part of the project. In that copy ``order_busy``, ``workload``, ``random +seed=1`` and ``cpl_drop`` saw 59 to 2,269 issues at which a decision went first while a replay waited and 70 to 5,516 ingress trades per run, all under the bench's order check per (source, line).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The decision that goes first is the waiting replay's successor or duplicate, and a line is reordered.
     - none found
     - None needed. Both would carry the entry's next expected token, and the table holds the replay's token until the replay commits, since a replay has no bypass.
     - pipeline model (run 23, order at the issue register); ``order_busy``, ``workload``, ``random``
   * - H2
     - Replays R1 and R2 wait in the replay and read registers, and line Q's token t waits in order with t + 1 one cycle behind. R1 wins, t goes next, R2 wins, then t + 1 goes: two cycles behind t, where the interface said one.
     - gap
     - The interface note says one cycle behind when no replay waits at the slice, and two with two replays waiting.
     - interface note, sections Where requests meet and Latency and throughput; not simulated with replays waiting (``latency`` runs the pair in an idle design)
   * - H3
     - A replay held behind a decision that goes first: its latency, a wake that comes while the pick register is full, and starvation of the replay.
     - none found
     - None needed. The replay leaves five cycles after its predecessor, within the interface's "at least four". A wake finds the pick register full and leaves the slot ready. A decision that lost goes at the next issue and sets the replay's turn again, so replays take at least every second issue.
     - pipeline model (run 23: picked-slot and ready checks, a decision loses at most once, covers of the decision going first and the replay entering later)
   * - H4
     - A trade in the ingress reorders two requests of one slice, or one (source, line) over two slices.
     - none found
     - None needed. Only requests for different slices trade, a new word enters the hold register only when it is empty, and the fold is loaded only while the ingress is empty.
     - ``order_busy``, ``workload``, ``random +seed=1``, ``cpl_drop``
   * - H5
     - Completions held, link 0 fills slice 1 and leaves X1 waiting in its decode register. ``mem_req_ready`` is high one cycle in four while link 1 floods slice 0. Link 0's request A for slice 0 trades with X1 and, not taken, trades back in every cycle, so it is offered to slice 0 only every second cycle. At two of four arrival phases A missed every free place at slice 0 for 3,000 cycles while link 1 issued 115 requests there; at the other two it left after 45 and 47 cycles.
     - defect
     - Fixed in release 1.4 (commit dd16435). The decode register trades with the hold register only after five cycles on offer at a port without room, and only in a cycle in which the hold register's slice port has room, so an offer at a port with room is never withdrawn and a port that frees a place at least every four cycles keeps its request. Forms of the fix without the wait let two requests of one link trade back and forth untaken, or left a request waiting behind a passing one whose slice blocked.
     - ``passing`` in the testbench at all four phases of ``mem_req_ready`` (release 1.3's RTL: 10, 147, 11 and 147 of link 1's requests ahead, limit 13; release 1.4: 11, 11, 12 and 12); ``make ingress-bench`` (17,736 runs, fails on release 1.3's ingress and on both earlier forms of the fix)
   * - H6
     - Passing closes a wait cycle with slice backpressure, credits, RETRY, resets or BIST.
     - none found
     - None needed. A slice waits only on ``mem_req_ready``, a pending index or the response path, never on a link's request path. The ingress registers reset with the core.
     - ``random +seed=1``; ``reset_core`` (read, not counted)
   * - H7
     - The specification did not describe passing, and the interface gave it only for a slice out of pending indices.
     - gap
     - One sentence in the specification's ingress row and a row for two requests of one link in the interface note.
     - specification, Top data flow; interface note, Where requests meet
   * - H8
     - Against the software rule, ``HASH`` is written while line L's token 0 (without ``last``) waits in link 0's ingress behind requests that fill slice 0. No entry is held, so the write is taken. Token 0 then issues from slice 0, token 1 folds to the new slice, parks there and was not answered in 3,000 cycles, and every later ``HASH`` write is refused.
     - gap
     - Not fixed in release 1.3: the rule that ``HASH`` is written only with no request outstanding stands, and the refusal is a second defence. The fix would refuse while any request is between a link's port register and its decision, and load both folds on the write edge. The interface note states the refusal's reach.
     - ``review_hash`` in the review's copy of the bench only; ``cpl_drop`` covers a held entry with nothing in flight
   * - H9
     - ``pslverr`` of a refused write carries into a later access, or ``HASH`` changes while the write is refused.
     - none found
     - None needed. The error is loaded on the acknowledge's edge by every operation, and the refusal and the write are decided on one edge from one flag.
     - ``cpl_drop`` (eight refused writes, ``HASH`` read back)
   * - H10
     - An entry that is never closed (a sequence abandoned after an ERROR response) refuses every ``HASH`` write until ``rst_n``, and the rule was stated twice.
     - gap
     - The rule is stated once, in the interface note's section Registers, with the leaked entry and the condition that the requesters are quiet when ``SLICE_STATUS`` is read.
     - interface note, Registers; the leak is not simulated
   * - H11
     - The rate of 990 per 1,000 cycles rests on seeds 1 to 16.
     - none found
     - None needed. Seeds 17 to 28 gave lowest windows of 991 to 995. The margin is 1 to 5.
     - ``workload`` (sign-off seed 1)
