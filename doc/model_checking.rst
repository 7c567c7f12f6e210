Model checking of the ordering protocol
=======================================

The ordering and replay rules of the slice (Gloxinia-HT specification, sections Slice data flow and Ordering rule) are checked with two Murphi models before the slice RTL is written. ``model/ght_messages.m`` models the messages between the requesters and one slice, with each slice action taken in one step. ``model/ght_pipeline.m`` models the slice clock by clock, from the input register to the issue register, with the tag table, the reorder store and the wake path. Both are checked by Rumur, an explicit-state model checker for Murphi.

Running the models
------------------

Rumur comes from the Debian package ``rumur`` (``apt-get install -y rumur``). ``make model`` translates each model with four threads, compiles the checker with ``cc -std=c11 -O2 -mcx16`` and runs it in ``build/model/`` with a limit of 300 s. The target fails on a failed invariant or assertion, a cover property that is never reached, a deadlock or the time limit, and each log is kept in ``build/model/NAME.log``. ``make model-mutants`` rebuilds the models with the seeded bugs listed below, and passes only if every mutant fails with its own message.

Message model
-------------

Three ordering streams share one slice: (source 0, line A), (source 0, line B) and (source 1, line A). That is the smallest set in which a third open sequence meets a two-entry tag table. Each requester starts a sequence at token 0, adds one per request modulo the token space, and chooses freely when to set ``last``. It names every request by its own tag and matches responses by that tag. Two links deliver requests in any order. The slice decides each arrival in one step (issue, park, RETRY or ERROR) by the outcome table of the Gloxinia-HT interface, section Ordering rule. A parked request replays in a later step once it is ready.

Issue is the commit point. It checks the order, takes a pending entry, moves the next expected token or frees the entry on ``last``, and wakes the slot holding the next token. The channel completes pending entries in any order. Responses are handed to the requester as they are made, because the response paths reorder freely and the requester may always wait, so a separate response channel adds no behaviour.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Model
     - Design
   * - token width
     - 3 bits (1 to 3 ahead early, 4 to 7 ahead stale)
     - 8 bits
   * - unanswered requests per (source, line)
     - 4 on stream 0, 1 on streams 1 and 2
     - 128
   * - sequence length
     - any on stream 0, at most 2 on streams 1 and 2
     - any
   * - tag entries
     - 2, 1 kept for in-order token 0
     - ``TRACKED_LINES``, 4 kept
   * - reorder slots
     - 2
     - 64
   * - pending entries
     - 2
     - 128
   * - requests in flight per link
     - 1
     - 64 per ingress buffer
   * - credits
     - 1 per source, 2 in all
     - at most ``TRACKED_LINES`` in all

The model checks the following:

- Each issue carries the token that a reference counter per stream expects.
- Each response matches an outstanding request in tag, token and ``last``, and no request within the window is answered with ERROR.
- Each outstanding request is held exactly once, on a link, in a slot or in a pending entry.
- An in-order token 0 is never retried for lack of an entry.
- A slot whose token equals its entry's next expected token is ready.
- Each stream holds at most one entry, each slot belongs to a valid entry of its stream, and entries in use never exceed open multi-request sequences.
- When every requester is idle, no entry, slot or pending entry is held.
- With the links and the pending table empty, each stream with parked requests has a ready slot or a request to send again. Rumur's deadlock detection runs as well.

Cover properties show that a request parks and becomes ready, that every slot and entry is in use at once, that a token three ahead parks, and that a sequence runs through the token wrap.

The model leaves out the pipeline timing (the pipeline model covers it), stale and duplicate tokens from a faulty requester (reached only in a mutant), link errors, resets and BIST, the four slices and their arbitration, the counters, and data beyond tag, token and ``last``. With one request per link, two requests cannot be held back at once. Streams 1 and 2 keep one request outstanding and run sequences of at most two requests, so the token wrap and deep parking are checked on stream 0 only.

Pipeline model
--------------

One rule firing is one rising edge of ``clk``. Every register is computed from the state before the edge, and the downstream ready of the issue register and the arrivals are free inputs.

.. list-table::
   :header-rows: 1

   * - Register
     - Loaded with
     - Holds while
   * - input register
     - one arrival per cycle, any line, any token not yet sent
     - the decision register holds
   * - decision register
     - lookup result (in order, early or RETRY) with its entry
     - an in-order request finds the issue register full or a replay in the read register
   * - issue register
     - the replay if there is one, else the in-order decision (the commit)
     - downstream ready is low
   * - wake register
     - (entry, t+1) at each commit of a tracked request without ``last``
     - never, it lasts one cycle
   * - pick register
     - oldest slot that is ready or matches the wake compare
     - it is valid and the read register cannot move
   * - read register
     - the picked slot, which is freed on this edge
     - the issue register is full

