Model checking of the ordering protocol
=======================================

The ordering and replay rules of the slice (Gloxinia-HT specification, sections Slice data flow and Ordering rule) are checked with two Murphi models. ``model/ght_messages.m`` models the messages between the requesters and one slice, with each slice action taken in one step. ``model/ght_pipeline.m`` models the slice RTL (``ght_slice``) clock by clock, from the input register to the issue register, with the tag table, the reorder store and the wake path. Both are checked by Rumur, an explicit-state model checker for Murphi.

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

One rule firing is one rising edge of ``clk``. Every register is computed from the state before the edge. The arrivals, ``mem_ready`` and the pending table's free flag are free inputs. The free flag can hold the issue register's input in any cycle, so the model covers every stall of the commit.

.. list-table::
   :header-rows: 1

   * - Register
     - Loaded with
     - Holds while
   * - input register (output of the input skid buffer)
     - one arrival per cycle, any line, any token not yet sent
     - the decision register holds
   * - decision register
     - lookup result (in order, early or RETRY) with its entry
     - an in-order request is not taken by the issue register
   * - issue register (skid buffer, output and spare)
     - the replay if there is one, unless an in-order decision lost to a replay at the last issue, else the in-order decision (the commit)
     - ``mem_ready`` is low, and the input is refused while the spare is full or no pending entry is free
   * - wake register
     - (entry, t+1) at each commit of a tracked request without ``last``
     - never, it lasts one cycle
   * - pick register
     - oldest slot that is ready or matches the wake compare
     - the read register holds
   * - read register
     - match fields and macro output of the picked slot
     - the replay register holds
   * - replay register
     - the read register
     - the replay is not taken by the issue register, because the issue register is full or an in-order decision goes first

A register records whether the last issue went to a replay while an in-order decision waited. While it is set, the waiting decision goes at the next issue, and the replay register holds, so the read and pick registers hold behind it. A commit enters the issue register, and on the same edge the tag table is written. A commit without ``last`` sets the entry's next expected token to t+1 and loads the wake register, and a commit with ``last`` frees the entry. A lookup in the cycle of a commit sees the old table. If the commit comes from an in-order request in the decision register, the lookup takes t+1 from the decision register instead (the bypass), and this happens only for a hit on the same entry. A replay commit has no bypass. Entries are allocated at the decision edge. A token 0 without ``last`` writes next expected 1 there, ahead of its commit, and an early miss writes 0.

A parked request is written into the lowest free slot on the edge after its decision. It is written ready if its token equals the table's next expected token in that cycle, or the next token of a replay of the same entry that commits on the write edge. A picked slot loses its ready bit and stays valid until its replay enters the issue register, where it is freed. Each slot holds its request, its entry and a ready bit, and the age order is the upper triangle of an age matrix.

The model has 3 lines, sequences of 1 to 3 requests (tokens 0 to 2), 2 tag entries with 1 kept for in-order token 0, 3 slots and 2 credits for open multi-request sequences. The two-line case of review finding R2 is contained in it, with the third line idle.

The model checks the following:

- Each commit carries the token that a reference counter per line expects (order at the issue register, R1).
- A slot whose token equals its entry's next expected token is ready, is matched by the wake compare in the current cycle, or is in the pick, read or replay register (R1).
- A slot in the pick, read or replay register is neither ready nor matched by the wake compare, so it cannot be picked twice.
- A request looked up while its predecessor is in the decision register in order is decided in order (R4). The bypass is used only on an edge at which the decision register commits.
- A replay enters the issue register no sooner than four edges after its predecessor. The model counts the edges since each line's last commit.
- An in-order decision loses the issue register to a replay at most once. The model records a loss until the decision leaves.
- Each entry has at most one slot that is ready or being replayed, each line at most one entry, each slot a valid entry of its line, and no entry belongs to a line without an open sequence (R2). A parked request reads a valid entry.
- When the pipeline is empty and every line is idle, every entry and slot is free (R2).
- With the pipeline empty, each line with parked requests has a ready slot or a request still to arrive.
- From every state, a state with every line idle and the pipeline empty can be reached (Rumur liveness).
- An in-order token 0 is never retried for lack of an entry.

Cover properties show a replay that enters the issue register exactly four edges after its predecessor, a successor in order through the bypass, a replay and an in-order arrival competing for the issue register, an in-order decision going first while a replay waits, a replay entering the issue register after an in-order decision went first, the replay and read registers held while the issue register's spare is full, and an early miss retried to keep the reserve.

