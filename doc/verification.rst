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
- The core follows ``rst_n`` after the third rising edge of ``clk`` at which it is sampled low, and after the third at which it is sampled high. We take that edge as the one that loads the core's reset register, so the outputs are judged from the next edge. No ready and no valid output may be high from the fourth rising edge of a reset through the third after its release, nor through the whole BIST hold. Transfers at the first three edges of a reset are discarded with the bench's own state, and the links, the controller and the response readies keep their traffic up to that point, so that transfers do meet those edges. The reset at start is the exception: until the core follows it the netlist's state is whatever the simulator's start gave it, so handshakes there are counted and not checked (run 15; the top's final netlist offered a response at cycle 0 from the start state of seed 1).
- At the fourth rising edge after release, both request readies and ``mem_cpl_ready`` must be high. A request held through the reset on one link and a request first offered in that cycle on the other must both be taken there, and answered.
- ``pready`` is low from the third rising edge of ``pclk`` at which ``presetn`` is sampled low through the second at which it is sampled high. An access whose setup phase falls on the next edge must complete normally.
- At the end of every run, after every request is answered, ``STALE_COUNT`` equals the ERROR responses and ``CPL_DROP_COUNT`` the dropped completions since their last clear, ``RETRY_ENTRY_COUNT`` plus ``RETRY_SLOT_COUNT`` equals the RETRY responses, every ``SLICE_STATUS`` reads zero, and ``ID``, ``CAPACITY`` and ``HASH`` read their values.

Every run has a cycle limit of 400,000 core cycles, and every drain has its own limit, so a hang ends the run with ``BENCH FAIL``.

Runs
----

Each run is selected by ``+test=NAME``. ``+seed=N`` changes the random stream, ``+cycles=N`` the length of each workload window or of a random phase, and ``+trace`` prints one line per transfer for the reference model.

.. list-table::
   :header-rows: 1
   :widths: 14 46 14 26

   * - Run
     - Stimulus and checks
     - Review finding
     - Figures and messages
   * - ``workload``
     - Both links at full rate, ``mem_req_ready`` high, new sequences on random lines that the tracker hashes to its slices, half of them multi-request (2 to 6 tokens, split and swapped across links), four sources with credits, completion latency 20 to 60 cycles. After 400 cycles of warm-up, memory requests are counted in four consecutive windows of 8,000 cycles. Each window's rate is printed, and the lowest gives the figure, which must be at least 990 per 1,000 cycles. In-order retries must be zero. ``+spread=1`` deals the lines to the slices in turn instead.
     - R3, S3
     - ``FIGURE mem_req_per_kcycle``
   * - ``latency``
     - Sixteen single requests into an idle design, over both links and all slices. Then token t+1 one cycle behind token t, for t of 0 and 3, on the other link and on the same link, in every slice (``back_to_back_pair``). It must leave exactly one cycle after token t and so take the idle latency. Then a successor that arrives first and parks, on either link in every slice, which must leave exactly four cycles after its predecessor (``replay_latency``). Every in-order latency must be at most 13 cycles. Then the ingress capacity (``ingress_capacity``): with ``mem_req_ready`` low, each link in turn takes single requests of slice 1 until its ready has stayed low for 40 cycles, once back to back and once one at a time, 8 cycles apart. The four counts must be equal and at least 64, and every request must then drain.
     - R4
     - ``FIGURE in_order_latency_cycles``, ``FIGURE ingress_capacity``; successor and parked latencies
   * - ``order_busy_passing``
     - ``order_busy``: ``mem_req_ready`` high one cycle in four. Eight lines over all slices, each with 12 tokens sent in swapped pairs (token t+1 before t, on the same link or on the other), in three rounds, one of them with background traffic. Order must hold and every line must drain. Then token 1, token 0 and token 2 at 0 to 8 cycles behind token 0, on either link, with ``mem_req_ready`` always high and one cycle in four (``successor_behind_replay``). Then the oldest-first sweep (``replay_oldest_first``) described below. Then a core reset and ``passing``: slice 1's 128 pending indices are made busy with its completions held, and requests for slice 1 are sent on link 0 until one of them, X, waits in link 0's decode register (a probe for slice 2 after each shows it). With ``mem_req_ready`` high one cycle in four, link 1 offers 160 requests for slice 0 in every cycle, and 60 cycles later link 0's request A for slice 0 passes X. At most 13 of link 1's requests may leave between A's transfer and its memory request (slice 0's 11 places from its port to ``mem_req_``, plus two arbitration places). The case runs at each of the four phases of A's transfer against ``mem_req_ready``, with a drain and a core reset in between.
     - R1, H5
     - ``FIGURE oldest_first_checked``, ``FIGURE passing_link1_ahead``
   * - ``last_free``
     - Line A sends 0 and 1 with ``last``, and line B's early token 2 follows at 0 to 9 cycles, in every slice, first with an empty table and then with all but five entries held by parked requests. Then chains of sequences that start with early tokens. ``SLICE_STATUS`` must read zero entries, slots and pending entries at the end.
     - R2
     -
   * - ``reserve``
     - Reads E from ``CAPACITY.entries``. E-4 early misses park and an early miss more is retried. An in-order token 0 without ``last`` of a new line must reach ``mem_req`` within 13 cycles. Three more token 0 take the last entries and a further token 0 without credit is retried. Then E lines each open a sequence with token 0, and token 0 of one more line gets RETRY with zero data. One sequence is closed, and the retried request, sent again unchanged, must issue, with ``RETRY_ENTRY_COUNT`` up by one (``credit_overrun``). Eight lines of nine early tokens fill the 64 slots and exactly eight are retried. The retried requests are sent again and every line drains. ``RETRY_ENTRY_COUNT``, ``RETRY_SLOT_COUNT`` and ``SLICE_STATUS`` are read at each step, and the counters clear on write. Then every entry of every slice serves two lines in turn (``entry_reuse``). E lines per slice open with token 0 and ``SLICE_STATUS`` must show E entries. Each line then sends token 2, which parks, a single request of another line of its slice, and token 1, which must issue and wake token 2. Nothing may be retried, and the table must be empty after each round.
     - R3, S3
     - in-order latency at the reserve
   * - ``stale``
     - Duplicate tokens and tokens 128 ahead get ERROR with zero data and count in ``STALE_COUNT``. A token 127 ahead parks. A line runs through the token wrap from 255 to 0 with early tokens on both sides, and the line keeps working after each ERROR. ``STALE_COUNT`` clears on write. Then a line holds token 160 back and sends 161 to 287 (modulo 256) on one link. The first 64 must park and the other 63 get RETRY and stay unanswered, and token 288 must get ERROR. After token 160, tokens 161 to 224 leave in order, the retried ones are sent again and the line closes (``window_boundary``).
     - R8
     -
   * - ``reset_core``
     - ``rst_n`` alone twice in mid-traffic with random throttling, the requesters and controller restarting with it. Checks the hold of every port at the edges given above, the two requests of the first cycle after release, an empty table after release, ``HASH`` and the counters back at zero, an APB read and write during the reset completing with ``pslverr``, and an IDCODE scan across the reset. At least one transfer must meet the first three edges of a reset.
     - R6, R7, S2
     - edge of the first transfer after release, cycles with transfers at the first reset edges
   * - ``reset_apb_tap``
     - TAP part: ``TEST_MODE`` written 1, 1, 0 and 1, each capture returning the value held before it (0 at first), instruction ``BYPASS`` loaded, ``trst_n`` pulsed, then ``TEST_MODE`` must capture 0 and IDCODE is read without a TAP reset sequence. ``trst_n`` again in the middle of a ``BYPASS`` shift under traffic, with APB reads running. APB part: ``HASH`` written, ``presetn`` pulsed in the middle of an APB read under traffic. The abandoned read must not complete, an access whose setup phase falls on the third edge with ``presetn`` high must succeed, and ``HASH`` and the counters keep their values.
     - R6
     -
   * - ``bist``
     - IDCODE, ``BYPASS`` and the unlisted instruction codes 0x0 and 0x8 (which select ``BYPASS``), with ``tdo`` low in Run-Test/Idle. In mid-workload, ``BIST_START`` is scanned with two bits, so that a 1 passes through the register and Update-DR loads 0, and then scanned with a 1 that is left in Pause-DR until ``trst_n``. Neither may start a run: 200 cycles later ``BIST_STATUS`` must read zero and memory requests must go on. Then ``BIST_START`` with a 1, capturing 0. Every port must be held within 16 cycles of Update-DR and stay held until ``rst_n``. ``BIST_STATUS`` must show running early, and done with pass at the deadline capture described below. An APB read and an APB write during the hold complete with ``pslverr``. After ``rst_n``, ``BIST_STATUS`` reads zero and traffic runs again. The traffic then drains, and from ``+fault_from_ns`` on the macro model holds one bit of one word of slice 0's reorder header register file stuck (planted fault, below). A second run of March C- must end with ``BIST_STATUS`` giving done, fail, the macro (``+fault_macro``) and the address (``+fault_address``), and read zero after ``rst_n``. No traffic is sent after the fault takes effect.
     - R5, S1; slice mutants 7 and 104
     - hold delay, done bracket, ``FIGURE bist_done_capture_cycles``, drain time, ``BIST_STATUS`` with the fault
   * - ``cpl_drop``
     - Unlisted addresses read zero with ``pslverr``, writes to read-only registers have no effect, four completions for free pending tags are dropped (and one beside a live request), ``CPL_DROP_COUNT`` counts and clears. A three-request sequence is completed last token first, so its ``last`` response returns first, and the line's next sequence sends tokens 4 and 3 while the other two responses are out, then 0 to 2. It must leave in order (``last_response_first``). Then the pending capacity of each slice (``pending_capacity``): with completions held back, 132 single requests of the slice are sent over both links. Exactly 128 memory requests must leave, their pending tags must use every index 0 to 127, and the rest must wait until the completions are released and then issue. ``HASH`` reads back its five bits, and with ``HASH`` = 9 the slice bits of every pending tag follow the shifted fold. Then eight cases of a ``HASH`` write with a tag entry held, over all four slices and both links: line L is in slice A under the written shift and in slice B under the new one, and its token 0 without ``last`` has been answered, so slice A holds one entry and no request is outstanding. The write of the new shift must complete with ``pslverr``, and ``HASH`` must still read the old shift. Token 1 with ``last``, sent ten cycles later, must issue from slice A and be answered within 3,000 cycles, and every ``SLICE_STATUS`` must then read zero. The same write must then be carried out, and a single request of L must issue from slice B.
     - R7
     - lines moved by ``HASH``
   * - ``random``
     - Eight phases of random traffic with random valid gaps, ready throttling on every output, completion latency and order, line pools, source counts, sequence lengths and ``HASH``. The last two phases send reversed sequences into one slice with token 0 held back in batches of about 30, short ones so that entries run out and long ones so that slots run out.
     -
     - phase settings
   * - ``slot_age``
     - The slot-age sweep described below, in every slice, for each young slot from 0 to 62, once with the chains in token order and once shuffled (504 events), then the pass with later writes, each young slot in two slices (126 events). Completion latency 4 to 8 cycles, ``mem_req_ready`` high.
     - slice mutant 13
     - ``FIGURE slot_pairs_contested``, ``FIGURE slot_age_pairs_min``, ``FIGURE slot_age_late_pairs_min``

