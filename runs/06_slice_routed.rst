Run 06: routed slice
====================

With the register files on the M4 track grid and clocked by buffers of their own (run 05), the slice
routed without a violation, but the clock tree stage left 1,057 paths failing setup by up to 35 ps.

::

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_issue.u_issue.u_spare_gate.u_icg (rising clock gating-check end-point clocked by clk)
                         777.7 1029.8 ^ input external delay
   ...
                               1164.1 ^ u_issue.u_issue.u_spare_gate.u_icg/SE (ICGx1_ASAP7_75t_R)
                                 -34.9   slack (VIOLATED)

Cause
-----

Every failing path ran from ``scan_en`` to the test enable of a clock gate. The flow SDC leaves
``scan_en`` free, so that shift paths get hold repair, and gives it the port budget of every other
input: 70% of the period outside. Inside, the enable must reach 456 clock gates, which are clocked
about 65 ps ahead of their flops and ask 64 ps of setup. Sign-off never times this at the
functional period: ``scan_en`` is held at 0 in the functional and capture modes and at 1 in shift,
whose period is 10 ns. Placement repair had already strung SLVT inverters along the enable's tree
to chase it.

Fix
---

After the clock tree the flow adds ``set_false_path -setup -from [get_ports scan_en]``, in the flow's
hook and not in the sign-off SDC. Hold on the enable is still repaired. The slice's timing views are
written from the sign-off SDC, so they keep the arc.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After (run 06, final)
   * - Setup WNS, slow, after the clock tree
     - -34.9 ps
     - +9.5 ps
   * - Setup TNS, slow, after the clock tree
     - -11,741 ps
     - 0
   * - Setup WNS, slow, routed and extracted
     - not run
     - +9.5 ps
   * - Hold WNS, fast, routed and extracted
     - +10.0 ps
     - +10.0 ps (the margin)
   * - Hold WNS, slow
     - +25.7 ps
     - +30.0 ps
   * - Cells
     - 31,896
     - 32,291
   * - SLVT share
     - 4.3%
     - 1.9%
   * - Port registers from the mean, slow / fast
     - 18.2 / 13.5 ps
     - 14.0 / 11.4 ps
   * - Global route overflow
     - 0
     - 0
   * - Router violations
     - 0
     - 0
   * - Antenna violations
     - 0
     - 0

The clock tree has a latency of 210 to 299 ps at the slow corner, and the registers' mean arrival is
219 ps. The tree and the repairs take about 100 s from placement to GDS with six threads.

The slice netlist is that of commit d8ac877. The RTL of the slice changed in commit cbeb4dd, and the
figures of the next full build are in run 08.

Not run: sign-off, flat timing of the slice inside the top, and a DRC of the GDS with the kit's deck.