The model leaves out stale tokens and the token wrap (the message model covers them), the pending table apart from its free flag, completions and responses, the ingress path, the slice port, the spare register of the input skid buffer, and data. RETRY decisions leave the decision register at once. In the RTL they wait for the response merge, which only delays later lookups, as a later arrival does. The RTL writes the key and next token of every captured request into the lowest free entry. The model writes only real allocations, because nothing reads a free entry, which the check on the parked request's entry confirms. The choice between two ready slots by age was not reached (see Findings).

Results
-------

These runs used four threads (run 23, commit 0110e71).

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
     - 42 s
     - no error, 4 covers reached
   * - ``ght_pipeline``
     - 563,804
     - 5,286,860
     - 73 s
     - no error, 7 covers reached, liveness proved

The pipeline time includes about 55 s for the liveness proof, which runs on one thread. With the replay always first, as the select was before release 1.3, the model had 513,518 states, and 343,238 without the edge count per line. A line with nothing parked and no early request in the decision register cannot replay within four edges, so its count is held at four, which keeps the count from multiplying the state space by seven.

A build of the message model with two requests per link, and a Rumur liveness property (every state can drain) in place of the last two checks in its list, explored 8,355,862 states without error. It took 433 s, of which 330 s went to the liveness proof, so the shipped model holds one request per link and uses the invariant form.

Seeded bugs
-----------

Each mutant changes one or more settings at the head of its model. ``make model-mutants`` runs them all on one thread, so the search is breadth first and each gives its shortest counterexample. The states are those explored up to the first error.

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
     - 2,658
   * - ``mutant_no_write_ready``
     - slots are written not ready
     - expected token is ready or being woken
     - 196,326
   * - ``mutant_replay_always_first``
     - the replay always wins the issue register
     - in-order decision lost to a replay twice
     - 358,500
   * - ``mutant_wake_on_last``
     - a ``last`` commit wakes (entry, t+1), an entry freed by a commit can be allocated on the same edge, and a slot write also counts the wake compare of its cycle
     - picked slot is neither ready nor woken
     - 99,343

The counterexamples were as follows.

- No credits. (source 0, line A) sends token 0, which stays on link 0, and token 1, which misses, takes an entry and parks. (source 0, line B) sends token 0 without ``last``, which takes the second entry. (source 1, line A) then opens a third sequence, and its in-order token 0 gets RETRY.
- Wide window. Stream 0 sends tokens 0 to 4. Token 0 stays on link 0, tokens 1 and 2 park, and token 3 gets RETRY for lack of a slot and stays unanswered. Token 4 arrives 4 ahead of the next expected token 0 and is answered with ERROR.
- No forwarding. A line sends tokens 0, 1 and 2 on consecutive cycles. Token 1 is in order from the table, because token 0 wrote next expected 1 at its decision. Token 2 is looked up while token 1 is in the decision register, sees next expected 1 and is decided early.
- No write-ready. A line of three requests sends token 1 first, which takes an entry and parks, then token 0, which issues and wakes token 1. Token 2 arrives while token 1 is in the replay register, and it is looked up in the cycle in which token 1 commits. Without a bypass from the replay register it sees next expected 1 and is decided early. The wake for token 2 compares while token 2 is still in the decision register, and token 2 is written not ready one edge later, so the line hangs.
- Replay always first. Line 1 parks token 1 and sends token 0, which issues and wakes token 1. Line 2 parks token 2 and sends token 1, which issues and wakes token 2. Line 0's token 0 then waits in order in the decision register while the issue register is full. Line 1's replay wins the next issue, and line 2's replay, right behind it in the replay register, wins the one after.
- Wake on ``last`` with same-edge reuse and ready on wake. Line 0 sends tokens 0 and 1 (with ``last``) on consecutive cycles. Line 1's early token 2 is looked up in the cycle in which line 0's token 1 enters the issue register, and takes the entry that this commit frees. The commit wakes (entry, 2) while line 1's token 2 is in the decision register, so it is written ready and picked at once. Line 1's tokens 0 and 1 then issue, and the commit of token 1 wakes the slot of token 2 a second time while it is in the read register. This is review finding R2.

