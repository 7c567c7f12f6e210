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
