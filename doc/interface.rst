Gloxinia-HT interface
=====================

Gloxinia-HT (``ght_top``) is the home tracker of one HBM channel group. It takes requests from two die links, issues each one to the channel controller in token order per (source, line), and returns one response per request on the link it came from. This note gives what is seen at the ports and registers. It is the reference for the testbench and the reference model.

Ports
-----

Every wide interface is a valid/ready channel. A transfer takes place on a rising edge of ``clk`` at which both valid and ready are high. The tracker never makes an output valid depend on the matching ready, and holds an output's valid and payload stable until it is taken. The tracker expects the same of its neighbours.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``link0_req_valid``, ``link1_req_valid``
     - in
     - 1
     - clk
     - request valid
   * - ``link0_req_ready``, ``link1_req_ready``
     - out
     - 1
     - clk
     - request ready
   * - ``link0_req_hdr``, ``link1_req_hdr``
     - in
     - 64
     - clk
     - request header
   * - ``link0_req_data``, ``link1_req_data``
     - in
     - 128
     - clk
     - request data
   * - ``link0_rsp_valid``, ``link1_rsp_valid``
     - out
     - 1
     - clk
     - response valid
   * - ``link0_rsp_ready``, ``link1_rsp_ready``
     - in
     - 1
     - clk
     - response ready
   * - ``link0_rsp_hdr``, ``link1_rsp_hdr``
     - out
     - 48
     - clk
     - response header
   * - ``link0_rsp_data``, ``link1_rsp_data``
     - out
     - 128
     - clk
     - response data
   * - ``mem_req_valid``
     - out
     - 1
     - clk
     - memory request valid
   * - ``mem_req_ready``
     - in
     - 1
     - clk
     - memory request ready
   * - ``mem_req_hdr``
     - out
     - 64
     - clk
     - memory request header
   * - ``mem_req_data``
     - out
     - 128
     - clk
     - memory request data
   * - ``mem_cpl_valid``
     - in
     - 1
     - clk
     - completion valid
   * - ``mem_cpl_ready``
     - out
     - 1
     - clk
     - completion ready
   * - ``mem_cpl_hdr``
     - in
     - 48
     - clk
     - completion header
   * - ``mem_cpl_data``
     - in
     - 128
     - clk
     - completion data
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - pclk
     - APB3 control
   * - ``paddr``
     - in
     - 12
     - pclk
     - APB3 byte address
   * - ``pwdata``
     - in
     - 32
     - pclk
     - APB3 write data
   * - ``prdata``
     - out
     - 32
     - pclk
     - APB3 read data
   * - ``pready``, ``pslverr``
     - out
     - 1
     - pclk
     - APB3 completion and error
   * - ``tck``
     - in
     - 1
     -
     - TAP clock, 50 MHz
   * - ``trst_n``
     - in
     - 1
     - async
     - TAP reset, active low
   * - ``tms``, ``tdi``
     - in
     - 1
     - tck
     - TAP mode select and data in, sampled on the rising edge
   * - ``tdo``
     - out
     - 1
     - tck
     - TAP data out, changes on the falling edge
   * - ``scan_en``
     - in
     - 1
     - clk
     - scan enable, low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 42
     - clk
     - scan chain ends, 8 for each slice and 10 for the top

The bench holds ``scan_en`` and ``scan_in`` low. ``scan_out`` carries no function outside test.

Request header
--------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - ``opcode``
     - passed to the controller and returned in the response, never interpreted
   * - 7:4
     - ``source``
     - requesting die
   * - 19:8
     - ``tag``
     - requester's tag, returned in the response
   * - 53:20
     - ``line``
     - line address
   * - 61:54
     - ``token``
     - ordering token of this request within its (source, line) sequence
   * - 62
     - ``last``
     - no further request of this sequence follows
   * - 63
     - reserved
     - ignored

Memory request header
---------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - ``opcode``
     - from the request
   * - 12:4
     - ``ptag``
     - pending tag: slice in bits 12:11, pending index in bits 10:4
   * - 46:13
     - ``line``
     - from the request
   * - 63:47
     - reserved
     - driven low

``mem_req_data`` carries the request's data unchanged.

Completion header
-----------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 8:0
     - ``ptag``
     - pending tag of the memory request that this completes
   * - 10:9
     - ``status``
     - controller status, copied into the response. The controller never returns 1 (RETRY), which only the tracker gives.
   * - 47:11
     - reserved
     - ignored

