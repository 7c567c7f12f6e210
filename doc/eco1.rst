Functional ECO 1
================

Release 1.1 holds the block's handshake outputs low while their reset port is low. In release 1.0 the six ``clk`` handshake outputs followed ``rst_n`` only once the core's reset register had loaded the reset, at the third rising edge of ``clk`` at which ``rst_n`` was sampled low, and ``pready`` followed ``presetn`` at the second ``pclk`` edge. Until then a neighbour could hand the tracker a request or a completion that was later discarded, and at power-up the outputs could show any value. The requirement that no port accepts a transfer while the logic behind it is in reset, and that a reset starts when its port is asserted, is now met at the ports. The interface note gives the new behaviour (Gloxinia-HT interface, sections Resets and Resets in mid-traffic).

Release 1.1 made the change as an ECO on release 1.0's routed top, and left the slices and their views untouched. The change is now part of the sources (``rtl/top/ght_top.sv``, ``constraints/ght_top.sdc`` and ``tb/``), so in this checkout the top itself carries the gates and ``make`` builds it with them from the RTL. ``eco/eco1`` keeps the ECO's patches and script as the record of release 1.1, and they are applied only when that release is rebuilt.

Change
------

In release 1.1's layout each gated output got a two-input AND gate ahead of the buffers that drive its port, so that the port keeps its output buffer and its wire. The gate's other input came from the reset port over a chain of repeaters along the die edge. In this checkout the gates are synthesized with the rest of the top and placed by the flow.

.. list-table::
   :header-rows: 1

   * - Output
     - Reset
     - Gate ahead of
   * - ``link0_req_ready``
     - ``rst_n``
     - port buffer ``output594``
   * - ``link1_req_ready``
     - ``rst_n``
     - port buffer ``output755``
   * - ``mem_cpl_ready``
     - ``rst_n``
     - port buffer ``output916``
   * - ``link0_rsp_valid``
     - ``rst_n``
     - port buffer ``output754``
   * - ``link1_rsp_valid``
     - ``rst_n``
     - port buffer ``output915``
   * - ``mem_req_valid``
     - ``rst_n``
     - port buffer ``output1092``
   * - ``pready``
     - ``presetn``
     - port buffer ``output1125`` and the inverter pair behind it

All six ``clk`` outputs leave by the south edge, between 2 and 276 um from the west corner, and ``rst_n`` enters at 170 um. In the ECO one chain of three ``BUFx4`` repeaters ran west of ``rst_n`` and one of two ran east, with a stop at each port buffer. ``presetn`` and the buffer ahead of ``pready``'s inverter pair are 16 um apart on the north edge, and one repeater beside ``presetn`` fed the gate.

In the RTL the change is seven assignments in ``ght_top`` (``eco/eco1/rtl.patch``, now in ``rtl/top/ght_top.sv``). The registers and the inner gating by the synchronized resets stay as they were.

Cases
-----

We worked the following cases through the patched RTL and the timing of the ECO layout. The findings of the review of this change are listed with their tests in the design review (Design review, section Review of ECO 1).

``rst_n`` falls just before a ``clk`` edge
   The gates take the outputs low within the arc's delay, 125 to 277 ps at SS on release 1.1's layout. An edge that comes sooner after the fall may see the old values, and the tracker then takes or sends at that edge as it would have before the reset. That transfer is discarded with the reset at the third edge, as in release 1.0. Every edge one core period or more after the fall sees the outputs low, which the constraints hold (section Constraints).

``rst_n`` falls just after a ``clk`` edge
   The outputs are low before the next edge. The synchronizer's first stage may resolve the fall at that next edge or the one after, so the core's reset register loads the reset at the third or the fourth edge after the fall.

``rst_n`` rises in the middle of a cycle
   The registers behind the gates are the core reset register ``core_rst_n`` and the state that it clears, and all of them are low once the core has followed the reset. The gates then open onto low values, and the outputs stay low until the core's reset register releases, after the third edge at which ``rst_n`` is sampled high. The release is therefore as in release 1.0, and a transfer offered in the first cycle after it is taken at the fourth edge.

A reset that is too short
   If ``rst_n`` rises before the core's reset register has loaded the reset, the gates open onto registers that still hold their old values, and the outputs return to them. The interface note therefore asks for at least four ``clk`` edges with ``rst_n`` low, and three ``pclk`` edges with ``presetn`` low, because the first edge after the fall may sample it either way.

Power-up
   From time 0 the outputs are low while the reset ports are low, whatever the registers hold, because an AND gate with one input low drives low. ``clk`` must run for four edges with ``rst_n`` low, and ``pclk`` for three with ``presetn`` low, before the ports are released.

