Run 19: HASH refusal, sustained rate with hashed lines, scan_en timed in shift (release 1.3)
==========================================================================================

Release 1.3 mends four causes in the RTL, the testbench, the constraints and the flow, and lays both
levels out once with all of them. The layouts were built and judged by one ``make signoff THREADS=10
SIGNOFF_JOBS=13 SIGNOFF_ARGS=--record`` from a clean clone of commit 2f87298, with an empty HOME.

HASH write with a sequence open
-------------------------------

Each ingress took a new ``HASH`` shift as soon as it was empty, and the APB slave wrote every ``HASH``
write. A sequence whose first request had been answered, with its tag entry still waiting for token 1
in slice A, then sent token 1 to slice B, which took a second entry expecting token 0 and parked the
request for good. The slave now refuses a ``HASH`` write while any slice holds a tag entry: the core
decides at the write, from the slices' entry counts, and the refusal returns with the acknowledge as
``pslverr`` (one register, ``response_error``, listed with the read data as a qualified crossing).

The ``cpl_drop`` run writes ``HASH`` with a sequence open in eight cases, over every old slice and
both links, and then checks the refusal, token 1 answered once from the old slice, empty status, an
accepted second write and the line's next sequence in the new slice. On release 1.2's RTL it fails::

   BENCH FAIL: cycle 7206: HASH case 0 (source 7 line 3d8ff75f1, HASH 22 to 31, slice 0 to 2): token 1
   not answered 3000 cycles after the HASH write (pslverr 0, HASH reads 31, SLICE_STATUS0 00000001,
   SLICE_STATUS2 00000101)

On this RTL all eight writes are refused and the run passes. The reference model refuses the write the
same way and checks every settled ``HASH`` write both ways.

Sustained rate with hashed lines
--------------------------------

The workload run dealt each new sequence's line to the slices in turn. It now draws lines at random,
lets the tracker hash them, keeps the mix (half single-request sequences, 60% split over both links,
30% neighbour swaps) and reports the lowest of four windows of 8,000 cycles after 400 cycles of
warm-up. On release 1.2's RTL the lowest window over seeds 1 to 16 was 986 to 992, nine seeds under
990 (seed 5: 986).

A probe on a scratch copy of the bench found that every idle cycle at the memory request port follows,
three edges later, a cycle with no issue in any slice, and that each of those has a link head waiting
at a busy slice while other slices are free (seeds 1, 2, 5, 7 and 13, 445 idle cycles):

.. csv-table::
   :header: "cause four to seven edges before the idle cycle", "idle cycles"

   "link head waits at a slice whose in-order decision lost the issue register to a replay", "202"
   "link head waits at a slice that took the other link's head", "228"
   "link head waits at a slice busy for another reason", "1"
   "no head waiting", "14"
   "pending table full, credits, empty link queues", "0"

Attempts, each measured as the lowest of four 8,000-cycle windows with hashed lines:

- A link's waiting request can be passed by its next request for another slice: the ingress's hold
  register doubles as a second decode register, and two requests for one slice never swap. No new
  registers, about 200 multiplexers a link, nothing after the hash on the register-file read path.
  Alone it gave 989 to 995 over one window of seeds 1 to 16, three seeds still at 989.
- Turns between a replay and the in-order decision at every meeting met the rate (993 and more) but
  broke the ``order_busy`` run's replay-first rule, and was dropped.
- Kept: the passing ingress, and the replay first unless the decision lost to a replay at the last
  issue (one register a slice). Seeds 1 to 16 gave a lowest window of 991 to 994; the whole bench
  passes, the workload run at 994.

scan_en and the two exceptions
------------------------------

Every mode held ``scan_en`` constant, and the flow removed its setup, so its stated budget was timed
nowhere. ``shift`` now leaves it free at both levels. The first timing of the top then failed 59
endpoints in the APB domain by up to 2.67 ns, because an input delay of ``clk`` into ``pclk`` flops
took the 1111 ps bound of the functional crossing; ``scan_en`` now gets the mode's core period into
``pclk``, as ``scan_in`` had. The flow keeps its setup out of repair at the functional period, with
``shift`` named as the mode that times it.

The ``pclk`` to ``clk`` hold cut now starts at edge-triggered ``pclk`` registers only, so the lockup
latches of the five top chains that start in the APB domain have their hold into the ``clk`` flops
checked in ``shift``. ``mbist`` moved to the reset scheme for ``rst_n`` and ``presetn``.