Any two of the three changes of the last mutant passed (521,402 states with wake on ``last`` and same-edge reuse, 521,504 with wake on ``last`` and ready on wake, 512,966 with same-edge reuse and ready on wake).

Findings
--------

- Credits are needed and are enough. With credits, entries in use never exceed the open multi-request sequences, so an in-order token 0 always finds an entry. Without them, a third open sequence on two entries is retried.
- The window of half the token space is tight. One more unanswered request turns a legal early request into a stale one. Retried requests count toward the window, as the interface note states, because the retried token 3 above is still unanswered when token 4 is sent.
- Completions return in any order, so the response to ``last`` can return before the responses to earlier requests of the same sequence. The model lets the requester then start the next sequence at token 0 while those responses are out. The tracker keeps order in that case, because its pending entries do not depend on the token, and the requester must match responses by its tag. The rule of the interface note (section Ordering rule) that a requester never keeps two unanswered requests with the same (source, line, token) is therefore stricter than the tracker needs, and the model does not rely on it.
- The pipeline model follows the RTL's stages, and no check failed. We found no error in the RTL's ordering behaviour.
- An in-order decision and a waiting replay are never of the same line, because both would carry the entry's next expected token. Letting the decision go first therefore cannot reorder a line, and the order check held with the new select. The replay then waits one issue, so four edges after its predecessor is the least latency of a replay, which the interface note gives as such.
- A replay enters the issue register four edges after its predecessor: compare in the cycle after the commit, then the pick register, the read register, the replay register and the issue register. The model checks that no replay is sooner and reaches exactly four, which agrees with the interface note (section Latency and throughput) and the specification (section Slice data flow).
- The RTL writes the tag table on the commit edge, so a lookup in the next cycle reads the commit from the table. The bypass from the decision register covers the lookup in the cycle of the commit. The specification's rule that a lookup sees the issue register is therefore met through the table, with no bypass from the issue register. Because token 0 writes next expected 1 at its decision, the bypass is needed only from token 1 onward, and a successor of token t behind its predecessor exercises it only for t of 1 or more.
- A lookup does not see the pick, read and replay registers. A successor that arrives while its predecessor replays therefore parks and relies on the ready-at-write rule. The RTL reads the table for that rule in the cycle after the decision, which already holds a commit of the previous edge, and it also compares with a replay commit on the write edge. The second term is never needed, because a slot written on the commit edge is in place when the wake compares, but it does no harm.
- At the RTL's timing, the two rules of R2 (no wake on ``last``, no reuse of an entry in the cycle it is freed) have margin. The slot write reads the table rather than the wake register, and a slot of a reused entry is written one edge after the stale wake compares, so breaking both rules is harmless. The hazard returns only when the slot write also counts the wake compare of its cycle. We keep both rules, since the margin depends on the write-ready rule.
- A picked slot stays valid until its replay enters the issue register, and it counts as used in ``stat_slots`` and in the slot check of an early decision until then.
- An entry never has more than one ready slot, so the age order never decides order within a line. The pick never had two ready slots to choose from. With 2 entries and 1 reserved, only one line at a time can hold an early miss. The other line can park only its token 2, which becomes ready only through a wake, and there is one wake per cycle, so two slots never become eligible in the same cycle. A run with 3 entries and 2 credits explored 3,386,678 states in 520 s without error, and a cover for two eligible slots was not reached in that configuration either. A four-line run of the earlier model was stopped after 29 million states. Oldest-first replay is left to the bench.

Decisions
---------

The specification left these points open, and the models take them as follows.

- An early miss and a token 0 without ``last`` take their entry at the decision edge. An early miss writes next expected token 0, and token 0 writes 1, which its commit writes again.
- An early decision counts the slot still owed to an early request in the decision register, and is retried if none is left.
- A slot is freed on the edge at which its replay enters the issue register, and is not written again on that edge.
- The input register holds while the decision register holds an in-order request.
- The pick register loads a new slot when it is empty, even while the read register holds. A woken slot that loses the pick stays ready.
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
     - Tokens t and t+1 of one line on consecutive cycles, with t of 0 and of 1 or more, on one link and across both. Token t+1 leaves on ``mem_req_`` one cycle after token t, at 10 cycles.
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
     - A request parks, and its predecessor arrives later, with ``mem_req_ready`` high and a free pending entry. The replay leaves on ``mem_req_`` four cycles after its predecessor.
     - cover of the four-edge replay
