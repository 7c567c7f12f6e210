Gloxinia-HT verification plan
=============================

The top-level testbench ``ght_tb`` (``tb/ght_tb.sv``) drives ``ght_top`` as ``dut`` through its pins only, from the interface specification (Gloxinia-HT interface). It models the two die links, the channel controller, an APB3 master and a TAP master, and checks every transfer against a scoreboard. A Python reference model (``model/ght_reference.py``) replays a trace of the same transfers and checks it again, independently of the scoreboard. The bench was written without reference to the RTL sources.

Testbench
---------

Clocks and sampling
~~~~~~~~~~~~~~~~~~~

``clk`` runs at the period given by ``+period_ns`` (1.111 ns in sign-off), ``pclk`` at 10 ns and ``tck`` at 20 ns, with phases chosen so that the three clocks never line up. Every bench input changes at the falling edge of its clock, and the ports are sampled 0.1 ns later, so each sample sees exactly the values of the next rising edge. A transfer at a rising edge is one where both valid and ready are high in that sample. Cycle numbers in messages and traces count rising edges of ``clk``. ``scan_en`` and ``scan_in`` are held low.

Link requesters
~~~~~~~~~~~~~~~

Each link has a queue of requests and presents its head with valid held until it is taken. Requests come from a sequence generator that behaves as the requesters' ordering points:

- A sequence of one (source, line) starts at token 0, adds one per request and sets ``last`` on its final request. The next sequence of that (source, line) starts only after the response to ``last``.
- A multi-request sequence takes a credit of its slice, given out per source from ``CAPACITY.entries`` divided by the number of sources, and returns it with the response to ``last``. Single-request sequences need no credit.
- Tags are unique per source among unanswered requests, and a retried request is sent again unchanged on the same link.
- A sequence is placed on one link or split over both, and neighbouring tokens are swapped on a link, so that successors arrive before their predecessors. Optional modes send a sequence last token first and hold its token 0 back until a batch of such sequences waits.

Every request carries a serial number in data bits 31:0, so each memory request is matched to its request by its data. The reserved header bit and every payload outside a transfer are driven with random values.

Channel controller
~~~~~~~~~~~~~~~~~~

Each memory request is answered by a completion after a random latency, with random data and mostly OKAY status (ERROR and the undefined status 3 appear at a few percent, to check that the status is copied). Completions may be returned out of order. A directed mode injects completions for free pending tags, which the tracker must drop.

Scoreboard
~~~~~~~~~~

The scoreboard checks the following at every transfer:

- ``mem_req`` carries the request's opcode, line and data, reserved bits low, and the pending tag's slice bits equal ``slice_of(line, HASH)``. No pending tag is reused before its completion.
- Per (source, line), memory requests leave in token order. The expected token follows the tracker's rule, so it returns to 0 after ``last``.
- Every accepted request is answered exactly once, on its own link, with its source, tag, opcode, token and ``last``, and reserved bits low. There is no response without a request.
- An issued request is answered only after its completion, with the completion's status and data. A request that did not issue is answered RETRY or ERROR with zero data.
- ERROR is given only for a stale or duplicate token sent on purpose. RETRY is never given to a request that is surely in order (its predecessor left before it arrived) unless the run holds no credit for it.
- An output offered and not taken is offered again unchanged.
- From two cycles after ``rst_n`` falls until its release, and through the whole BIST hold, no ready and no valid output is high. The bench changes ``rst_n`` at a falling edge, so the check starts at the third rising edge after the fall. A request offered through a core reset is taken in the first cycle its ready is high, within four cycles of release, and answered.
- ``pready`` is low from two ``pclk`` cycles after ``presetn`` falls until its release.
- At the end of every run, after every request is answered, ``STALE_COUNT`` equals the ERROR responses and ``CPL_DROP_COUNT`` the dropped completions since their last clear, ``RETRY_ENTRY_COUNT`` plus ``RETRY_SLOT_COUNT`` equals the RETRY responses, every ``SLICE_STATUS`` reads zero, and ``ID``, ``CAPACITY`` and ``HASH`` read their values.

Every run has a cycle limit of 400,000 core cycles, and every drain has its own limit, so a hang ends the run with ``BENCH FAIL``.

Runs
----