Response header
---------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - ``status``
     - 0 OKAY, 1 RETRY, 2 ERROR; a completion's status is copied as it is
   * - 5:2
     - ``opcode``
     - from the request
   * - 9:6
     - ``source``
     - from the request
   * - 21:10
     - ``tag``
     - from the request
   * - 29:22
     - ``token``
     - from the request
   * - 30
     - ``last``
     - from the request
   * - 47:31
     - reserved
     - driven low

A response to a completion carries the completion's data. A RETRY or ERROR response made by the tracker carries zero data.

Ordering rule
-------------

Requests are ordered per (source, line). The requester's ordering point starts each sequence of a line at token 0 and adds one per request, modulo 256. It sets ``last`` on a request when nothing else for that line is queued behind it, and then sends nothing more for that line until that request's response has returned. A requester keeps at most 128 unanswered requests per (source, line), retried ones included, and never two unanswered requests with the same (source, line, token).

The line picks one of four slices (``slice = fold(line >> HASH)``, where fold is the XOR of the 17 two-bit groups of the shifted line). Each slice keeps ``TRACKED_LINES`` tag entries (38), 64 reorder slots and 128 pending entries. On arrival, a request is compared with its slice's tag entry for (source, line), if one is held:

.. list-table::
   :header-rows: 1

   * - Entry
     - Token
     - Outcome
   * - held
     - equal to next expected
     - in order: issues
   * - held
     - 1 to 127 ahead of next expected
     - early: parks in a free slot
   * - held
     - 128 to 255 ahead of next expected
     - stale or duplicate: ERROR response, counted in ``STALE_COUNT``
   * - none
     - 0
     - in order: issues; without ``last`` it takes an entry with next expected 1
   * - none
     - 1 to 255
     - early: takes an entry with next expected 0 and parks in a free slot

- A request issues when it enters its slice's issue register. The next expected token then becomes token + 1. When the issued request carries ``last``, its entry is freed instead, and no later request of that line is woken.
- A parked request is replayed once its token equals its entry's next expected token. Parked requests of different lines that become ready together replay oldest first.
- A request that needs an entry or a slot and finds none is answered with RETRY and no data. The requester sends it again unchanged. An early miss that finds no slot takes no entry and is counted in ``RETRY_SLOT_COUNT``; one that also lacks an entry above the reserve is counted in ``RETRY_ENTRY_COUNT``. Four entries are kept for in-order token 0 requests, so an early request that misses is retried once only four entries are free. An in-order request never needs a slot.
- Credits. Each source die holds credits for open multi-request sequences in each slice, given out by the system software from ``CAPACITY.entries``. The credits of all sources together never exceed ``TRACKED_LINES``. A requester sends a token 0 without ``last`` only while it holds a credit for that slice, and the credit comes back with the response to the sequence's ``last`` request. With credits kept, an in-order request is never retried, and RETRY only limits how many requests can park. Without credits, an in-order token 0 without ``last`` is retried once every entry is taken.
- The tracker returns exactly one response for every request that it accepts, except for requests discarded by a core reset or a BIST run.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Same (source, line), same link or both links
     - ``mem_req`` order is token order, whatever the arrival order
   * - Same line, different sources
     - independent sequences, order free
   * - Different lines, any source
     - order free, apart from the round robins of the rows below and of section Same line on both links
   * - A successor arrives one cycle behind its predecessor
     - issues without parking, one cycle behind it when no replay waits at its slice. With two replays waiting, each takes one of the issues, so it can leave two cycles behind.
   * - Two requests of one link for different slices
     - order free. A request that has been on offer for five cycles at a slice port without room trades places with the link's next request when that is for another slice whose port has room. A request on offer at a port with room is never traded away. Two requests for one slice never trade places.
   * - Responses
     - order free, matched by (source, tag). A response port held not ready also holds the other link's responses behind it.
   * - A replay and an in-order request ready at the issue register of one slice
     - the replay goes first, unless the in-order request lost to a replay at the last issue
   * - Four slices with a memory request ready
     - round robin, one per cycle
   * - Both links with a request for one slice
     - round robin, one per cycle
   * - Four slices with a response for one link
     - round robin, one per cycle
   * - Completion whose pending entry is free
     - dropped without a response, counted in ``CPL_DROP_COUNT``

Conflicts
---------

The cases below complete the table above for every place where two requests, a request and a completion, or traffic and a reset or BIST run meet on one line, entry, index or port. Where an order is free, the testbench must accept either.

