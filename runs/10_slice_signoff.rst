Run 10: first full sign-off of the slice
========================================

The routed slice of run 08 (commit dcaea32, RTL of commit cbeb4dd) was judged by the whole ``signoff run signoff/ght_slice.toml`` in 44 minutes on 6 cores. 24 checks passed, among them setup and hold in all four modes at both corners, clocks, electrical, equivalence, the RTL match, gate-level simulation, crossings, DRC, LVS and coverage (100% of lines and branches).

::

   FAIL  structure    4 of 6 items passed
           fail constant_output: 19 constant outputs not listed under [[allow]] ...
           fail unread_input: 40 unread inputs not listed under [[allow]] ...
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 2.3846 % (at most 0.4), 16.7 mV at u_store.u_header.u_mem (67.532, 26.88)
           fail drop/VSS: 1.4651 % (at most 0.4), 10.3 mV at u_store.u_header.u_mem (67.532, 26.88)
   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught
   ERROR record       runs/signoff.csv has no row for ght_slice
   SIGNOFF FAIL ght_slice (not signed off): 24 passed; failed: mutants, structure, ir, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst mode and corner
     - +38.4 ps
   * - Hold slack, worst mode and corner
     - +9.2 ps
   * - Placed cells
     - 33,282
   * - Utilization
     - 66.6%
   * - Power at the workload
     - 32.5 mW, of which 28.9 mW in the register files (estimate, typical-only views)
   * - Router violations
     - 0

Causes and what followed
------------------------

- structure: the slice drives the pending tag's slice bits and the reserved header bits low, and leaves the completion's slice bits and the reserved bits unread, as the interface note specifies. They are listed under ``[[allow]]`` with their reasons.
- ir: the slice's grid is fed from six VDD and seven VSS pin shapes on M7, and the drop peaks at the east header register file, 16.7 mV against 2.8 mV. The grid is being redesigned with M7 straps over the whole slice.
- mutants: the slice-level draw differs from the top's. Five survivors remain, among them a pending entry that every allocation also marks busy, which only a test with 128 requests outstanding in one slice can show.
- record: the figures are recorded once the run passes.
