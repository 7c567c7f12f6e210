Run 05: first slice clock tree and global route
===============================================

The slice was taken from its placement (run 04) through the clock tree to global routing, with the
slow and fast corners loaded for repair. The register files' clock pins were taken off the clock
before the tree was built and hung on the leaf net of the nearest flop afterwards. Global routing
stopped at once, and the port registers' clock arrivals were out of the sign-off window.

::

   [ERROR DRT-0073] No access point for u_pending.u_entries.u_mem/rdata_out[2] (fakeregfile_128x64).
   834 pins have none (fakeregfile_128x64/raddr_in[0] N: 1, ..., fakeregfile_64x64/wmask_in[9] FN: 2, ...)

   port_skew clk slow ... latency 225.1 to 325.3 mean 237.5 port_worst 51.9 (bist_active_q$_SDFFE_PP1P_/CLK)

Causes
------

The register files' pins are 24 nm squares on M4, at y offsets that are whole multiples of the M4
pitch (0.048 um) from the macro's origin. The macros stood on whole row pairs (12.42 and 44.82 um),
which are not multiples of 0.048 um, so no pin lay on an M4 track.

Each register file has two clock pins of 25 fF each. Hung on a leaf net, they slowed that leaf's
buffer by about 50 ps, and the flops on it, among them the BIST input registers of the slice's ports,
arrived up to 52 ps after the mean. The macros' own clock pins arrived 62 to 88 ps after the mean.
Their arrival with the buffers of their own was not measured.

Fixes
-----

- ``floorplan/macros.py`` puts every register file on a multiple of 2.16 um, which is a whole number
  of row pairs and of M4 pitches. The macros now stand at 12.96 and 45.36 um.
- The clock tree hook gives each register file a clock buffer of its own, of the same cell as the
  leaf buffer of the nearest flop and driven from the same net, so the macro is clocked with that
  leaf instead of loading it.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner)
     - Before
     - After (run 06)
   * - Pins without access
     - 834
     - 0
   * - Worst port register from the mean
     - 51.9 ps
     - 18.2 ps

The port register count of the first report (18 registers) was wrong: register names with escaped
brackets did not match between the database and the timer. The report compares them without the
escapes since run 06 and finds 1,057 port registers.

Not run: detailed routing, which global routing did not reach.