The tag table holds valid, line and next expected token per entry. Each slot holds its request, its entry and a ready bit, and the age order is the upper triangle of an age matrix. The model has 3 lines, sequences of 1 to 3 requests (tokens 0 to 2), 2 tag entries with 1 kept for in-order token 0, 3 slots and 2 credits for open multi-request sequences. The two-line case of review finding R2 is contained in it, with the third line idle.

The model checks the following:

- Each commit carries the token that a reference counter per line expects (order at the issue register, R1).
- A slot whose token equals its entry's next expected token is ready, or its wake compare is in the current cycle (R1).
- A request looked up while its predecessor is in the decision register in order is decided in order (R4).
- Each entry has at most one ready slot, each line at most one entry, each slot a valid entry of its line, and no entry belongs to a line without an open sequence (R2).
- When the pipeline is empty and every line is idle, every entry and slot is free (R2).
- With the pipeline empty, each line with parked requests has a ready slot or a request still to arrive.
- From every state, a state with every line idle and the pipeline empty can be reached (Rumur liveness).
- An in-order token 0 is never retried for lack of an entry.

Cover properties show a successor in order through the bypass, a replay and an in-order arrival competing for the issue register, a replay held while the issue register is full, and an early miss retried to keep the reserve.

The model leaves out stale tokens and the token wrap (the message model covers them), the pending table, completions and responses, the ingress path, the slice port and its skid buffers, and data. The choice between two ready slots by age was not reached (see Findings).

Results
-------

These runs used four threads on a machine running other jobs.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``ght_messages``
     - 2,025,616
     - 7,691,786
     - 51 s to 57 s
     - no error, 4 covers reached
   * - ``ght_pipeline``
     - 135,674
     - 788,380
     - 10 s to 11 s
     - no error, 4 covers reached, liveness proved

A build of the message model with two requests per link, and a Rumur liveness property (every state can drain) in place of the last two checks in its list, explored 8,355,862 states without error. It took 433 s, of which 330 s went to the liveness proof, so the shipped model holds one request per link and uses the invariant form.

Seeded bugs
-----------

Each mutant changes one setting at the head of its model. ``make model-mutants`` runs them all on one thread, so the search is breadth first and each gives its shortest counterexample. The states are those explored up to the first error.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Failed check
     - States
   * - ``mutant_no_credits``
     - requesters open sequences without credits
     - in-order token 0 retried for lack of an entry
     - 1,332
   * - ``mutant_wide_window``
     - stream 0 keeps 5 requests unanswered with a 3-bit token
     - ERROR for a request within the window
     - 3,410
   * - ``mutant_no_forwarding``
     - lookup does not see the decision register
     - successor right behind its predecessor not in order
     - 454
   * - ``mutant_no_write_ready``
     - slots are written not ready
     - expected token is ready or being woken
     - 66,500
   * - ``mutant_wake_on_last``
     - a ``last`` commit wakes (entry, t+1), and an entry freed by a commit can be allocated on the same edge
     - order broken at the issue register
     - 75,595

The counterexamples were as follows.

- No credits. (source 0, line A) sends token 0, which stays on link 0, and token 1, which misses, takes an entry and parks. (source 0, line B) sends token 0 without ``last``, which takes the second entry. (source 1, line A) then opens a third sequence, and its in-order token 0 gets RETRY.
- Wide window. Stream 0 sends tokens 0 to 4. Token 0 stays on link 0, tokens 1 and 2 park, and token 3 gets RETRY for lack of a slot and stays unanswered. Token 4 arrives 4 ahead of the next expected token 0 and is answered with ERROR.
- No forwarding. A line sends tokens 0 and 1 on consecutive cycles. Token 1 is looked up while token 0 is in the decision register, sees next expected 0 and is decided early.
- No write-ready. A line of three requests sends token 1 first, which takes an entry and parks, then token 0, which issues and wakes token 1. Token 2 arrives while token 1 is in the read register and is decided early. Token 1 commits, and the wake for token 2 compares while token 2 is still in the decision register. Token 2 is written not ready one edge later, and no later commit wakes it, so the line hangs.
- Wake on ``last`` with same-edge reuse. Line 0 sends tokens 0 and 1 (with ``last``) on consecutive cycles. Line 1's early token 2 is looked up in the cycle in which line 0's token 1 enters the issue register, and takes the entry that this commit frees. The commit wakes (entry, 2), and line 1's token 2 is written into its slot in the cycle of that compare, so it is written ready. It replays ahead of line 1's tokens 0 and 1. This is review finding R2.

Either half of the last mutant alone passed (137,768 states with wake on ``last`` only, 135,218 states with same-edge reuse only).

Findings
--------