Model cases
~~~~~~~~~~~

The bench cases taken from the Murphi models (Model checking of the ordering protocol, section Bench cases) are folded into the runs as follows. All requests of a case go to one slice.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Case
     - Run
     - Note
   * - ``credit_overrun``
     - ``reserve``
     -
   * - ``window_boundary``
     - ``stale``
     - n = 160, so the window crosses the token wrap
   * - ``back_to_back_pair``
     - ``latency``
     - t = 3 takes the lookup bypass, t = 0 does not
   * - ``successor_behind_replay``
     - ``order_busy``
     -
   * - ``last_free_reuse``
     - ``last_free``
     - the sweep with E-5 entries held
   * - ``last_response_first``
     - ``cpl_drop``
     -
   * - ``replay_oldest_first``
     - ``order_busy``
     - built as below, not with ``mem_req_ready`` held low
   * - ``replay_latency``
     - ``latency``
     -

The case ``replay_oldest_first`` cannot be built as the model note words it. While ``mem_req_ready`` is low, the issue register takes two commits and then refuses, and each commit wakes at most one slot, which the pick takes on its way through. Two ready slots meet at the pick only when a slot is written ready, which needs no commit in its own cycle, in the cycle before another slot is woken. The bench therefore parks tokens 1 and 2 of line Q and token 1 of line P, sends token 0 of P and of Q on consecutive cycles, and sends P's token 2 at 0 to 11 cycles after P's token 0, in every slice, with ``mem_req_ready`` high. At one offset, P's token 2 is decided in the cycle in which P's token 1 replays. It parks, is written ready into the slot that P's token 1 has just left (the lowest index), and meets Q's older token 2 at the pick in the next cycle. The pins do not show which offset that is, so the check is the one that holds at every offset: when P's token 2 leaves four or more cycles after Q's token 1, Q's token 2 was already a candidate at its pick and must leave first. A pick by lowest index or by wake order breaks it. The run prints how many of the 48 points the check applied to.

