Run 13: the slice signed off, the top's grid and input hold
===========================================================

Four things were decided here: the slice's whole sign-off run passes, the top's M9 mesh was made
twice as dense to close its VSS drop, the top's core-clock inputs are repaired with more hold margin
so that flat timing passes, and the top's whole run fails on one DRC rule inside the slices.

Builds
------

- Slice: built by ``make final`` (6 threads) from commit fe8c8e2. The CTS hook changed afterwards
  (commit 792a3e9) in a part that only the top uses; a rebuild of the slice from that commit in a
  scratch folder gave the same DEF, netlist and SPEF byte for byte, and a GDS that differs only in
  its cell time stamps (KLayout's layout comparison finds them identical). The slice's stamps were
  moved to the new keys by hand rather than rewriting the signed-off GDS.
- Top: built by ``make final`` (6 threads) from commit 8e74981, against the slice's views above. A
  scratch build of the same commit gave the same DEF and netlist byte for byte.

Slice: whole sign-off
---------------------

``signoff run signoff/ght_slice.toml -j 8 --record`` took 68 minutes and ended::

   SIGNOFF PASS ght_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS, worst mode
     - +32.8 ps (``req_valid`` to the input skid's clock gate)
   * - Hold slack, FF, worst mode
     - +7.8 ps
   * - Port register skew, SS
     - 11.5 ps (limit 55.6 ps)
   * - Clock slew, TT
     - 33.4 ps (limit 60 ps)
   * - Static drop, VDD / VSS
     - 0.23% / 0.32% (share 0.4%)
   * - Power, workload at TT
     - 32.63 mW, of which 28.89 mW in the register files (estimate from ``macro_mw``)
   * - Coverage, lines / branches
     - 100% (318 of 318) / 100% (164 of 164)
   * - Mutants, all / control
     - 27 of 30 / 18 of 20 (at least 26 and 14)
   * - Synthesized / placed cells
     - 25,029 / 32,763
   * - DRC, LVS, routing
     - 0 violations, clean, 0 opens and shorts

The mutation survivors are mutants 6, 7, 13, 95 and 104 of ``doc/verification.rst``
(Slice-level mutation check); the whole run confirms the 27 and 18 that re-running each survivor had
given. ``runs/signoff.csv`` holds the run's recorded figures.

Top: power grid
---------------

The top's VSS drop was 2.28% against its 2.0% share (run 09), set by the link 0 register files in
the south-west corner, 36 um from the nearest VSS bump. A second M9 pattern of VSS straps in the gaps
of the 10 um mesh was tried first and never appeared in the layout. In scratch sessions on the top's
floorplan, such a pattern (1.3 or 1.4 um wide, at least 1 um from the first pattern's straps) was
dropped without a message; placed ahead of the 1.6 um pattern, it was built and the 1.6 um pattern
was dropped instead, all but one strap. The cause was not found. The
mesh now has one pattern of 1.5 um straps every 5 um for each net, 1 um apart, so that three straps
of each net lie under every 16 um bump pad. ``scripts/bump_points.py`` writes the 624 source points
on those straps, and checks ``signoff/ght_top.toml``.

The top's power and drop checks still stop on the locked limits (the ``tool:`` rows of
``signoff/pending``). The same checks on a copy of the limits without the 128x64 entry, with each
slice counted at the 32.63 mW of its passing run::

   PASS  ir           2 of 2 items passed, 1467 s
         note: static, with ideal supplies: VDD at the 336 points of power.sources; VSS at the 288 points of power.sources
   ir drop/VDD 0.81857 % (at most 2), 5.73 mV at u_ingress0.u_data_low_ram.u_mem (46.948, 29.04)
   ir drop/VSS 1.6311 % (at most 2), 11.4 mV at u_ingress0.u_data_high_ram.u_mem (18.598, 29.04)
   power total 184.8 mW on the run test=workload, mode func, corner TT

Top: input hold and flat timing
-------------------------------

Flat timing on the layouts of run 12 failed hold at 229 input paths by up to 6.0 ps at FF, because
a flat session takes the port reference from the mean clock arrival over the slices' registers too,
about 27 ps earlier than the top's own. The flow now lowers the minimum input delay of the die-link,
channel and scan inputs by 35 ps before its repair after the clock tree (``FLOW_INPUT_HOLD_MARGIN``).
Two scratch builds decided the figure:

.. list-table::
   :header-rows: 1

   * - Flow setting
     - Hold buffers (after tree + at global route)
     - Flat hold WNS at FF
   * - run 12: 5 ps for every path
     - 7,393 + 3,214
     - -6.0 ps, 229 paths
   * - 15 ps for every path
     - 7,407 (limit reached) + 5,873
     - not run
   * - 5 ps, inputs 15 ps more
     - 7,406 + 4,537
     - -14.3 ps, 16 paths (worst ``scan_in[35]``)
   * - 5 ps, inputs 35 ps more (committed)
     - 7,408 + 6,204
     - +6.4 ps, none

The committed setting passes flat timing in all four modes (setup WNS +111.0 ps at SS, hold WNS
+6.4 ps at FF, ``tdo`` -126.9 ps apart). The top's placed cells rose from 42,282 to 45,292.

Own checks on the final layouts
-------------------------------

::

   PASS chain_report: 42 chains of 879 to 890 flops, report build/reports/scan_chains.rst
   PASS scan_shift: final netlists, 42 chains shift as the chain report says
   PASS flat_timing: no negative slack outside tdo in 4 modes, report build/reports/flat_timing.rst
   PASS bist_sim: final clean run passes                         (four-state, routed netlists)
   PASS bist_sim: final faulty run reports macro 17 address 100  (four-state, routed netlists)
   FAIL bist_sim: final faulty run, expected macro 17 address 100 (two-state: address 101)
   PASS four_state: netlist control outputs known after three reset cycles, readies low in reset
   PASS slvt_share: SLVT share 2.14% of 176344 cells, limit 28% for every level and the whole
   PASS bump_points: signoff/ght_top.toml holds the supply points of 336 VDD and 288 VSS source points
   ght_slice: PASS (starting utilization 53.7%, chains 889 to 890)
   ght_top: PASS (chains 879 to 890)

The two-state BIST miss on the routed netlists is listed in ``signoff/pending`` and in
``doc/checks.rst`` (Open findings).

Top: whole sign-off
-------------------

``signoff run signoff/ght_top.toml -j 8 --record`` took 93 minutes and ended::

   SIGNOFF FAIL ght_top (not signed off): 25 passed; failed: drc; open: power, ir, slack; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS
     - -117.6 ps at ``tdo`` (R12, open); every other path met
   * - Hold slack, FF
     - +6.3 ps
   * - Port register skew, SS, ``clk``
     - 12.3 ps (limit 55.6 ps)
   * - Levels
     - ``build/signoff/ght_slice/report.json says PASS``
   * - Goals
     - 997 memory requests per 1,000 cycles (at least 990), 10 cycles in-order latency (at most 13)
   * - Coverage, lines / branches
     - 98.8% (675 of 683) / 98.1% (365 of 372)
   * - Mutants, all / control
     - 30 of 30 / 19 of 20
   * - Equivalence with the synthesized netlist
     - 585 outputs, 8,844 registers and their clocks proved equal
   * - Routing
     - 0 opens, 0 shorts, 0 router violations over 48,030 nets
   * - Synthesized / placed cells
     - 24,829 / 45,292

The DRC check ran the flow's deck on 143 of the die's 714 windows and failed one rule::

   fail rule/M4.W.3: 206 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (259.61, 118.19) in ght_top, (259.82, 118.19) in ght_top, (259.07, 115.88) in ght_top and 203 more; stock blocks have none

Every marker lies inside slice 1 (x 157 to 164 um) or slice 3 (x 256 to 260 um), between y = 115
and 119 um, which is 45.4 to 48.6 um in the slice: the bottom rows of the 128x64 register file in
slice 1 and of the data-low 64x64 register file in slice 3, the upper macro of each edge. The
markers are the short edges of M4 shapes 0.096 um tall, in pairs 0.216 um apart, the width of the
slice's register-file M5 straps, over the macros' own M4 supply rails, which are 0.096 um tall in
the kit's LEF. They are taken to be the M4 pads of the register-file grid's vias from M4 to M5. The
slice's own run checked 36 windows and found no M4.W.3 marker. The four slices are one layout, so
slices 0 and 2 hold the same shapes. Whether the other register files of the slice and the top's
own register files, whose grid joins M4 to M5 in the same way, hold them too was not checked. A grid whose M4 pads are an odd multiple of the minimum width, or that
meets the rails without a pad of its own, is the fix; it needs a rebuild and whole runs of both
levels, which did not fit in this run. The miss is listed in ``signoff/pending``.

In the top's window 139 the marker at (259.608, 118.14) um is an M4 rectangle of 0.216 x 0.096 um
standing alone, under an M5 strap of the same width: inside the slice's GDS the kit's register files
have no layout, and the top's check draws LEF pins only for its own ``fakeregfile_64x64`` instances,
so no M4 rail surrounds the pad there. None of the 36 windows of the slice's own run held any shape at
the corresponding slice point (7.86, 48.53) um, and a second slice DRC run on 36 other windows
(``--seed 7``) passed too. Whether the pads break the rule inside a register file's real layout,
whose rails are also 0.096 um tall, is not known; the top's check, as run, fails.