- Credits are needed and are enough. With credits, entries in use never exceed the open multi-request sequences, so an in-order token 0 always finds an entry. Without them, a third open sequence on two entries is retried.
- The window of half the token space is tight. One more unanswered request turns a legal early request into a stale one. Retried requests count toward the window, as the interface note states, because the retried token 3 above is still unanswered when token 4 is sent.
- Completions return in any order, so the response to ``last`` can return before the responses to earlier requests of the same sequence. The model lets the requester then start the next sequence at token 0 while those responses are out. The tracker keeps order in that case, because its pending entries do not depend on the token, and the requester must match responses by its tag. The rule of the interface note (section Ordering rule) that a requester never keeps two unanswered requests with the same (source, line, token) is therefore stricter than the tracker needs, and the model does not rely on it.
- At the pipeline's timing, no wake on ``last`` and no reuse of an entry in the cycle it is freed each prevent R2 alone. Entries are allocated at the decision edge and a wake compares only in the cycle after its commit, so the two hazards meet only when both rules are broken. We keep both rules, since the margin that each leaves depends on these two timings.
- The model writes the next expected token at the commit edge, so the next lookup reads the issue register's effect from the table. RTL that writes the table one cycle after the commit must also forward from the issue register, as the specification states.
- A lookup does not see the pick and read registers. A successor that arrives while its predecessor replays therefore parks and relies on the ready-at-write rule, and that rule must include the wake compare of the same cycle.
- An entry never has more than one ready slot, so the age order never decides order within a line. With three lines, the pick never had two ready slots to choose from. By hand, that needs a wake while the pick and read registers both hold, with four lines parked. A four-line run was stopped after 29 million states without result, so oldest-first replay is left to the bench.
- By the stages of the specification (section Slice data flow), a replay enters the issue register on the third edge after its predecessor: compare in the cycle after the commit, then the pick register, the read register and the issue register. The interface note (section Latency and throughput) says that a parked request leaves at least four cycles after its predecessor. The order checks do not depend on this figure, but the two documents must agree before the bench measures it.

Decisions
---------

The specification left these points open, and the models take them as follows.

- An early miss and a token 0 without ``last`` take their entry at the decision edge, with next expected token 0. The commit of token 0 sets it to 1.
- An early decision counts the slot still owed to an early request in the decision register, and is retried if none is left.
- A slot is freed on the edge at which the macros are read, and is not written again on that edge.
- The input register holds while the decision register holds an in-order request.
- The pick register loads a new slot when it is empty, even while the read register holds.
- The requester's tag, not the token, identifies a response.

Bench cases
-----------

Each counterexample gives a case for the top-level testbench, driven and checked through the ports and registers. All requests of a case go to lines that map to one slice.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus and check
     - From
   * - ``credit_overrun``
     - Read E from ``CAPACITY.entries``. Open E multi-request sequences on one slice (token 0 without ``last``, later tokens held back), then send token 0 without ``last`` for a further line. It must get RETRY with zero data on its link's response port and must not appear on ``mem_req_``. Close one sequence, resend the request unchanged, and it must issue. ``RETRY_ENTRY_COUNT`` rises by one.
     - ``mutant_no_credits``
   * - ``window_boundary``
     - On one (source, line), hold token n back and send n+1 to n+127 (64 park, the rest get RETRY and are kept unanswered). Then, against the window rule, send a token 128 ahead. It must get ERROR and ``STALE_COUNT`` must rise by one. After token n, tokens n+1 to n+64 leave in order on ``mem_req_``.
     - ``mutant_wide_window``
   * - ``back_to_back_pair``
     - Tokens t and t+1 of one line on consecutive cycles, on one link and across both. Token t+1 leaves on ``mem_req_`` one cycle after token t, at 10 cycles.
     - ``mutant_no_forwarding``
   * - ``successor_behind_replay``
     - A line sends token 1, then token 0, then token 2 at 0 to 8 cycles after token 0, with ``mem_req_ready`` high and again high one cycle in four. ``mem_req_`` order must be 0, 1, 2, every request must be answered, and ``SLICE_STATUS`` must read zero after the drain.
     - ``mutant_no_write_ready``
   * - ``last_free_reuse``
     - E-5 entries held by parked lines. Line A sends tokens 0 and 1 (with ``last``) on consecutive cycles, and line B's early token 2 of a three-request sequence arrives at 0 to 9 cycles after line A's token 1, so that line B's early miss is accepted only once line A's entry is freed. Line B must leave in order 0, 1, 2, and ``SLICE_STATUS`` must read zero after the drain.
     - ``mutant_wake_on_last``
   * - ``last_response_first``
     - The channel controller model completes a three-request sequence in reverse order, so the response to ``last`` returns first. Every response must match its request by (source, tag), and the line's next sequence must issue in order.
     - finding on response order
   * - ``replay_oldest_first``
     - Four or more lines on one slice each park a request, with ``mem_req_ready`` low while their predecessors issue, so that several slots become ready together. After ready rises, the replays must leave in the order in which they parked.
     - cover not reached
   * - ``replay_latency``
     - A request parks, and its predecessor arrives later. Print the cycles between the two on ``mem_req_``, to be compared with the figure that the specification settles.
     - finding on replay latency