BIST hold
   The BIST controller holds the core in reset with ``rst_n`` high. The gates are then open, and the outputs are held low by the inner gating with ``core_rst_n`` as in release 1.0. Only ``rst_n`` ends the hold, and during that pulse the gates hold the outputs low as well.

Scan shift and capture
   In test mode the reset synchronizers are bypassed, so ``rst_n`` and ``presetn`` drive the core's reset register and the APB reset directly. The tester holds both ports high while it shifts, and the gated outputs then show the shifted values as in release 1.0. In capture a pattern may drive a reset port low, and the outputs go low with it. The ``presetn`` input of the ``pready`` gate cannot be tested by scan, because in test mode the inner gating already uses ``presetn`` itself.

``presetn`` alone in mid-traffic
   ``pready`` is low from the fall. The APB logic follows at the second ``pclk`` edge, so an access whose ``penable`` phase meets an edge before then can still complete inside the slave, and a write is then carried out in the core while ``pready`` stays low. The master is reset by the same port and abandons the access. ``pslverr`` and ``prdata`` are not gated: ``pslverr`` has meaning only with ``pready``. The core and the TAP go on.

``rst_n`` alone in mid-traffic
   The six ``clk`` outputs are low from the fall, and for up to three edges the logic behind them goes on and its transfers are discarded with the reset. The APB side sees the core reset two ``pclk`` edges after the core, as in release 1.0. ``trst_n`` is unchanged.

Constraints
-----------

The new arcs are constrained by clock and interface in the top's constraints (``constraints/ght_top.sdc``, which holds ``eco/eco1/constraints.patch``). The lines of release 1.0 that bounded every path from ``rst_n`` and ``presetn`` now end at registers, and each arc has lines of its own:

- ``rst_n`` to the six ``clk`` outputs: at most one core period less the output budget, 666 ps for the die links and 556 ps for the channel controller, without hold check, because the release changes none of these outputs.
- ``presetn`` to ``pready`` and ``pslverr``: at most one ``pclk`` period less the output budget, 5 ns, without hold check.

The bound lets every edge that comes one period or more after the fall see the outputs low, wherever the fall lies in the cycle. ``make reset-arcs`` measures the arcs on the top's layout, from the port with the constraints' driving cell to the port with 5 fF. Those of the ECO layout are given in the run record (runs/17_eco1.rst).

Build
-----

This checkout has no ECO stage. ``make`` builds the top with the gates from the RTL, and ``make reset-arcs`` times the reset arcs on its layout at SS, TT and FF (``flow/common/reset_arcs.tcl``, formerly ``eco/eco1/reset_arcs.tcl``). The top's sign-off configuration, ``signoff/ght_top.toml``, holds the ECO's reason for the reset crossing and a planted fault (``tests/cases/ungated_link1_rsp_valid.patch``) with ``fails = "bench"``, so every whole sign-off plants an ungated ``link1_rsp_valid`` and expects the bench to fail. ``make signoff`` judges the slice, then ``ght_top``, then runs the project's own checks.

``make release-1.1`` rebuilds release 1.1 from its commit (35435f4) in ``build/release-1.1``, with that commit's own ``make final eco1``, and checks the digests of run 17 for the final netlists and DEF files of the slice, the top and the ECO top. Every digest matched on this machine. Release 1.1's ``make eco1`` applied the patches in ``eco/eco1`` to a copy of the sources in ``build/eco1/src`` and stopped if one did not apply, synthesized the patched RTL as the top was, and ran ``eco/eco1/eco.tcl`` on release 1.0's routed top. The script finds each output's port buffer by query, takes the place of the nearest filler or decap cell at least as wide for each new cell, keeping 4 um from the core edge, connects the gates and repeaters, and reroutes the nets whose pins changed, globally and then in detail. The router drops the start's wires that reach past the die, as the port pins' own metal does, so the die is grown by 1 um while it routes and set back afterwards. The script fills the rows again and stops unless the routing check finds no violation and no open. The flow's final report and GDS merge then finished the top in a variant of its own, and the result was copied to ``build/ght_top_eco1`` (``build/release-1.1/build/ght_top_eco1`` in the rebuild).

In release 1.1 the ECO had its own sign-off configuration, ``signoff/ght_top_eco1.toml``, with the top's locked limits and a ``[frozen]`` table whose start is release 1.0's routed top. That release's ``make signoff`` judged the slice, the ECO top and the project's own checks on the ECO layout, and its ``make signoff-1.0`` judged release 1.0 alone. After ``make release-1.1`` they are reached in the release's own makefile (for example ``make -C build/release-1.1/src own-checks-eco1``).