BIST run length
~~~~~~~~~~~~~~~

The interface gives a run of fewer than 1,400 core cycles, but done is seen only through ``BIST_STATUS``. Its crossing into ``tck`` and the capture add up to three ``tck`` periods (54 core cycles), and the interface does not state the crossing. The shortest DR loop that shifts out done takes five ``tck`` cycles (90 core cycles), so polling alone brackets done no closer than that. The bench takes the run to start at the edge before the first held cycle and polls every five ``tck`` cycles from 1,000 cycles on, with the loop aligned so that one capture falls on the first ``tck`` edge at or after 1,400 core cycles plus three ``tck`` periods. Done must be captured there. A run that ends before 1,400 cycles always passes, and a pass proves a run shorter than 1,400 cycles plus two ``tck`` periods (1,436 cycles), since done can be captured as early as two ``tck`` edges after it rises. An exact figure needs the run's internal done, which the bench does not probe.

The runs for sign-off are ``+test=workload``, ``+test=latency``, ``+test=order_busy_passing``, ``+test=last_free``, ``+test=reserve``, ``+test=stale``, ``+test=reset_core``, ``+test=reset_apb_tap``, ``+test=bist +fault_path=ght_tb.dut.*u_slice0.*u_header.u_mem +fault_macro=6 +fault_address=17 +fault_bit=3 +fault_value=1 +fault_from_ns=15000``, ``+test=cpl_drop``, ``+test=random +seed=1`` and ``+test=slot_age``, the 12 that the sign-off allows. They stand in ``design.json`` and ``designs/ght_slice.json``, and ``scripts/run_bench.sh`` runs the same list. The parts of ``reset_apb_tap`` can also be run alone as ``reset_apb`` and ``reset_tap``, and those of ``order_busy_passing`` as ``order_busy`` and ``passing``.

Planted fault
~~~~~~~~~~~~~

With fault-free macros a March C- run passes whether the collars read or not, so the ``bist`` run also plants a fault. Our macro models (``rtl/macros``) can answer every read of one word of one instance with one bit stuck, which March C- sees as a stuck-at cell. The fault is off unless ``+fault_path`` matches the instance's whole path as ``%m`` prints it, with escapes and spaces removed and ``*`` standing for any run of characters. The models read their settings at time 0:

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Plusarg
     - Read by
     - In the ``bist`` run
   * - ``+fault_path``
     - models
     - ``ght_tb.dut.*u_slice0.*u_header.u_mem``, slice 0's reorder header register file (macro 6)
   * - ``+fault_address``
     - models and bench
     - 17
   * - ``+fault_bit``
     - models
     - 3
   * - ``+fault_value``
     - models
     - 1
   * - ``+fault_from_ns``
     - models and bench
     - 15000 (without it the fault holds from time 0)
   * - ``+fault_macro``
     - bench
     - 6