Each run is selected by ``+test=NAME``. ``+seed=N`` changes the random stream, ``+cycles=N`` the length of the workload window or of a random phase, and ``+trace`` prints one line per transfer for the reference model.

.. list-table::
   :header-rows: 1
   :widths: 14 46 14 26

   * - Run
     - Stimulus and checks
     - Review finding
     - Figures and messages
   * - ``workload``
     - Both links at full rate, ``mem_req_ready`` high, new sequences visiting the slices in turn, half of them multi-request (2 to 6 tokens, split and swapped across links), four sources with credits, completion latency 20 to 60 cycles. After 400 cycles of warm-up, memory requests are counted over an 8,000-cycle window, which must give at least 990 per 1,000 cycles. In-order retries must be zero.
     - R3, S3
     - ``FIGURE mem_req_per_kcycle``
   * - ``latency``
     - Sixteen single requests into an idle design, over both links and all slices. Then a successor one cycle behind its predecessor on the other link, for each slice and link pair, which must leave exactly one cycle after it and so take the idle latency. Then a successor that arrives first and parks. Every in-order latency must be at most 13 cycles.
     - R4
     - ``FIGURE in_order_latency_cycles``; successor and parked latencies
   * - ``order_busy``
     - ``mem_req_ready`` high one cycle in four. Eight lines over all slices, each with 12 tokens sent in swapped pairs (token t+1 before t, on the same link or on the other), in three rounds, one of them with background traffic. Order must hold and every line must drain.
     - R1
     -
   * - ``last_free``
     - Line A sends 0 and 1 with ``last``, and line B's early token 2 follows at 0 to 9 cycles, in every slice, first with an empty table and then with all but five entries held by parked requests. Then chains of sequences that start with early tokens. ``SLICE_STATUS`` must read zero entries, slots and pending entries at the end.
     - R2
     -
   * - ``reserve``
     - Reads E from ``CAPACITY.entries``. E-4 early misses park and an early miss more is retried. An in-order token 0 without ``last`` of a new line must reach ``mem_req`` within 13 cycles. Three more token 0 take the last entries and a further token 0 without credit is retried. Eight lines of nine early tokens fill the 64 slots and exactly eight are retried. The retried requests are sent again and every line drains. ``RETRY_ENTRY_COUNT``, ``RETRY_SLOT_COUNT`` and ``SLICE_STATUS`` are read at each step, and the counters clear on write.
     - R3, S3
     - in-order latency at the reserve
   * - ``stale``
     - Duplicate tokens and tokens 128 ahead get ERROR with zero data and count in ``STALE_COUNT``. A token 127 ahead parks. A line runs through the token wrap from 255 to 0 with early tokens on both sides, and the line keeps working after each ERROR. ``STALE_COUNT`` clears on write.
     - R8
     -
   * - ``reset_core``
     - ``rst_n`` alone twice in mid-traffic with random throttling, the requesters and controller restarting with it. Checks the hold of every port, the first request after release, an empty table after release, ``HASH`` and the counters back at zero, an APB read and write during the reset completing with ``pslverr``, and an IDCODE scan across the reset.
     - R6, R7, S2
     - ready delay after release
   * - ``reset_apb_tap``
     - TAP part: ``TEST_MODE`` set, instruction ``BYPASS`` loaded, ``trst_n`` pulsed, then IDCODE read without a TAP reset sequence. ``trst_n`` again in the middle of a ``BYPASS`` shift under traffic, with APB reads running. APB part: ``HASH`` written, ``presetn`` pulsed in the middle of an APB read under traffic. The abandoned read must not complete, the first access after release must succeed, and ``HASH`` and the counters keep their values.
     - R6
     -
   * - ``bist``
     - IDCODE, ``BYPASS`` and the unlisted instruction codes 0x0 and 0x8 (which select ``BYPASS``). ``BIST_START`` in mid-workload. Every port must be held within 16 cycles of Update-DR and stay held until ``rst_n``. ``BIST_STATUS`` must show running early and done with pass within 1,400 cycles (the deadline allows two ``tck`` cycles for the crossing of done). An APB read and an APB write during the hold complete with ``pslverr``. After ``rst_n``, ``BIST_STATUS`` reads zero and traffic runs again.
     - R5, S1
     - hold delay, done bracket
   * - ``cpl_drop``
     - Unlisted addresses read zero with ``pslverr``, writes to read-only registers have no effect, four completions for free pending tags are dropped (and one beside a live request), ``CPL_DROP_COUNT`` counts and clears. ``HASH`` reads back its five bits, and with ``HASH`` = 9 the slice bits of every pending tag follow the shifted fold.
     - R7
     - lines moved by ``HASH``
   * - ``random``
     - Eight phases of random traffic with random valid gaps, ready throttling on every output, completion latency and order, line pools, source counts, sequence lengths and ``HASH``. The last two phases send reversed sequences into one slice with token 0 held back in batches of about 30, short ones so that entries run out and long ones so that slots run out.
     -
     - phase settings
   * - (free)
     - Kept for counterexamples from the Murphi models.
     -
     -

