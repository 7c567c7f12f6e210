Run 24: release 1.4, passing in the link ingress mended, laid out and signed off
==================================================================================

Release 1.3's link ingress traded its decode and hold registers in every cycle in which the decode
register was not taken. A request that had passed one waiting at a blocked slice therefore traded
back at the next edge and was on offer at its own slice only every second cycle. With that slice's
port ready at a fixed phase, the other link could take every free place there, and the request
waited as long as the blocked slice (design review H5).

Fix
---

We tried three forms of the trade rule on the ingress testbench (``tb/ght_ingress_tb.sv``) before
the layout:

- Trade only while the decode register's port has no room and the hold register's port has room
  (not committed). The other link can take the free place at the trade edge, and two requests of one
  link then traded back and forth untaken (696 of 10,056 runs failing, in the ping-pong,
  waiting-request and sweep cases).
- Add that a request that came in by a trade is never traded back, and that one which saw its port
  with room from the hold register is never traded away again (730a0d8). When the other link took
  a passing request's last free place and its slice then stayed blocked, the request behind it waited
  in the hold register with its own port free in every cycle (477 of 17,736 runs failing, all in the
  short streams at a blocked slice).
- Trade only after the decode register's request has been on offer for five cycles at a port without
  room, in a cycle in which the hold register's port has room (dd16435). A three-bit wait restarts at
  each load and at each cycle with room. A port that frees a place at least every four cycles keeps its
  request on offer, and a passing request whose own slice blocks is passed in turn. All 17,736 runs
  pass.

Two requests for one slice never trade in any form, so per-line order did not depend on the choice.

Checks before the layout
------------------------

On the RTL of dd16435, with the top-level testbench and ``scripts/run_bench.sh``:

.. csv-table::
   :header: "Check", "Release 1.3 (5c90ff8)", "Release 1.4 (dd16435)"

   "``passing``, link 1's requests ahead of A at phases 0 to 3 (limit 13)", "10, 147, 11, 147 (fails)", "11, 11, 12, 12"
   "``passing``, A's latency at phases 0 to 3", "44, 591, 46, 589 cycles", "48, 47, 50, 49 cycles"
   "``workload`` seeds 1 to 28, lowest window per 1,000 cycles", "991 to 995 (lowest 991)", "990 to 994 (lowest 990, seed 7)"
   "``sweep_tracked_lines.sh``, 24 and 40 tracked lines", "995 and 992 (run 22)", "991 and 993"
   "``make ingress-bench``, failing runs", "2,873 of 10,056", "0 of 17,736"
   "``latency``", "10 cycles", "10 cycles"

The rate keeps its target, but its lowest window over seeds 1 to 28 fell from 991 to 990, the limit
itself: a request at a blocked slice is now passed five cycles later than before.

The sign-off allows twelve bench runs, so ``passing`` runs inside ``order_busy_passing`` after
``order_busy`` and a core reset (cb7fc46). A first whole sign-off started on 7ca19f3, with
``passing`` as a thirteenth run, was stopped before the top's checks began.

Scan stitch
-----------

The second whole sign-off, at cb7fc46, passed the slice and failed the top's ``crossings``::

   fail synchroniser/u_apb_regs.ack_toggle*: u_apb_regs.ack_toggle to u_apb_regs.u_ack_sync.meta:
   stage 1 of 2 (u_apb_regs.u_ack_sync.meta) must feed one flip-flop of its own clock and nothing
   else, and feeds scan_lockup_33_0, u_apb_regs.u_ack_sync.q

The new placement had made that first stage the last ``pclk`` flop of chain 33, so it also fed the
lockup latch ahead of the chain's ``clk`` flops. The stitch's rule against a first stage at a chain's
end matched names ending in ``.meta``, but synthesis names the register ``meta$_SDFF_PP0_``, so the
rule had never fired, and it did not look at the ends of a clock's part of a chain. From fb1fbf8 a
first stage at either end trades places with the nearest earlier flop of its clock that is not a
first stage. The stitch moved one at the top and none in the slice, whose final DEF is unchanged
(e025aa256df5). On the new top, ``signoff run --only crossings,timing`` passed all 18 crossing items
before the whole run started.

Command
-------

In the project folder at commit fb1fbf8, in the build folder of the ``make final`` just made there
from an empty folder (so the command rebuilt nothing)::

   make signoff THREADS=10 SIGNOFF_JOBS=13 SIGNOFF_ARGS=--record

The whole command ended with status 0.

Sign-off
--------

::

   SIGNOFF PASS ght_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ght_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

.. csv-table::
   :header: "Figure", "ght_slice", "ght_top"

   "worst setup slack, four modes", "+8.6 ps", "+37.1 ps"
   "worst hold slack, four modes", "+4.5 ps", "+4.3 ps"
   "port registers, ``clk``, after the mean at SS, TT, FF", "n/a", "16.0, 9.6, 10.5 ps (limit 55.55)"
   "power at the workload, TT (estimate)", "32.63 mW", "184.37 mW with its four slices"
   "static IR drop (estimate)", "0.22%", "1.61%"
   "coverage, lines and branches", "100% and 100%", "99.7% and 98.7%"
   "mutants caught, all and control", "29 of 30, 18 of 20", "30 of 30, 19 of 20"
   "placed cells", "29,782", "36,191 (155,319 with four slices)"
   "bench ``mem_req_per_kcycle`` and ``passing_link1_ahead``", "991 and 12", "991 and 12"
   "global-route edges one track over", "0", "33"

Own checks
----------

Every own check passed on the same layouts: chain report (42 chains of 879 to 890 flops), scan shift,
flat timing (worst setup +41.7, +39.2 and +22.0 ps, hold +18.2, +9.8 and +5.2 ps at SS, TT and FF,
the top's ``clk`` mean +1.9, +1.4 and +0.9 ps from the flat mean), BIST on the netlists in both
simulators, four-state reset, SLVT share 1.31%, bump points, the sweep at 24 and 40 tracked lines, the
floorplan checks and the hold classes. After the command, ``make handoff``, ``make tdo-timing`` and
``make chain-report`` ran on the same build: ``tdo`` is valid 88.8, 64.4 and 50.4 ps after the fall
of ``tck``, and the ``clk`` latency tables give 329.0, 243.3 and 194.2 ps with an ideal edge.

What this run does not cover
----------------------------

- No ``--release`` runs: ``top_congestion`` is still open (33 edges one track over).
- The hold-buffer counts and the reset-arc figures of this layout were not read from the reports,
  and the integration notes still quote release 1.3's clock means and ``tdo`` times.
- ``.ci/run`` was not run locally on this commit; the ingress testbench, the bench and the sign-off
  parts it runs passed in this run and by hand.