Same line on both links
~~~~~~~~~~~~~~~~~~~~~~~

Each link's ingress takes its own request, so two requests for one line offered at the same edge are both taken when both readies are high. They meet again at the port of their slice, which passes one request per cycle. After a core reset link 0 wins the first tie at each port, and from then on the link that was not taken last wins a tie.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Same (source, line), tokens t and t + 1, one on each link at the same edge
     - Which of the two enters the slice first is free, since it depends on the backlog of each ingress as well as on the port. ``mem_req`` carries t first either way. If t enters first, t + 1 is in order at its lookup and issues one cycle behind t. If t + 1 enters first, it parks and leaves at least four cycles after t. The order of the two responses is free.
   * - Same line, different sources, one on each link at the same edge
     - Two independent sequences, each with an entry of its own if it needs one. Their order at ``mem_req`` is free. When one entry is left for the two, the request decided first takes it, and the other is answered RETRY if it needs an entry.
   * - Same (source, line, token) on both links
     - Not allowed by the requester rule, and the outcome is not defined. As built, the later of the two is answered ERROR and counted in ``STALE_COUNT`` when it is looked up after the first was decided in order on a held entry, and both issue when they are single-request sequences (token 0 with ``last``).

Entries, slots and pending indices
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice gives out at most one tag entry, one slot and one pending index per cycle.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two requests for one untracked (source, line) in consecutive cycles
     - They share one entry, since a miss takes its entry at the decision.
   * - A ``last`` request frees an entry in the cycle in which another request misses
     - The freed entry is not given out in that cycle. The miss takes another free entry, or is answered RETRY if none is left for it.
   * - An early request is parked in the cycle in which its predecessor issues
     - The slot is written ready and the request replays, so no wake is lost.
   * - The last free slot
     - The decision counts the request being parked in that cycle, so an early request decided right behind it finds no slot. It is answered RETRY and counted in ``RETRY_SLOT_COUNT``.
   * - Pending index given out at issue
     - A free index of the slice; which one is free. A busy index is never given out, and an index released by a completion is given out again two cycles later at the earliest.
   * - All 128 pending indices of a slice busy
     - No request of that slice issues, replays included, until a completion frees an index, and no request is retried for want of one. An in-order request then waits at the decision, and the slice stops taking requests once its input registers are full. A link's request that waits at a busy slice can be passed by the link's next request when that is for another slice whose port has room. The passing request is traded back only after it too has waited five cycles at its port without room, so at a port that frees a place more often it is taken at the next free place or the one after, and it waits only behind the requests that its slice already holds. They all wait once the next request is for the waiting slice.
   * - A completion's response and a RETRY or ERROR response waiting in one slice at once
     - They take turns. After a core reset the completion's response goes first, and from then on the kind not taken last goes first.
   * - Two completions with one pending tag, one after the other
     - The first is answered. The second finds the entry free, is dropped without a response and counted in ``CPL_DROP_COUNT``, unless the index has been given out again by then (see Completion against a reused entry).
   * - A completion for the index that a new request takes in the same cycle
     - The completion finds the entry free and is dropped and counted. The new request is answered by its own completion.

Completion against a reused entry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A completion is matched to its request by the pending tag alone. A completion whose entry is busy is taken as the completion of the request that holds the entry at that time, whether it was issued for that request or not. Its status and data are returned in the response to that request, on that request's link and with its source, tag, token and ``last``. The holder's own completion then finds the entry free and is dropped and counted in ``CPL_DROP_COUNT``, or meets the next holder in the same way. Nothing at the ports shows the mismatch. The controller must therefore return exactly one completion for each memory request, and it must be reset with the tracker.

