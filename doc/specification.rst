Gloxinia-HT specification
=========================

Gloxinia-HT is the home tracker of one HBM channel group on the coherent memory die of a chiplet GPU. The die carries 16 of them. Two adaptive-routed die links deliver requests out of order, each carrying an ordering token that the requesting die's ordering point assigned per line. The tracker issues a request to the channel controller as soon as it is in order, parks an early one, and replays it when its predecessor issues.

We build it in ASAP7 at 900 MHz at the slow corner (SS, 0.63 V, 100 C) as a top level with four identical hardened slices, about 176,500 placed cells (116,000 in the first plan) and 22 SRAM macros. What is seen at the ports and registers is given in the interface note (Gloxinia-HT interface), which is the reference for verification. This note gives the structure, the clocking, the sizes and the margins.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Synthesized cells (plan)
     - Placed cells (plan)
     - Macros
   * - top
     - ``ght_top``
     - 1
     - 24,800
     - 45,300
     - 6 x fakeregfile_64x64
   * - slice
     - ``ght_slice``
     - ``u_slice0`` to ``u_slice3``, west to east
     - 25,000
     - 32,800
     - 3 x fakeregfile_64x64, 1 x fakeregfile_128x64

The design holds about 4 x 32,800 + 45,300 = 176,500 placed cells, of which 78,100 are unique. The first plan gave 16,000 cells for the top and 116,000 placed cells in all. It left out the two-entry skid buffers at every registered boundary (5,320 flops and 5,150 multiplexers at the top), an inverter on each register bit, because the only flop with a scan twin has an inverted output (5,479 at the top), and the clock and hold buffers (Gloxinia-HT run records, first synthesis). Placement adds about 7,700 cells to each slice and 20,300 to the top, where about 13,600 are hold buffers on short paths. The sign-off's cell ceiling stays at twice the first estimate of each level (50,000 and 32,000), because synthesis settings alone move a count by half.

The slice parameter ``TRACKED_LINES`` (tag entries per slice) moves the size most. It is set once in ``ght_pkg`` after the first synthesis, within 24 to 40, and the top instantiates the slices with no parameter override. Throughput holds over that range, and only parking capacity changes.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - ``clk``
     - ``clk``
     - 1111 ps (900 MHz), 10 ns in scan shift
     - core, BIST, scan
   * - ``pclk``
     - ``pclk``
     - 10 ns
     - APB interface, asynchronous to the others
   * - ``tck``
     - ``tck``
     - 20 ns
     - TAP, asynchronous to the others

Each domain has its own reset port (``rst_n``, ``presetn``, ``trst_n``), synchronized in its domain by two registers. ASAP7 scan flops have no asynchronous reset, so every scanned register is reset synchronously from its domain's synchronizer. The TAP keeps the asynchronous ``trst_n`` of IEEE 1149.1 and is not scanned.

- Every ready output is its register ANDed with the inverse of its domain's synchronized reset. It is then low in exactly the cycles in which the logic behind it is in reset, and a transfer taken before the reset reaches that logic is discarded with the rest of its state.
- The core reset of the functional logic is the synchronized ``rst_n`` ORed with the BIST hold, registered once at the top and once more at each slice's edge, so that no slice output depends on a reset input within the cycle.
- ``rst_n`` resets the tracker together with its channel controller and die-link layer, and restarts the requesting dies' ordering points for this tracker. Two faults rule out a reset of the tracker alone. A pending tag cannot tell a completion issued before the reset from one issued after it, and a request parked behind a discarded predecessor would never be woken, since a requester's next sequence starts at token 0 only after the response to a ``last`` request.
- A completion whose pending entry is free is dropped and counted, so a controller that breaks the rule above does not corrupt a response.
- In test mode (a private TAP instruction) each synchronized reset is replaced by its port, so the scan patterns control it.

The sign-off modes are ``func``, ``shift`` (every scanned clock at 10 ns, ``scan_en`` high), ``capture`` (``scan_en`` low, ``clk`` at 1111 ps) and ``mbist`` (BIST running, ``clk`` at 1111 ps). The mode SDCs hold the TAP's test-mode register by case analysis.