The runs for sign-off are ``+test=workload``, ``+test=latency``, ``+test=order_busy``, ``+test=last_free``, ``+test=reserve``, ``+test=stale``, ``+test=reset_core``, ``+test=reset_apb_tap``, ``+test=bist``, ``+test=cpl_drop`` and ``+test=random +seed=1``. The parts of ``reset_apb_tap`` can also be run alone as ``reset_apb`` and ``reset_tap``.

Running the bench
-----------------

``scripts/run_bench.sh`` builds the bench with Verilator (``--binary --timing``, two build jobs) into ``build/bench`` and runs every run with ``+period_ns=1.111``, printing the verdict, run time and figures of each. A run passes when its last line other than Verilator's own closing lines is ``BENCH PASS`` and no ``BENCH FAIL`` or error was printed. ``--no-build`` reuses the last build, and further arguments replace the list of runs (for example ``scripts/run_bench.sh --no-build "+test=random +seed=7"``).

Reference model
---------------

``model/ght_reference.py`` holds a transaction-level model of the tracker: the slice hash, a tag table with next expected token and the four reserved entries, a reorder store with age order, a pending table with a free list, the outcome rules and the counters and registers. ``--self-test`` runs the review cases through it (early token and replay, no wake on ``last``, the reserve, stale and wrapped tokens, slot exhaustion, dropped completions).

``--check LOG`` replays the trace of a run made with ``+trace``. The trace has one line per transfer (``REQ``, ``MEM``, ``CPL``, ``RSP``, ``APB``), the reset and BIST events, the configuration read from ``CAPACITY`` and the bench's own totals. The check is written apart from the bench's scoreboard and covers:

- order per (source, line) at ``mem_req``, data, opcode and line of each memory request, pending tag slice and reuse;
- one response per request on its link, with its fields, and the completion's status and data or zero data;
- ERROR only when a next expected token that the decision could have seen makes the token stale;
- RETRY only when, at some cycle between arrival and response, the parked requests that could hold slots reach 64, or the lines that could hold entries reach E-4 for an early miss or E for an in-order token 0;
- counters and ``SLICE_STATUS`` at every register read made after 32 quiet cycles, against the state rebuilt from the trace (retry counters each bounded by the retries that their reason can explain);
- for a request that arrives after 32 quiet cycles, the model's own outcome (issue, RETRY or ERROR) against the design's;
- the bench's totals against the model's, and nothing outstanding at the end.

Because the decision cycle is not visible at the pins, RETRY and ERROR are checked against every state the slice could have been in between arrival and response. Order, answers, data and the settled counters are checked exactly.

``scripts/run_bench.sh`` runs every run with ``+trace`` and checks each trace that the bench passed. On the ``workload`` trace it also runs the negative test below and fails if the check misses any damage. The sign-off runs are the same runs without ``+trace``, which only adds printing.

Negative test
~~~~~~~~~~~~~

``--corrupt`` damages a good trace before the check, and ``scripts/run_bench.sh`` applies each damage to the ``workload`` trace of every build. Each was caught:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Damage
     - First messages
   * - ``swap``: two memory requests of one line exchange places
     - ``order: source 3 line 17800a4ac token 1 issued, 0 expected``
   * - ``drop``: one response removed
     - ``bench counts 8574 answered, the model counts 8573``; ``1 requests unanswered at the end``
   * - ``retry``: one issued request loses its memory request and completion and is answered RETRY
     - ``order: source 3 line 0ffad338a token 1 issued, 0 expected``; ``bench counts 0 retry, the model counts 1``

Results
-------