BIST start under traffic
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``BIST_START`` updated with a 1 in mid-traffic
     - The TAP raises the start request at the rising edge of ``tck`` that leaves Update-DR, for one ``tck`` period. The core's reset register loads the BIST hold at the fourth rising edge of ``clk`` at which the request is sampled high. From that edge every ``clk`` ready and valid output is low until ``rst_n`` ends the hold.
   * - Transfers up to and including that edge
     - Ordinary transfers. Requests and completions taken then are discarded with the rest of the state, without a response. Memory requests and responses taken by the neighbours then have left the tracker, and the neighbours discard them when they are reset with it.
   * - Traffic during the run and after it
     - Every request, response, memory request and completion in flight is discarded without a response, as on ``rst_n``. ``HASH``, the counters and ``SLICE_STATUS`` return to their reset values. APB accesses complete with ``pslverr``. The TAP works, and ``BIST_STATUS`` shows ``running`` until ``done``. One capture at the end of a run can show both ``running`` and ``done``, or neither.
   * - ``BIST_START`` during a run
     - Ignored.
   * - ``BIST_START`` after a run, with the hold still set
     - Starts another run, which clears the previous failure.
   * - Start request while ``rst_n`` holds the core
     - Ignored if it ends while the BIST controller is still in reset. A request that is still high after the release starts a run.
   * - ``rst_n`` during a run
     - Ends the run, and ``BIST_STATUS`` reads zero. The register files keep whatever the run left in them, and no word of them is read before it is written again.
   * - ``trst_n`` during a run
     - The run goes on, and its result can be read once the TAP is out of reset.
   * - ``trst_n`` while the start request is high
     - The request is cleared at once. Whether the run starts is free, since it depends on whether the core had already sampled the request.

Resets in mid-traffic
~~~~~~~~~~~~~~~~~~~~~

Each reset below is asserted alone, with the other two domains running. The edges are those of section Resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Ports
     - While asserted
     - After release
   * - ``rst_n``
     - ``link0_req_ready``, ``link1_req_ready``, ``mem_cpl_ready``
     - Low from the fall of ``rst_n`` (section Resets). No request or completion is taken while ``rst_n`` is low.
     - High after the third edge at which ``rst_n`` is sampled high. A request held through the reset and a request first offered then are both taken at the fourth.
   * - ``rst_n``
     - ``link0_rsp_valid``, ``link1_rsp_valid``, ``mem_req_valid``
     - Low from the fall of ``rst_n``. No response or memory request leaves while ``rst_n`` is low. Payload outputs carry no meaning while their valid is low.
     - Nothing from before the reset is sent again.
   * - ``rst_n``
     - APB
     - An access completes with ``pslverr``, reads zero and has no effect once the APB side has seen the core reset, two ``pclk`` edges after the core. An access whose handshake the core completed before the reset completes normally.
     - Accesses are answered normally once the APB side has seen the core released. ``HASH`` and the counters read their reset values.
   * - ``rst_n``
     - TAP, ``tdo``
     - Not affected. A BIST run ends.
     - ``BIST_STATUS`` reads zero.
   * - ``presetn``
     - ``pready``, ``pslverr``, ``prdata``
     - ``pready`` low from the fall of ``presetn``; ``pslverr`` low from the second ``pclk`` edge at which ``presetn`` is sampled low, and ``prdata`` zero from the third. An access in progress is abandoned and never completes. A write that the slave had taken before then, or at the edges before it (section Resets), is still carried out in the core, which acts on it within a few core cycles at the specified clocks.
     - The first access waits with ``pready`` low while the handshake with the core settles, and then completes normally.
   * - ``presetn``
     - ``clk`` ports, TAP
     - Not affected. ``HASH`` and the counters keep their values.
     - Not affected.
   * - ``trst_n``
     - ``tdo`` and the TAP
     - Test-Logic-Reset, instruction ``IDCODE``, test mode off and ``tdo`` low, at once and without ``tck``. A shift in progress is abandoned.
     - ``IDCODE`` can be read without an instruction scan.
   * - ``trst_n``
     - ``clk`` ports, APB
     - Not affected, and a BIST run goes on.
     - Not affected.

Register updates
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A counter cleared by a write in the cycle in which its events arrive
     - The counter is set to the number of events of that cycle, so none is lost.
   * - The same event in several slices in one cycle
     - Each is counted.
   * - ``HASH`` written while requests are outstanding
     - Not allowed. Each ingress takes the new shift only while it is empty, so the two links can send one line to different slices for a while, and the order of that line is then lost.
   * - ``HASH`` written while a slice holds a tag entry
     - Refused (section Registers).

Latency and throughput
----------------------

Latency counts from the rising edge at which a request transfer takes place to the rising edge at which its memory request transfer takes place, with ``mem_req_ready`` high. An in-order request without contention takes 10 cycles, and the limit is 13. A successor one cycle behind its predecessor leaves one cycle after it when no replay waits at its slice. A parked request leaves at least four cycles after its predecessor. With addresses spread over the slices and ``mem_req_ready`` high, the tracker sustains one memory request per cycle drawn from both links.

