Run 16: age order after later writes, the tdo flop in the flow's port skew, more DRC windows
============================================================================================

This run answered slice mutant 13 with a better test, made the flow's port-skew lines count the
falling-edge ``tdo`` flop (review finding T5), and checked two more samples of the top's DRC
windows. The layouts are those of runs 14 and 15: neither change touches an input of the layout.

Slot age after later writes
---------------------------

Slice mutant 13 survived every earlier run. It breaks one bit of the reorder store's age matrix
(slots 2 and 31) so that any write of a third slot makes slot 31 look older than slot 2. The two
passes of ``slot_age`` never read that bit after such a write. A pick sees at most two candidates
there, P's token 2 and one chain slot, and P's token 2 is the last request written before every pick
that it meets. So a bit that goes wrong only on a later write of another slot is never read.

Fix (commit 1927b9b): ``slot_age`` gains a third pass. It repeats the shuffled event with four more
tokens on each chain, which park while the chains run. The first is sent right behind P's token 2,
so that every later pick meets P's token 2 after a later write. The others take the slots that the
chains leave, and each chain's first late token then waits beside older chain slots. Each young slot
from 0 to 62 is taken in two slices (126 events). The pass fails when an event meets fewer than 48
pairs after a later write (the RTL meets 57 to 61), and prints the least number of ordered slot
pairs met that way in a slice (``FIGURE slot_age_late_pairs_min``, 1,820 of 4,032). The first two
passes and their figures are unchanged, and ``slot_age`` takes about 2.5 s longer. Events of 16
chains started together, tried first, gave no pick with more than one candidate, because a replay
wins the issue register and each issue wakes one slot (verification note, section Later writes).

The fault was first written into a copy of the RTL and run on the bench before and after the pass
(``slot_age``, seed 1)::

   before: BENCH PASS
   after:  BENCH FAIL: cycle 115989: slice 1 slot 31, late writes: younger slot 31 ... token 2 last 1 left before older slot 2 ... token 14 last 0

In the whole slice sign-off below, the sign-off's own mutant netlist of mutant 13 fails ``slot_age``
with the same line at the same cycle, and the slice's counts rise from 28 to 29 of 30 over all modules::

   13,all,caught,test=slot_age,"rtl/slice/ght_reorder_store.sv:256: '!write_slot[first]' stuck at 0 in ..."
   PASS  mutants      2 of 2 items passed, 3098 s
           note: survivor 6 (all): ... inverted at pin CLK of u_tags.g_entry[37].u_key_gate.u_icg
           note: survivor 95 (control): ... u_store.chosen_any stuck at 1 ...

Port skew of the tdo flop
-------------------------

The flow's ``port_skew`` lines took their registers from the SDC helper's list of rising-edge
registers, so the falling-edge ``tdo`` flop was neither in the ``tck`` mean nor in the worst figure,
while the sign-off counts it. The lines now add falling-edge registers, with their latency counted
from the falling edge (commit eddca0e). Final report of the top, before and after::

   port_skew tck slow registers 9 of 50 latency 215.5 to 217.0 mean 216.4 port_worst 0.6 (u_tap.test_mode...) limit 1000.0 met
   port_skew tck slow registers 10 of 51 latency 16.7 to 217.0 mean 212.4 port_worst 195.7 (u_tap.tdo$_DFF_NN0_/CLK) limit 1000.0 met
   port_skew tck fast registers 10 of 51 latency 8.6 to 114.3 mean 111.5 port_worst 102.9 (u_tap.tdo$_DFF_NN0_/CLK) limit 1000.0 met

The sign-off gave 194.5 ps (SS) and 102.5 ps (FF) in run 15. The lines only report, so a rebuild
from an empty folder (``make final THREADS=6``, 8 minutes) gave the netlists and DEF files of runs
14 and 15 again::

   ght_slice/final.v    84b91b9877a7      ght_top/final.v    353a9eccf8d9
   ght_slice/final.def  d978330a6a25      ght_top/final.def  d88375add2cb

DRC windows of the top
----------------------

The sign-off's DRC of the top checks 143 of the die's 714 windows of 10 um, drawn from its seed.
Two more draws on the same GDS, ``signoff run signoff/ght_top.toml --only drc --seed 7`` and
``--seed 11`` (8 cores, 39 and 36 minutes), passed with no judged marker::

   PASS  drc          3 of 3 items passed, 2354 s      (--seed 7)
   PASS  drc          3 of 3 items passed, 2142 s      (--seed 11)

The three draws share part of their windows. Counted by the position of each window's routing, they
cover 252 different windows, about a third of the die.

Whole sign-off with --record
----------------------------

From a clean checkout of commit 1927b9b, with ``build`` linked to a folder that ``make final
THREADS=6`` had filled from committed files, one level after the other::

   signoff run signoff/ght_slice.toml -j 12 --record
   SIGNOFF PASS ght_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   signoff run signoff/ght_top.toml -j 13 --record
   PASS  bench        17 of 17 items passed, 2029 s
   PASS  mutants      2 of 2 items passed, 3212 s
   PASS  drc          3 of 3 items passed, 3218 s
   SIGNOFF PASS ght_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The slice took 52 minutes and the top 54. Every figure equals run 15's, apart from the
mutant counts and the new figure ``bench_slot_age_late_pairs_min`` (1,820), which the record adds
to ``runs/signoff.csv`` for both levels (the top runs the same bench).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ght_slice``
     - ``ght_top``
   * - Setup slack (worst mode and corner)
     - +31.5 ps (SS)
     - +32.5 ps (``tdo`` at FF; +95.7 ps at SS)
   * - Hold slack
     - +9.0 ps (FF)
     - +7.8 ps (FF)
   * - Mutants, all / control
     - 29 of 30 / 19 of 20 (survivors 6; 95)
     - 30 of 30 / 19 of 20 (survivor 93)
   * - Coverage, lines / branches
     - 100% / 100%
     - 99.7% / 98.7%

Own checks
----------

``make own-checks THREADS=6`` ran on the build of commit eddca0e, whose layout equals that of
1927b9b, since the bench is no input of the layout (44 minutes). The sweep builds the bench of
eddca0e, whose ``workload`` run is the same in 1927b9b. Every check passed with the figures of run
15, and the flat timing and chain reports equal run 15's::

   PASS chain_report: 42 chains of 879 to 890 flops, report build/reports/scan_chains.rst
   PASS scan_shift: final netlists, 42 chains shift as the chain report says
   PASS flat_timing: no negative slack in 4 modes at SS, TT and FF, tdo included, clock balance within 10 ps
   PASS bist_sim: final clean run passes                                           (both simulators, 2,765 cycles)
   PASS bist_sim: final faulty run reports macro 17 address 100                    (both simulators)
   PASS four_state: netlist control outputs known after three reset cycles, readies low in reset
   PASS slvt_share: SLVT share 4.38% of 171058 cells, limit 28% for every level and the whole
   PASS bump_points: signoff/ght_top.toml holds the supply points of 336 VDD and 288 VSS source points
   PASS sweep: workload passes with at least 990 memory requests per 1000 cycles at TRACKED_LINES 24 40   (996 and 994)
   ght_slice: PASS                                                                  (check_floorplan)
   ght_top: PASS

Not done
--------

Release 1.0 stays commit 08053ff. No ``--release`` run was made of commit 1927b9b, and CI has not
yet run the new bench.
