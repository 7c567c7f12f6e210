Run 21: ECO stage for the top's late clock leaves (release 1.3)
===============================================================

Run 20's top failed one sign-off item: ``port_skew`` of ``clk`` at FF in ``func``, ``capture`` and
``mbist``, where ``u_bist_ctrl.slice_branch[36]`` was clocked 56.1 ps after the mean against 55.55 ps.
Its leaf, ``clkbuf_leaf_38_clk`` (BUFx8), spent 86 ps (FF) on its net, and the flow's own port-register
figure (1,552 registers against the sign-off's 1,568) left the register out, so no stage showed it.

Change
------

An ECO stage between routing and the final stage, ``flow/common/late_clock.tcl``, for the levels that
set ``LATE_CLOCK_GUARD_<level>`` in the ``Makefile`` (the top, 5 ps). On the routed database that the
routing stage kept, with extracted parasitics read by each corner on its own, every register of every
clock that comes more than the sign-off's limit (the larger of 5% of the period and 30 ps) less the
guard after its clock's mean at a corner has the buffer on its clock pin swapped for the same buffer
in SLVT. The cells share footprint and pins, so no wire changes. The stage stops if a register stays
over the limit (FLW 895) or a hold check fails (FLW 897). The slice sets no guard: its stages, keys and
layout are those of run 20. Only the top's ECO and final stages ran again (one minute)::

   [INFO FLW-0890] clkbuf_leaf_39_clk: BUFx8_ASAP7_75t_L replaced by BUFx8_ASAP7_75t_SL (its register u_bist_ctrl.fail_seen[19]$_SDFFE_PP0P_/CLK 57.3 ps after the clk mean at fast, limit 55.6)
   [INFO FLW-0890] clkbuf_leaf_38_clk: BUFx8_ASAP7_75t_L replaced by BUFx8_ASAP7_75t_SL (its register u_bist_ctrl.slice_branch[34]$_SDFFE_PP0P_/CLK 57.1 ps after the clk mean at fast, limit 55.6)
   [INFO FLW-0891] 15 registers within 5 ps of their limit or over it; 2 clock buffers swapped
   [INFO FLW-0896] worst hold slack at slow after the swaps: 16.9 ps
   [INFO FLW-0896] worst hold slack at fast after the swaps: 5.1 ps

The final stage report gives the top's ``clk`` registers 311.6 to 398.8 ps at SS (mean 359.4) and
176.9 to 257.2 ps at FF (mean 205.1), against 412.0 and 262.6 ps before: the latest register is now
39.4 ps (SS) and 52.1 ps (FF) after the mean. Setup and hold of the stage report are unchanged
(+53.5 / +16.9 ps at SS, +18.2 / +5.1 ps at FF).

The stage's check was seen to fail: run on the same routed database with a guard of -20 ps, so that
no buffer is swapped, it listed the registers over the limit (``u_bist_ctrl.slice_branch[33]`` to
``[38]`` and ``fail_seen[19]`` to ``[21]`` among them, 57.1 to 57.5 ps after the mean at FF in the
flow's measure) and stopped with FLW 895, writing no database.

A clean clone of commit 0820e34, with an empty HOME, rebuilt both levels by ``make final THREADS=10``
in 14 minutes to the same final DEF files as the working tree (SHA-256 ae5780f13db2 for the top,
e025aa256df5 for the slice, the latter equal to runs 19 and 20).

Own checks
----------

On the new layout, in the working tree: chain report, scan shift, flat timing, BIST on the netlists
(both simulators), four-state, SLVT share (1.30% of 155,245 cells), supply points, the top's
floorplan check, reset arcs and hold classes all passed. Flat timing: worst setup +41.7, +36.5 and
+18.3 ps and hold +16.9, +7.0 and +4.9 ps at SS, TT and FF; the top's ``clk`` mean +2.9, +1.0 and
+0.6 ps from the flat mean. The sweep and the slice's floorplan check, which the ECO does not reach,
passed in run 20.

Sign-off
--------

``signoff run signoff/ght_top.toml -j 13 --record`` in the working tree's build at commit 0820e34
passed every check it reached, ``lock`` and ``clocks`` (44 of 44) among them, and failed ``levels``::

   FAIL  levels       0 of 1 items passed, 0 s
         fail ght_slice: no run of its own has judged this GDS; see 'signoff help levels'

The slice's whole run of run 20 was made in the clean clone, not in this folder. The top's run was
stopped before its last check (``faults``) so that the slice's whole run could be made here first;
the top's whole run follows it.

``signoff run signoff/ght_slice.toml -j 13 --record`` in the working tree then gave::

   SIGNOFF PASS ght_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's whole run on this layout is part of run 22, which passed at both levels.