Top data flow
-------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Job
   * - ``ght_link_ingress``
     - ``u_ingress0``, ``u_ingress1``
     - registers the link request, writes it into a 64-entry FIFO of three 64x64 macros, reads it back and computes the target slice from the line address. A request read back while the decode register waits is kept in a hold register. Once the decode register's request has been on offer for five cycles at a slice port without room, the two trade places in a cycle in which the hold register's request is for another slice whose port has room. Two requests for one slice never trade, so they never change order, and a request on offer at a port with room is never withdrawn
   * - ``ght_slice_port``
     - ``u_port0`` to ``u_port3``
     - takes the two links' requests for its slice by round robin, and registers every wide signal in both directions next to the slice
   * - ``ght_mem_arb``
     - ``u_mem_arb``
     - round robin over the slices, writes the slice number into the pending tag, drives ``mem_req_``
   * - ``ght_cpl_steer``
     - ``u_cpl_steer``
     - sends each completion to the slice named in its tag
   * - ``ght_rsp_arb``
     - ``u_rsp_arb0``, ``u_rsp_arb1``
     - round robin over the slices' responses for its link
   * - ``ght_apb_regs``
     - ``u_apb_regs``
     - configuration and error status, in the core domain behind a toggle handshake
   * - ``ght_tap``
     - ``u_tap``
     - IEEE 1149.1 controller with BIST and test-mode instructions
   * - ``ght_bist_ctrl``
     - ``u_bist_ctrl``
     - March C- on all 22 macros

Every registered valid/ready boundary is a two-entry skid buffer (``ght_skid``), so ready is registered and one transfer per cycle holds. Macros, clock gates and synchronizers sit behind the wrappers ``ght_sram_64x64``, ``ght_sram_128x64`` (each with its BIST collar), ``ght_clock_gate`` and ``ght_sync``.

Slice data flow
---------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - ``ght_tag_table``
     - CAM of ``TRACKED_LINES`` entries over (source, line), holding the next expected token and a parked count
   * - ``ght_reorder_store``
     - 64 slots; header and data in three 64x64 macros; match array (valid, entry, token, ready) and the upper triangle of a 64x64 age matrix (2,016 bits) in flops
   * - ``ght_pending_table``
     - 128 issued requests in one 128x64 macro with a free list; its index and the slice number form the tag that the completion returns
   * - ``ght_issue``
     - decides in order, early, stale or retry, and chooses between a replay and a new arrival (the replay wins, unless the arrival lost to a replay at the last issue)
   * - ``ght_completion``
     - reads the pending entry, builds the response and merges it with the RETRY and ERROR responses

A request issues when it enters the slice issue register. That is the only commit point. The next expected token, the entry's release and the wake all follow from it, never from the decision.

- A lookup sees the effect of every request ahead of it that is already decided in order, in the decision register or the issue register, so a successor right behind its predecessor is in order and issues without parking.
- Entry allocation for a miss takes effect at the decision, so two requests for one untracked (source, line) in consecutive cycles share one entry.
- A slot is written ready if its token equals its entry's next expected token at the time of the write, which covers a wake that came while the request waited between lookup and write.
- A ``last`` issue frees its entry and sends no wake. A freed entry is not allocated again in the cycle in which it is freed.

Wake is the slice's critical loop. When a tracked line issues token t, the next cycle compares (entry, t+1) against all 64 slots and picks the oldest ready slot by the age matrix. The pick is registered, the macros are read on the following edge into a replay register, and the replay enters the issue register on the edge after that, four cycles after its predecessor. The replay register keeps the macros' typical-only output timing away from the issue register and the pending-table write. The replay's pick, read and replay registers hold while the issue register is full or an in-order arrival that lost at the last issue goes first.

Ordering rule
-------------

The outcome of each request is given in the interface note (Gloxinia-HT interface, section Ordering rule). Four further rules close cases that the plan left open.