The rate is stated for this traffic: both links offering in every cycle, lines drawn at random and spread over the slices by the hash, half of the sequences single requests and the others 2 to 6 requests, of which 60% are split over both links and 30% have neighbouring requests swapped, so that some arrive early and park, with credits kept and completions 20 to 60 cycles after their memory requests. Over any 8,000 cycles it gives at least 990 memory requests per 1,000 cycles. The figure does not cover other traffic, such as lines that the hash sends to one slice or sequences whose requests all arrive out of order.

Each link's ingress buffer holds 64 requests. A request port's ready falls when its buffer is full.

Registers
---------

The APB3 slave answers every access after the register access has crossed into the core clock domain and back. At the specified clocks an access takes four wait states. The first access after ``presetn``, started after the second edge at which ``presetn`` is sampled high, takes up to seven, and the first after a core reset takes up to eight, while the handshake with the core settles. Byte addresses are word aligned. An access to an unlisted address, or any access while the core is in reset or held by BIST, completes with ``pslverr`` high, reads zero and has no effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x47540100
     - block identifier and version
   * - 0x004
     - ``CAPACITY``
     - RO
     - 0x04804026
     - [7:0] entries (``TRACKED_LINES``), [15:8] slots, [23:16] pending entries, [31:24] reserved entries
   * - 0x008
     - ``HASH``
     - RW
     - 0
     - [4:0] right shift of the line address ahead of the slice fold
   * - 0x010
     - ``STALE_COUNT``
     - RO, write clears
     - 0
     - ERROR responses made for stale or duplicate tokens, saturating at 0xFFFFFFFF
   * - 0x014
     - ``RETRY_ENTRY_COUNT``
     - RO, write clears
     - 0
     - RETRY responses for lack of an entry
   * - 0x018
     - ``RETRY_SLOT_COUNT``
     - RO, write clears
     - 0
     - RETRY responses for lack of a slot
   * - 0x01C
     - ``CPL_DROP_COUNT``
     - RO, write clears
     - 0
     - completions dropped because their pending entry was free
   * - 0x020 + 4k
     - ``SLICE_STATUS`` k = 0 to 3
     - RO
     - 0
     - [5:0] entries in use, [14:8] slots in use, [23:16] pending entries in use

A write to ``ID``, ``CAPACITY`` or ``SLICE_STATUS`` completes normally and has no effect. Bits outside the listed fields read zero, and writes to them are ignored. A write of any value clears a counter.

``HASH`` may be written only while no request is outstanding, since a line then moves to another slice. A write while any slice holds a tag entry completes with ``pslverr`` and has no effect, even with no request outstanding, because the entry of an open sequence waits for its next token in its slice. The refusal sees tag entries only. A sequence whose token 0 is still in a link's ingress or a slice's input registers holds none yet, so a write against the rule can still split it over two slices. An entry that is never closed, such as that of a sequence abandoned after an ERROR response, refuses every ``HASH`` write until ``rst_n``. With the requesters quiet, a write is carried out once every ``SLICE_STATUS`` reads no entry in use. Registers live in the core clock domain, so a ``presetn`` reset alone leaves them as they are, and a core reset returns them to their reset values.

TAP
---

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register, reset to ``IDCODE``. Capture-IR loads 0001. It has no boundary register, so the boundary instructions are not implemented and their codes select ``BYPASS``, as does every unlisted code. ``tdo`` changes on the falling edge of ``tck``.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0x1
     - ``IDCODE``
     - 32 bits, 0x14754001
   * - 0x2
     - ``TEST_MODE``
     - 1 bit; Capture-DR loads the current test mode, Update-DR sets it; 0 on TAP reset
   * - 0x3
     - ``BIST_START``
     - 1 bit; Capture-DR loads 0, Update-DR with a 1 starts a BIST run
   * - 0x4
     - ``BIST_STATUS``
     - 16 bits captured at Capture-DR: [0] done, [1] fail, [2] running, [7:3] failing macro, [14:8] failing address, [15] zero
   * - 0xF
     - ``BYPASS``
     - 1 bit

Data registers shift least significant bit first. ``BYPASS`` captures 0. ``tdo`` is driven low outside the Shift-IR and Shift-DR states, since the port has no enable.

Memory BIST
-----------

A BIST run tests all 22 macros together with March C- at the core clock, over addresses 0 to 127, where a 64-word macro skips addresses 64 to 127. Starting a run holds the functional logic of the core clock domain in reset for the whole run and after it, so every functional port is not ready and every request or completion in flight is discarded as on ``rst_n``. Only ``rst_n`` releases the hold. It resets the channel controller and the die links together with the tracker, so no completion from before the run can meet a request from after it. The run takes fewer than 1,400 core cycles. ``BIST_STATUS`` keeps the first failure, and a core reset clears it.