Clock balance limit
-------------------

The clock-tree stage accepted 8 ps between the top's and the slices' mean at SS, while flat timing
fails a top more than ``FLOW_INPUT_HOLD_MARGIN`` (5 ps) after the flat mean. The slices hold 0.763
of the core clock's registers, so the stage's limit is now 5 / 0.77 = 6.5 ps, checked at every corner.

The stage accepted this layout's balance at a gap of -3.1 ps at SS and +3.4 ps at FF (top earlier at
SS). After routing, flat timing found the top's registers 5.4 ps after the flat mean at SS, +0.8 ps
at TT and -1.4 ps at FF, so the routed wires moved the top about 7 ps later against the slices at SS.
Flat timing fails on that rule alone: every path has positive slack. The limit derived from the margin
holds for the stage's estimate, not for the routed clock; the routing shift has to enter the limit,
or the balance has to be judged again after routing. The miss is listed in ``signoff/pending``
(``flat_clock_balance``).

Sign-off
--------

``make signoff THREADS=10 SIGNOFF_JOBS=13 SIGNOFF_ARGS=--record`` from a clean clone of commit 2f87298,
with an empty HOME, built both levels in 18 minutes and gave::

   SIGNOFF PASS ght_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ght_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record

``lock`` is not applicable in a clone outside the project's folder, since the command finds no lock to
compare with there; CI compares it. The record was written to ``runs/signoff.csv``. The project's own
checks ran on a copy of the same build folder at the same commit (``make own-checks``, 43 minutes),
beside the top's sign-off; the same command was still running in the clone when this record was
written. Every own check passed but flat timing:

.. code-block:: text

   PASS chain_report: 42 chains of 879 to 890 flops
   PASS scan_shift: final netlists, 42 chains shift as the chain report says
   FAIL flat_timing: 4 problems
   ERROR func slow: the top's registers' mean clock arrival is 5.4 ps after the flat mean, beyond the input hold margin of 5 ps
   PASS bist_sim: final faulty run reports macro 17 address 100 (both simulators)
   PASS four_state: netlist control outputs known after three reset cycles, readies low in reset
   PASS slvt_share: SLVT share 1.31% of 155227 cells
   PASS sweep: at least 990 memory requests per 1000 cycles in every window at TRACKED_LINES 24 40 (995 and 992)
   ght_slice: PASS, ght_top: PASS (floorplan checks)
   reset arcs: all met (rst_n 179.5 to 311.7 ps at SS, presetn 293.3 ps)
   PASS hold_classes: slice 1,180, top 3,658 hold buffers

The other three problems are the same balance in ``shift``, ``capture`` and ``mbist``.

Figures
-------

.. csv-table::
   :header: "figure", "release 1.2 (run 18)", "release 1.3 (run 19)"

   "slice setup, SS", "+17.7 ps", "+8.6 ps"
   "slice hold, FF", "+4.8 ps", "+4.5 ps"
   "top setup, worst", "+32.9 ps (FF)", "+32.6 ps (FF; +86.3 ps at SS)"
   "top hold, worst", "+2.5 ps (FF)", "+4.2 ps (FF; +13.9 ps at SS)"
   "flat worst setup / hold, SS", "+67.4 / +20.7 ps", "+41.7 / +12.1 ps"
   "flat worst hold, FF", "+5.1 ps", "+4.8 ps"
   "top mean less flat mean, SS / TT / FF", "+0.9 / -1.7 / -3.2 ps", "+5.4 / +0.8 / -1.4 ps"
   "scan_en in shift, flat: setup SS / hold FF", "not timed", "+5,424.7 / +10.7 ps"
   "lockup latches into clk, hold in shift, SS", "not checked", "+4,782.5 ps"
   "hold buffers, slice / top", "1,662 / 3,237", "1,180 / 3,658"
   "placed cells, slice / top / all", "30,491 / 35,001 / 156,965", "29,782 / 36,099 / 155,227"
   "power, slice / top with slices (TT)", "32.44 / 182.34 mW", "32.49 / 184.39 mW"
   "global-route overflow, top", "8 edges", "7 edges"
   "IR drop, top", "1.61%", "1.61%"
   "bench_mem_req_per_kcycle", "997 (dealt lines)", "994 (hashed lines, lowest of four windows)"
   "sweep at 24 / 40 entries", "996 / 994", "995 / 992"

Power and figures through the register files rest on their typical-only views and are estimates.