- Tokens are compared modulo 256. A token 1 to 127 ahead of the next expected one is early, and 128 to 255 ahead is stale. A requester keeps at most 128 unanswered requests per (source, line), so a stale token is always a duplicate or a wrapped one, and it is answered with ERROR.
- Four entries are kept for in-order token 0 requests. An early miss takes an entry only while more than four are free.
- Credits. A token 0 without ``last`` needs an entry, so without a limit on the requesters the tag table would limit in-order acceptance. Each source die therefore holds credits for open multi-request sequences in each slice, given out by system software from ``CAPACITY.entries``, and the credits of all sources never exceed ``TRACKED_LINES``. A single-request sequence (token 0 with ``last``, the common case) needs no credit and no entry.
- ``rst_n`` restarts the requesting dies' ordering points for this tracker, as given in section Clocks, resets and modes.

Latency
-------

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 1
     - link port register
   * - 2
     - ingress FIFO write
   * - 3
     - ingress FIFO read
   * - 4
     - slice decode register
   * - 5
     - ``ght_slice_port`` register
   * - 6
     - slice input register
   * - 7
     - tag lookup and decision
   * - 8
     - slice issue register
   * - 9
     - ``ght_slice_port`` return register
   * - 10
     - ``mem_req_`` port register

An in-order request without contention reaches ``mem_req_`` after 10 cycles against the limit of 13, and so does a successor one cycle behind its predecessor, by the lookup forwarding. Three stages are left for retiming of the spine. A parked request has no latency limit.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macros
     - Words x bits
     - Where
     - Use
   * - 6 x fakeregfile_64x64
     - 64 x 64
     - top, three per link
     - ingress FIFO, header and data
   * - 12 x fakeregfile_64x64
     - 64 x 64
     - three per slice
     - reorder store, header and data
   * - 4 x fakeregfile_128x64
     - 128 x 64
     - one per slice
     - pending table

The platform's simulation models of these register files do not match their LEFs, so we use our own (``rtl/macros``). Their Liberty is typical only, so every timing figure through them is an estimate and takes a 10% derate. They have no GDS. A read of the word written in the same cycle is never made, and our model returns unknown data for it.

Test
----

- Full scan with every register behind a clock gate (ASAP7 ICG, test enable driven by ``scan_en``). Chains are stitched by placement inside each slice and at the top. Slice chains run straight from top scan ports, with no top flop in between. The longest chain in the whole design is at most 1.05 times the shortest.
- A lockup latch (DLLx1) goes wherever a chain crosses between the ``clk`` and ``pclk`` domains.
- ``ght_bist_ctrl`` runs March C- on all 22 macros at once at 900 MHz through the collars, over a pipelined bus to each slice's north edge and to the ingress macros. It is started and read through TAP data registers. Starting BIST holds the functional logic of the ``clk`` domain in reset for the run and after it, and only ``rst_n`` releases it. A release by TAP instruction is not provided, because the channel controller would still hold completions from before the run, and their pending tags would then name entries of new requests.

Budgets
-------

- Static IR drop is 3% at 1.25 times the workload's power, which is 2.4% at the workload itself. The drops of the levels add, so the top gets 2.0% and the slice 0.4%.
- At most 28% of cells are SLVT. Synthesis uses LVT and RVT, and repair adds SLVT only where a path needs it.
- Die-link ports have 445 ps of the 1111 ps period outside, leaving 666 ps inside, and controller ports 555 ps, leaving 556 ps. APB and TAP ports have half their period outside.
- Slice ports keep 30% of the period inside the slice (333 ps) and give 70% (778 ps) to the top.
- Placed timing at SS with scan flops, clock gates, 5% OCV and 30 ps uncertainty must be within 5% of the period (about 55 ps) before routing starts.

RTL freeze
----------

The RTL is frozen at commit cbeb4dd, where every unit of the plan is in place, the testbench passes and coverage reaches 100% of lines and branches. A later change to the RTL needs a reason from a report, a review or a failing test, and CI measures coverage from the freeze on.