.. list-table::
   :header-rows: 1

   * - Macro
     - Instance
   * - 0 to 2
     - link 0 ingress header, data bits 63:0, data bits 127:64
   * - 3 to 5
     - link 1 ingress header, data bits 63:0, data bits 127:64
   * - 6 + 4k to 9 + 4k
     - slice k reorder header, reorder data bits 63:0, reorder data bits 127:64, pending table

Resets
------

Each clock domain has its own reset port, synchronized inside by two registers of its clock. A ready output is low in every cycle in which the logic behind it is in reset, so no transfer is taken then, and a transfer offered in the first cycle after the logic has left its reset is taken.

- ``rst_n`` is synchronized and then registered once more before it reaches the core logic. The core's reset register loads the reset at the third rising edge of ``clk`` at which ``rst_n`` is sampled low. ``link0_req_ready``, ``link1_req_ready``, ``mem_cpl_ready``, ``link0_rsp_valid``, ``link1_rsp_valid`` and ``mem_req_valid`` are low whenever ``rst_n`` is low, from its falling edge and without a ``clk`` edge, at power-up too, and stay low after the release until the core leaves its reset. On release, the readies rise after the third rising edge at which ``rst_n`` is sampled high, so a transfer can be taken at the fourth.
- ``pready`` is low whenever ``presetn`` is low, in the same way. ``presetn`` reaches the rest of the APB logic after the second rising edge of ``pclk`` at which it is sampled low, and ``pready`` stays low until the second rising edge at which ``presetn`` is sampled high. An access that starts after that is answered normally, with wait states while the register handshake settles.
- ``trst_n`` resets the TAP asynchronously.

A reset must be long enough for the logic behind the gated outputs to follow it, so that the outputs return from a reset onto registers that are low. ``rst_n`` must stay low over at least four rising edges of ``clk``, and ``presetn`` over at least three rising edges of ``pclk``, with the clock running; the first edge may sample the falling port either way. While ``pclk`` runs, ``rst_n`` must also stay low over at least six rising edges of ``pclk``, so that the APB side sees the core reset before the core leaves it. At power-up ``clk`` must run for those four edges before ``rst_n`` is released.

The gates act on the ports only. Until the core's reset register has loaded the reset, the logic behind the outputs goes on for up to three ``clk`` edges: it may take a request or a completion that the port shows as not ready, or let a response or memory request go that the port shows as not valid. Each of these is discarded by the reset at the third edge and never seen outside. On the APB side, an access whose ``penable`` phase meets a ``pclk`` edge before the slave has followed ``presetn`` may still be carried out in the core, although ``pready`` stays low and the master sees no completion. The master is reset by the same port and abandons the access.

The fall of a reset port is asynchronous to the clocks. A neighbour may see either value at the one clock edge that follows the fall within the gates' delay, and sees every output low at each edge one period or more after it (section Reset arcs of the integration notes). A transfer at that one edge is taken by the tracker as before the reset, and then discarded with it.

Release 1.0 had no gates at the ports. There the ``clk`` handshake outputs went low only after the third edge at which ``rst_n`` was sampled low, a transfer at those edges was discarded with the rest of the state, and at power-up the outputs could show any value up to that edge. ``pready`` went low after the second ``pclk`` edge at which ``presetn`` was sampled low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Own domain
     - Other domains
   * - ``rst_n``
     - discards every request, response, memory request and completion in flight; tag, slot and pending tables empty; registers and counters to reset values; BIST hold and status cleared
     - APB accesses during the reset complete with ``pslverr``; the TAP is unaffected
   * - ``presetn``
     - abandons an APB access in progress; ``pready`` low during the reset
     - core and TAP unaffected; register values are kept
   * - ``trst_n``
     - TAP to Test-Logic-Reset, instruction ``IDCODE``, test mode off
     - core and APB unaffected; a BIST run that has started goes on

``rst_n`` resets the tracker together with its channel controller and die-link layer, and restarts the requesting dies' ordering points for this tracker: unanswered requests are abandoned or sent again, and every line starts a new sequence at token 0. A pending tag cannot tell a completion issued before the reset from one issued after it, and a parked request cannot be woken by a predecessor that was discarded.