The bench does not reach inside ``dut``, so the fault is armed by time alone. The models apply it to reads from ``+fault_from_ns`` on, and the bench starts the second March C- run only after that time. Its traffic must have drained before then, because the faulty word would corrupt a request header stored there, and the run fails otherwise. The clean part drains at 12,153 ns on the RTL, which leaves about 2,500 cycles of margin. A netlist that matches the RTL cycle for cycle at its ports drains at the same time. Our netlists keep each register file's RTL path as an escaped instance name (``\u_store.u_header.u_mem``), but the sign-off's netlist simulations flatten each level again and rename its instances (``u_slice0`` becomes ``u_u_slice0``), which is why the path holds ``*``. Built on the routed netlists of run 13 in the two-state simulator (kit cell models with the platform's ``dff.v`` read first), with the exact path used before the pattern, the ``bist`` run drains at the same 12,153.3 ns, reads ``BIST_STATUS`` 1133 and passes. With the exact path the sign-off's netlist simulations of the slice saw no fault (``BIST_STATUS`` 0001); with the pattern they pass on the synthesized and final netlists (whole sign-off of the slice, run 14).

``scripts/bist_sim.sh`` runs its own bench (``tb/ght_bist_tap_tb.sv``) with the fault from time 0 and covers other macros and addresses (macro 17, address 100 by default).

Slot age order
~~~~~~~~~~~~~~

The interface asks that parked requests of different lines that become ready together replay oldest first. Each slice keeps that order in a 64 by 64 age matrix, so every pair of slots must be checked in both orders, and a pick sees two candidates only in narrow cases. The usual case is a slot written ready (decided early in the cycle in which its predecessor replays) beside a slot woken in the same cycle.

``slot_age`` builds that case once per event and then keeps it going. All 64 slots of the slice are parked back to back on link 0, in slot order, as four chains of early tokens (15 or 16 each), token 1 of line P in the young slot and a spacer in the spare slot. The spacer is then replayed, to leave one slot free for P's token 2. Next come P's token 0 and token 0 of three chains back to back, one idle cycle, P's token 2 and token 0 of the fourth chain. P's token 2 is decided as P's token 1 replays and is written ready into the young slot, younger than every other slot. From then on the chains wake one slot per cycle, so each pick sets P's token 2 beside an older chain slot, which must win. P's token 2 leaves only when the first chain ends. The spare slot is slot 63 for an even young slot and the next slot for an odd one, so that slot 63 also holds chain tokens.

In token order, the chain slots beside each other in the store wake together, and the first and last tokens of each chain (slots 0 to 3 and 60 to 63) leave while P's token 2 is not yet ready or has already left. The sweep is therefore run a second time with each chain's tokens parked in a random order of its slots and with the other choice of spare slot. The chain slots met at a pick are then spread over the whole store, so pairs of chain slots far apart (lower slot older) are contested as well as pairs with the young slot.

The stimulus assumes that the store writes the lowest free slot, as the RTL does. Otherwise the check still holds but meets other pairs.

The pins show the order of the issue register, not the picks. With one slice busy and ``mem_req_ready`` high, ``mem_req`` follows that order. By the specification's wake loop, a slot is a candidate from the cycle after its predecessor issues, and it enters the issue register three edges after its pick, so at most two other issues of the slice fall between a pick and its issue. The bench therefore requires, for every pair of parked requests of an event, that an older slot X leaves before a younger slot A whenever three or more issues of the slice fall between the issue of X's predecessor and the issue of A. Age is the order of parking. The figure ``slot_pairs_contested`` counts chain slots that left at least five cycles after P's token 1 and before P's token 2, that is, picks made while P's token 2 was ready. Every event must have at least one.

A pair (older X, younger A) counts as met when X left first and A was already a candidate at X's pick, that is, three or more issues fall between the issue of A's predecessor and the issue of X. P's token 2 counts as woken by its token 1. ``slot_age_pairs_min`` is the lowest count of met ordered pairs over the four slices, out of 4,032. A pair that is met is not always checked in both directions. An age bit that wrongly favours the younger slot A is seen only when X had waited three issues before A left, and chain slots are mostly picked in the cycle after their wake. The long wait is that of P's token 2, which is always the younger slot.

The sweep also holds a ready slot through many picks, so it shows a slot that loses its ready flag when another slot is picked.

Later writes
~~~~~~~~~~~~

A pick sees at most two candidates in these events. A replay wins the issue register over an arrival, unless the arrival lost to a replay at the last issue, and each issue wakes at most one slot, so the wake loop keeps four lines running. A further line starts only in a gap of the loop, such as the one that P's token 2 leaves by becoming ready one cycle late. We tried events of 16 chains of four tokens, parked in slot order with the tokens shuffled over the slots and all started together, on a scratch build that printed the store's picks. Each of the 1,024 picks of 16 such events had exactly one candidate. In the sweep, P's token 2 is also the last request written before every pick that it meets. An age bit that is right after the write of either of its slots but goes wrong at a later write of a third slot is therefore never read at a pick, which is how slice mutant 13 survived.

The third pass of ``slot_age`` repeats the shuffled event with four more tokens on each chain (late tokens), which park while the chains run:

- The first late token is sent between P's token 2 and the last chain's token 0. It is written one cycle after P's token 2, and the chain's token 0 still reaches the gap that P's token 2 leaves. Every later pick therefore meets P's token 2 after a later write.
- The other 15 are sent in random order, one every other cycle, once the last chain's token 0 has issued. They take the slots that the chains have left, which free up faster, so none is retried.
- Each chain's first late token meets P's token 2 as the younger slot and then waits beside older chain slots.

Each young slot from 0 to 62 is taken in two slices, the even ones in slices 0 and 2 and the odd ones in slices 1 and 3 (126 events). The pass applies the sweep's order check to every pair of parked requests, in parking order, and fails when a late token arrives after its predecessor has left. A request parked after the fill is written 7 cycles after it is accepted, into the lowest slot whose request entered the issue register (3 cycles before its memory request) by then. The bench takes the slots of these requests from that rule, and in the scratch build it gave the slot that the store wrote for all 2,142 of them in the 126 events. A pair counts as met after a later write when it is met as in the sweep and a request parked after both was written before the older slot's pick, which is made 6 cycles before the older slot's memory request. Every event must meet at least 48 such pairs, and the RTL meets 57 to 61. ``slot_age_late_pairs_min`` is the lowest count of ordered slot pairs met after a later write over the four slices (1,820 of 4,032 with seed 1).

With the pass (commit 1927b9b), all 12 runs of ``scripts/run_bench.sh`` pass. ``slot_age`` also passes with the simulator's seeds 1 to 5 and registers started at all ones, and with ``+seed=2`` to ``+seed=4``. The sweep's figures are unchanged (29,232 and 3,941), because the pass runs after it. The pass adds about 2.5 seconds to ``slot_age``. Over five alternating runs on a shared machine the fastest took 8.7 seconds before the pass and 11.3 seconds with it. The pass runs in a process of its own, because the simulator compiles each process as one function, and within the main process the pass made the longest compile step of the build about three times as long. Built side by side on the same machine, the bench took about 20 minutes to build both before the pass and with it.

Running the bench
-----------------

``scripts/run_bench.sh`` builds the bench with the two-state simulator (two build jobs) into ``build/bench`` (or ``$BENCH_OUT``) and runs every run with ``+period_ns=1.111``, printing the verdict, run time and figures of each. A run passes when its last line other than the simulator's own closing lines is ``BENCH PASS`` and no ``BENCH FAIL`` or error was printed. ``--no-build`` reuses the last build, and further arguments replace the list of runs (for example ``scripts/run_bench.sh --no-build "+test=random +seed=7"``).

Ingress testbench
-----------------

``tb/ght_ingress_tb.sv`` holds the two link ingresses and the four slice ports, wired as in ``ght_top``, with each slice replaced by a ready pattern (always, never, one cycle in M at phase P, or a random duty). It reaches the trade between the decode and hold registers at phases and streams that the top-level bench cannot set up from the pins. After the run's cycles the links stop and every slice becomes ready, so the drain delivers every request. It checks four rules:

- Every request reaches the slice that its line hashes to, exactly once and unchanged.
- Per link and slice, requests arrive in link order.
- A request on offer at a port with room is not withdrawn or changed unless it is taken.
- A request at the head of its link (or behind one older request for a blocked slice) is delivered within 6P + 8 cycles, where every open slice is ready once in any P cycles. The derivation is in the bench.

``scripts/ingress_bench.sh`` (``make ingress-bench``, and a CI part) runs 17,736 runs in about a minute on four jobs:

.. list-table::
   :header-rows: 1

   * - Case
     - Runs
     - Setting
   * - ping-pong
     - 128
     - slices 0 and 1 ready one cycle in four, one cycle apart, link 1 alternating between them
   * - blocked slice
     - 112
     - slice 1 never ready, link 1 flooding slice 0, link 0 mixing both, all four phases
   * - waiting request
     - 400
     - one request of link 0 waits at slice 1, 400 for slice 0 behind it
   * - short streams
     - 7,680
     - slice 1 never ready, short mixed streams on both links
   * - phase sweep
     - 9,216
     - phases of two slices, streams and start cycles
   * - random
     - 200
     - four slices at 5% to 90% duty, random streams

Release 1.3's ingress fails 2,873 of the 10,056 runs outside the short streams (offers withdrawn, waits over the bound). A copy of the present RTL whose trade ignores the hold register's slice fails the order rule in 787 runs.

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

``scripts/run_bench.sh`` runs every run with ``+trace`` and checks each trace that the bench passed. The check also flags a transfer from the discard of a reset through the third edge after its release. On the ``workload`` trace it also runs the negative test below and fails if the check misses any damage. The sign-off runs are the same runs without ``+trace``, which only adds printing.

Negative test
~~~~~~~~~~~~~

``--corrupt`` damages a good trace before the check, and ``scripts/run_bench.sh`` applies each damage to the ``workload`` trace of every build. Each was caught:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Damage
     - First messages
   * - ``swap``: two memory requests of one line exchange places
     - ``order: source 2 line 2ccdfb9b8 token 1 issued, 0 expected``
   * - ``drop``: one response removed
     - ``tag 1/001 sent while unanswered``; ``bench counts 32671 answered, the model counts 32670``
   * - ``retry``: one issued request loses its memory request and completion and is answered RETRY
     - ``bench counts 32671 okay, the model counts 32670``; ``bench counts 0 retry, the model counts 1``

Results
-------

Results against the RTL, with the two-state simulator (version in ``tools/README.rst``) at ``+period_ns=1.111`` and ``TRACKED_LINES`` = 38. The build takes four to six minutes on two threads, and all runs together take 17 to 20 seconds with ``+trace`` (``slot_age`` 9.4 seconds of it without). The builds with the planted fault in ``bist`` took about 15 seconds for the twelve runs with ``+trace``, 8 of them in ``slot_age``. Every run also passes the model check.

.. list-table::
   :header-rows: 1
   :widths: 22 12 10 56

   * - Run
     - Result
     - Time (s)
     - Notes
   * - ``workload``
     - pass
     - 2.5
     - lowest window 994 memory requests per 1,000 cycles (windows 995, 994, 997, 996), no retry
   * - ``latency``
     - pass
     - 0.3
     - 10 cycles; token t+1 one cycle behind token t leaves one cycle after it, at 10 cycles, for t of 0 and 3 on either link; parked successor exactly 4 cycles behind in every slice; each link takes 79 requests with ``mem_req_ready`` low, back to back and spaced
   * - ``order_busy``
     - pass
     - 0.7
     - oldest-first check applied at 16 of 48 points (also with ``+seed=2``); in slice 0, P's token 2 left 4 4 4 4 4 6 2 3 4 6 6 7 cycles after its token 1 over offsets 0 to 11
   * - ``last_free``
     - pass
     - 0.4
     -
   * - ``reserve``
     - pass
     - 0.5
     - token 0 with 34 of 38 entries taken in 10 cycles; overrun token 0 retried once and issued after one sequence closed; all 38 entries of every slice taken and reused with no retry
   * - ``stale``
     - pass
     - 0.2
     - window of 127: 64 parked, 63 RETRY, token 128 ahead ERROR
   * - ``reset_core``
     - pass
     - 0.3
     - both requests taken at the fourth edge after release; 3 and 6 cycles with transfers at the first three edges of the two resets
   * - ``reset_apb_tap``
     - pass
     - 0.6
     - access started right after ``presetn`` answered without error
   * - ``bist``
     - pass
     - 1.1
     - no run from an update with 0 or from Pause-DR; hold from 13 cycles after Update-DR; done not yet captured at 1,274 cycles after the run started, captured at 1,364, deadline capture at 1,454; traffic drained at 12,153 ns; with the fault from 15,000 ns, ``BIST_STATUS`` 1133 (done, fail, macro 6, address 17), then 0 after ``rst_n``
   * - ``cpl_drop``
     - pass
     - 0.4
     - 26 of 40 lines moved by ``HASH`` = 9; 128 memory requests per slice with completions held, every pending index used; 8 ``HASH`` writes with an entry held refused
   * - ``random +seed=1``
     - pass
     - 1.4
     - 8,536 requests, 931 RETRY (all for slots), all explained by the model
   * - ``slot_age``
     - pass
     - 9.6
     - 504 events, 29,232 picks of a chain slot beside the young slot (58 per event on average); 3,941 to 3,947 ordered slot pairs met per slice

The coverage figure below was measured before the model cases were added. All runs together covered 97.9% of the RTL's line and branch points as the two-state simulator counts line coverage. The BIST controller (93%, its failure paths), the APB registers (94%) and the TAP (97%) were the least covered. The sign-off's coverage check on the bench with the planted fault gives 99.7% of lines (681 of 683) and 98.7% of branches (367 of 372) at the top, and 100% of both in the slice.

Earlier failures
~~~~~~~~~~~~~~~~

The first version of the bench failed two runs. Both pass now, one through a change of the check and one through an RTL fix.

``reset_core`` judged the ports from the third rising edge at which ``rst_n`` was sampled low. The ports were still active there and low from the next edge::

   cycle 865: port active 2 cycles into reset: req_ready 11 cpl_ready 1 rsp_valid 10 mem_valid 1
   BENCH FAIL: cycle 866: ports active in 1 checked cycles of reset or BIST hold

The interface now states that the core follows ``rst_n`` after its third sampling edge, in both directions. The bench judges the ports from the fourth edge, discards the transfers at the first three, and requires the readies and both requests of the first cycle at the fourth edge after release, which the RTL meets exactly.

``reset_apb_tap`` found the first APB access after a ``presetn`` reset alone answered with ``pslverr`` and zero data::

   TRACE 4679 APB R 004 abandoned
   TRACE 4769 APB R 000 00000000 1 quiet=0
   TRACE 4850 APB R 000 47540100 0 quiet=0

The APB side now keeps its view of the core state through ``presetn``. The bench starts the first access in the first cycle after the reset, one ``pclk`` cycle earlier than before, and it is answered normally::

   TRACE 5083 APB R 004 abandoned
   TRACE 5236 APB R 000 47540100 0 quiet=0

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``reset_core``
     - fail, ports active at the third edge of the reset
     - pass
   * - ``reset_apb_tap``
     - fail, first access after ``presetn`` refused
     - pass

Mutation check
~~~~~~~~~~~~~~

The sign-off mutation check drew 30 mutants over all modules (26 must be caught) and 20 in control logic (14 must be caught). The first run of the bench above, without the four new checks, caught 25 of 30 and 17 of 20. The survivors and the checks that now catch them:

.. list-table::
   :header-rows: 1
   :widths: 8 44 24 24

   * - Mutant
     - Change
     - Before
     - After
   * - 1, 27
     - ``u_slice2.u_store.ready``: a ready slot that loses a pick is no longer kept ready
     - survived
     - caught by ``slot_age`` (P's token 2 never leaves)
   * - 22
     - ``u_slice3`` age bit of slots 27 and 49 stuck at "27 older"
     - survived
     - caught by ``slot_age`` (younger slot 27 left first)
   * - 24
     - ``u_slice2`` age bit of slots 55 and 57 not cleared when slot 55 is written
     - survived
     - caught by ``slot_age`` (younger slot 55 left first)
   * - 25
     - ``u_slice2`` tag entry 37 loads its key in every cycle
     - survived
     - caught by ``reserve`` (``entry_reuse``, token 2 answered RETRY)
   * - 93
     - ``u_ingress1`` data high collar reads in every BIST cycle
     - survived
     - survives, equivalent at the ports (below)
   * - 94
     - ``u_tap``: BIST can start outside Update-DR
     - survived
     - caught by ``bist`` (``BIST_STATUS`` 0004 after an update with 0)
   * - 102
     - ``u_ingress1`` no longer reads ahead while its decode register is held
     - survived
     - caught by ``latency`` (link 1 takes one request fewer when spaced)

Each survivor was run again on a build of the new bench with the sign-off mutant netlist, and each of the seven is caught in the named run. The same build passes those runs with no mutant, and mutants 0, 9 and 99 are still caught. The counts are therefore 30 of 30 and 19 of 20. The whole check on the bench with the planted fault in ``bist`` (``signoff run signoff/ght_top.toml --only lock,design,bench,coverage,mutants``) gives the same counts, with mutant 93 the one survivor. None of the top's mutants is caught by the planted fault.

Mutant 93 cannot be seen at the ports. The collar's read enable in BIST only drives the macro read and the collar's compare. With it stuck at 1 the collar also reads in the write cycles of the march, from the address being written, and its fail flag can then rise in the cycle that lines up with that write. The controller records a failure only when its own compare pipeline marks the cycle as a read, and its registered fail vector is not sticky, so these flags are never recorded. In the read cycles the collar reads and loads its expected bit exactly as before. Reads do not change the macro contents, and after the run only ``rst_n`` releases the hold and empties the FIFO, whose every later word is read before it is used. ``BIST_STATUS`` and every port therefore keep their values.

Slice-level mutation check
~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice-level check mutates the slice netlist of all four slices at once and runs it through this bench. Its first run caught 25 of 30 mutants over all modules (26 needed) and 18 of 20 in control logic. New checks catch four of the seven survivors (7 and 104 through the planted fault of ``bist``), two are equivalent at the ports, and one still survives:

.. list-table::
   :header-rows: 1
   :widths: 8 44 24 24

   * - Mutant
     - Change
     - Before
     - After
   * - 29
     - every pending allocation also marks entry 56 busy
     - survived
     - caught by ``cpl_drop`` (``pending_capacity``, 127 memory requests in slice 1)
   * - 13
     - age bit of slots 2 and 31 reads "2 older" only after a write of slot 31, and "31 older" after any other write
     - survived
     - caught by ``slot_age`` (pass with later writes, younger slot 31 left before older slot 2), in an RTL copy and in the sign-off of run 16
   * - 27
     - slot 59 always counts as older than slot 3 at slot 3's pick
     - survived
     - caught by ``slot_age`` (shuffled pass, a memory request that matches no waiting request)
   * - 6
     - tag entry 37 loads its key at the falling edge of ``clk``
     - survived
     - equivalent in simulation (below)
   * - 7
     - the slice collars never read during BIST
     - survived (also in the whole run of run 13)
     - caught by ``bist`` with the planted fault (``BIST_STATUS`` 0001, expected 1133)
   * - 104
     - the reorder header collar never reads during BIST
     - survived (also in the whole run of run 13)
     - caught by ``bist`` with the planted fault (``BIST_STATUS`` 0001, expected 1133)
   * - 95
     - the pick register loads in every cycle in which it is free, also when no slot is a candidate
     - survived
     - equivalent (below)

Mutant 29 leaves a slice 127 pending entries, and index 56 is never given out. Normal traffic keeps about ten requests pending per slice, so only ``pending_capacity`` reaches the full table. Mutant 27 needs slots 3 and 59 to be candidates at one pick with slot 3 older. In token order they hold tokens of different ranks and never wake together, and slot 3 holds a first token that leaves before P's token 2 is ready. The shuffled pass of ``slot_age`` meets the pair, and since slot 3 then blocks slot 59 while slot 59 blocks slot 3, the pick takes no valid slot and replays a stale one.

Mutant 13 needs slots 2 and 31 at one pick, with slot 2 the older and a third slot written after the last write of slot 31. The sweep never reads the bit in that state. Slot 31 meets chain slot 2 there only as the young slot, which is the last slot written, and as chain slots the two are seldom candidates together (see Later writes). The pass with later writes writes a late token right after P's token 2. With slot 31 young, the pick then takes slot 31 ahead of chain slot 2 when slot 2 is woken while P's token 2 waits, and since the wake loop is full, three issues lie between slot 2's predecessor and slot 31.

Each survivor was run again on a build of the new bench with the mutated slice netlist (seed 1, registers started at random values, ``+period_ns=1.111``). The same build passes ``cpl_drop`` and ``slot_age`` with no mutant, and mutant 12 is still caught by ``slot_age``:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Run
     - Result
     - Time (s)
   * - 29
     - ``cpl_drop``
     - ``slice 1: 127 memory requests with completions held, 128 expected``
     - 0.3
   * - 27
     - ``slot_age``
     - ``memory request matches no waiting request`` at cycle 25,602
     - 5.5
   * - 13
     - ``slot_age``
     - pass
     - 9.4
   * - 12
     - ``slot_age``
     - ``younger ... left before older`` at cycle 7,719
     - 1.4

The slice-level counts were therefore 27 of 30 over all modules and 18 of 20 in control logic, as the whole run of run 13 then gave, with 7 and 104 among its survivors. With the planted fault in ``bist``, the whole check was run again (``signoff run signoff/ght_slice.toml --only lock,design,bench,coverage,mutants``), and every run passed with no mutant on:

.. list-table::
   :header-rows: 1

   * - Draw
     - Needed
     - Run 13
     - ``bist`` with the planted fault
     - ``slot_age`` with later writes (run 16)
   * - all modules
     - 26 of 30
     - 27 of 30 (survivors 6, 7, 13)
     - 28 of 30 (survivors 6, 13)
     - 29 of 30 (survivor 6)
   * - control logic
     - 14 of 20
     - 18 of 20 (survivors 95, 104)
     - 19 of 20 (survivor 95)
     - 19 of 20 (survivor 95)

The whole slice sign-off of run 16, with the pass with later writes, catches mutant 13 in ``slot_age`` and counts 29 of 30 over all modules (survivor 6) and 19 of 20 in control logic (survivor 95). Before that run we wrote mutant 13 into a copy of the RTL outside the repository, changing the age update of pair (2, 31) alone (``first_older <= write_slot[second]`` under a generate condition on the pair), and three more age faults in the same way. Each copy was built with the bench before the pass (c394bdb) and with it (1927b9b), and run as ``scripts/run_bench.sh --no-build +test=slot_age`` (seed 1, ``+period_ns=1.111``, with ``+trace``):

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Fault
     - Before the pass
     - With the pass
   * - 13, pair (2, 31) takes the write of slot 31 at every write
     - pass, with the figures of the fault-free bench (11.0 s)
     - ``slice 1 slot 31, late writes: younger slot 31 ... token 2 ... left before older slot 2 ... token 14`` at cycle 115,989
   * - pair (27, 35) stuck at 0 (slot 35 older)
     - ``slice 0 slot 35: younger ... token 2 ... left before older ... token 7`` at cycle 7,719
     - the same, in the sweep
   * - pair (16, 35) inverted at its output
     - ``slice 0 slot 16: younger ... token 2 ... left before older ... token 9`` at cycle 3,808
     - the same, in the sweep
   * - pair (7, 20) inverted at its output
     - ``slice 0 slot 7: younger ... token 2 ... left before older ... token 5`` at cycle 1,954
     - the same, in the sweep

With the pass, mutant 13 also fails with ``+seed=2``, ``+seed=3`` and ``+seed=4`` (cycles 115,954, 115,963 and 115,975, each in slice 1). The other three faults fail in the sweep, which runs first. On a scratch build that skipped the sweep, the pass alone caught mutant 13 and the fault of pair (27, 35) in both of its events with young slot 31 or 35 (slices 1 and 3), and the faults of pairs (16, 35) and (7, 20) in all four slices. There, with young slot 31 in all four slices, it caught mutant 13 in 46 of 48 events over seeds 2 to 13.

Mutant 6 inverts the clock of the gate in front of the key register of tag entry 37, so the key loads half a cycle early, in the middle of the cycle in which the entry is captured. The gate's enable and the key's inputs come from slice registers, so both are settled by then and the register takes the same value as at the rising edge. The key is written only into the lowest free entry, and every lookup is qualified by the entry's valid flag, which still rises at the next rising edge. No lookup therefore sees the early key. The change is a half-cycle timing path, which static timing of the netlist checks and a zero-delay simulation cannot.

Mutants 7 and 104 stop the reads of March C- in every slice collar (7) or in the reorder header collar (104). A collar raises its fail flag only on a read whose data differ from the expected bit, so with fault-free macros ``BIST_STATUS`` reads done and pass either way, and no port differs. The planted fault was first tried in a run of its own (``bist_fault``), which caught both mutants written into the RTL by hand. The sign-off takes at most 12 bench runs and the bench already had 12, so that run stood in ``scripts/run_bench.sh`` only and the sign-off still counted 7 and 104 as survivors. The fault is now the second half of ``bist`` (see Planted fault): bit 3 of address 17 of slice 0's reorder header register file stuck at 1 from 15,000 ns, with ``BIST_STATUS`` 1133 expected (done, fail, macro 6, address 17). In the sign-off's mutant runs both mutants fail there::

   BIST_STATUS 0001 with the fault planted in macro 6 address 17
   BENCH FAIL: cycle 15572: BIST_STATUS 0001 with a planted fault, expected 1133 (done, fail, macro 6, address 17)

The separate run and its bench case were removed.

Mutant 95 loads the pick register with slot 0 when no slot is a candidate, in a cycle in which the register is free. The pick valid flag is loaded under the same condition and falls in that cycle, and the pick slot is used only by the read stage and as the macros' read address, both enabled by the read load, which needs the valid flag. The next load with a candidate writes the right slot before it is used, so the mutant is equivalent.

Release 1.1
-----------

Release 1.1 gates the six ``clk`` handshake outputs with ``rst_n`` and ``pready`` with ``presetn`` (Functional ECO 1). Its bench was the bench of release 1.0 with ``eco/eco1/bench.patch`` applied, in the ECO's copy of the sources. In this checkout ``tb/`` carries the patch, so the committed bench is that bench. The list of runs is unchanged. The changes:

- While ``rst_n`` is low, every core sample checks that no transfer takes place at the ports and that the six outputs are low, and reports the ``clk`` edges since the fall. While ``presetn`` is low, every APB sample checks that ``pready`` is low. Both are also checked once at 0.1 ns, before the first clock edge. Handshakes at power-up are now checked like those of any other reset, where the bench of release 1.0 only counts them.
- ``reset_core`` keeps its first reset in mid-traffic. Before the second, it drains the tracker and holds a response on each link and one memory request, with no completion on offer, until all six outputs are high. ``rst_n`` then falls, two requests are offered at the first edges of the reset, and the run counts the cycles in which an offer was refused (``reset_edge_offers``). It fails if there were none, because with the ports gated no transfer can meet those edges.
- ``reset_apb_tap`` adds a second ``presetn`` pulse that falls while ``pready`` is high, one edge before the access would complete. The access must be abandoned. After each pulse the first access after the APB logic has left its reset must complete normally.
- The release checks and the BIST hold checks are unchanged.

With the patched RTL, all 12 runs passed from a start at zero and from random register states with the simulator's seeds 1, 2 and 3, in the two-state simulator. The random starts come from run-time options of the simulator, which ``design.json`` does not carry, so the sign-off's bench check runs from zero and its netlist runs (``gatesim``) from its own random starts. On release 1.0's RTL the patched bench fails ``reset_core`` and ``reset_apb_tap`` from a zero start, and all 12 runs at cycle 0 from each of the three random starts:

.. code-block:: text

   BENCH FAIL: cycle 840: transfer with rst_n low, 0 clk edges after it fell: link 0 request link 0 response link 1 request memory request completion
   BENCH FAIL: cycle 5353: pready high with presetn low, 0 pclk edges after it fell
   BENCH FAIL: cycle 0: high with rst_n low, 0 clk edges after it fell: link0_req_ready link1_req_ready link0_rsp_valid

The sign-off's mutants are drawn from the patched copy as a whole, so they may not include an ungated output. We therefore planted one by hand (``eco/eco1/faults/ungated_link1_rsp_valid.patch`` in release 1.1, applied after ``rtl.patch``). ``reset_core`` fails on it and the other 11 runs pass:

.. code-block:: text

   BENCH FAIL: cycle 841: transfer with rst_n low, 1 clk edges after it fell: link 1 response

With ``+seed=3`` the first reset does not see it, and the second, with every output held high, does (``high with rst_n low, 0 clk edges after it fell: link1_rsp_valid`` at cycle 2,652). In this checkout the planted output is ``tests/cases/ungated_link1_rsp_valid.patch``, a ``[[fault]]`` of ``signoff/ght_top.toml`` with ``fails = "bench"``, so every whole sign-off of the top plants it and expects the bench to fail. The bench of release 1.0 passes on release 1.0 and fails on the patched RTL with ``no transfer met the first edges of a reset``, which is why that check became the count of refused offers.

Not simulated: a reset port falling just before or just after a rising clock edge or rising in mid-cycle (the bench drives on falling edges), short reset pulses, a ``rst_n`` fall during a BIST hold, and scan. These cases are worked through in the ECO note (Functional ECO 1, section Cases), and the timing of the arcs is checked by ``make reset-arcs``. Each output is held high at a reset fall in one place only: the second reset of ``reset_core`` for the six ``clk`` outputs and the second pulse of ``reset_apb_tap`` for ``pready``.

Limits
------

- The sign-off's bench plants a single fault (macro 6, address 17, bit 3 stuck at 1). Other macro numbers and addresses in ``BIST_STATUS`` are checked only by ``scripts/bist_sim.sh``.
- ``TEST_MODE`` is set and cleared while idle only, so its effect on the reset synchronizers is not exercised.
- The interface says that a transfer at the two edges before the third edge of a reset is discarded. The RTL also takes transfers at the third edge, since its outputs fall after it, and the bench discards those too.
- The BIST run length is bounded only to 1,436 cycles through the TAP (see BIST run length).
- The pins cannot tell whether a pair in the oldest-first sweep was ordered by age at the pick or by the replay going ahead of an in-order request. The check holds under both rules and fails for a pick by index or wake order.
- ``slot_age`` never makes slot 63 the young slot, and slot 62 never meets slot 63 as the younger slot, since slot 63 is then always the spare. Within one event the young slot does not meet the spare slot, the first chain slots woken before P's token 2 is ready, or the chain slots that leave after the first chain ends. Pairs of chain slots are met only with the lower slot older, and an age fault that favours the younger of two chain slots is seen only when the older one had waited. 3,941 to 3,947 of the 4,032 ordered pairs are met per slice. The pass with later writes takes each young slot in two slices only and meets 1,814 to 1,887 ordered pairs per slice after a later write (seeds 1 to 4), so a fault like mutant 13 in one slice is caught only for the young slots of that slice, and no pick ever has more than two candidates.
- The ingress capacity is checked for equality between links and spacings and against the 64 requests of the buffer. The interface does not state the full count (79 here).
- The rate is measured with seed 1 in the sign-off. Over seeds 1 to 16 the lowest window of ``workload`` gives 991 to 994 (run 19).
- Counter saturation at 0xFFFFFFFF is not reached.
- The run at 24 and 40 entries needs a build with another ``TRACKED_LINES``. The bench reads E from ``CAPACITY`` and sizes its credits and the reserve test from it.