Results against the RTL, with Verilator 5.046 at ``+period_ns=1.111`` and ``TRACKED_LINES`` = 38. The build takes about four minutes on two threads, and all runs together take about 5 seconds. Every run that passes also passes the model check.

.. list-table::
   :header-rows: 1
   :widths: 22 12 10 56

   * - Run
     - Result
     - Time (s)
     - Notes
   * - ``workload``
     - pass
     - 1.1
     - 996 memory requests per 1,000 cycles, no retry
   * - ``latency``
     - pass
     - 0.2
     - 10 cycles; successor 10 cycles, one cycle behind; parked successor 4 cycles behind
   * - ``order_busy``
     - pass
     - 0.3
     -
   * - ``last_free``
     - pass
     - 0.4
     -
   * - ``reserve``
     - pass
     - 0.3
     - token 0 with 34 of 38 entries taken in 10 cycles
   * - ``stale``
     - pass
     - 0.2
     -
   * - ``reset_core``
     - fail
     - 0.1
     - ports still active at the third rising edge after ``rst_n`` falls
   * - ``reset_apb_tap``
     - fail
     - 0.4
     - first APB access after ``presetn`` release ends with ``pslverr``
   * - ``bist``
     - pass
     - 0.7
     - hold from 13 cycles after Update-DR, done seen between 1,323 and 1,431 cycles
   * - ``cpl_drop``
     - pass
     - 0.2
     - 32 of 40 lines moved by ``HASH`` = 9
   * - ``random +seed=1``
     - pass
     - 1.3
     - 7,661 requests, 1,253 RETRY (2 for entries, the rest for slots), all explained by the model

All runs together cover 97.9% of the RTL's line and branch points as Verilator counts them (``--coverage-line``). The BIST controller (93%, its failure paths), the APB registers (94%) and the TAP (97%) are the least covered.

Failures
~~~~~~~~

``reset_core``: ``rst_n`` falls half a cycle before rising edge 863. At edge 865, two and a half cycles later, both request readies, ``mem_cpl_ready``, a response valid and ``mem_req_valid`` are still high. All are low from edge 866. The readies therefore fall one edge later than a two-stage synchronizer with the ready gated by its output gives, which is the case of R6. A request offered at edge 865 is taken and then lost in the reset::

   cycle 865: port active 2 cycles into reset: req_ready 11 cpl_ready 1 rsp_valid 10 mem_valid 1
   BENCH FAIL: cycle 866: ports active in 1 checked cycles of reset or BIST hold

With the check moved one edge later in a scratch copy of the bench (not in the repository), the rest of ``reset_core`` passes: the ready rises three cycles after release, the requests offered through the reset are taken and answered, the table is empty, ``HASH`` and the counters are back at zero and the APB accesses in reset end with ``pslverr``. The model check of that trace passes too.

``reset_apb_tap``: after a ``presetn`` pulse of six ``pclk`` cycles in mid-traffic, the first read of ``ID``, started one ``pclk`` cycle after release, completes with ``pslverr`` and zero data although the core is not in reset. The next read returns ``ID`` correctly. The same happens to the first access after the reset at start, so the bench waits 40 core cycles after the first release before its first access::

   TRACE 4679 APB R 004 abandoned
   TRACE 4769 APB R 000 00000000 1 quiet=0
   TRACE 4850 APB R 000 47540100 0 quiet=0

The rest of ``reset_apb_tap`` passes in the same scratch copy: ``pready`` stays low in the reset, ``HASH`` and the counters keep their values, traffic runs on, and every TAP check passes.

Limits
------

- The BIST run cannot make a macro fail, so the fail flag, failing macro and failing address of ``BIST_STATUS`` are not exercised.
- ``TEST_MODE`` is set and cleared while idle only, and its captured value is printed but not checked, since the interface leaves it open.
- The sustained figure depends on the spread of lines over the slices. With uniformly random lines instead of lines visiting the slices in turn (``+spread=0``), the link FIFOs block behind a busy slice more often and the figure falls to 989 to 993 over seeds 1 to 3 (994 to 996 with the spread).
- Counter saturation at 0xFFFFFFFF is not reached.
- The run at 24 and 40 entries needs a build with another ``TRACKED_LINES``. The bench reads E from ``CAPACITY`` and sizes its credits and the reserve test from it.
