Run 03: first top placement
===========================

The top was placed with the four slices as blocks, modelled by the placed slice's LEF and timing view. All ``clk`` paths met, the worst at +142.9 ps (``core_rst_n`` to ``mem_req_valid``). The only violation was the ``tdo`` output at -128 ps.

::

   Endpoint                               Delay   Delay   Slack
   tdo (output)                         9970.00 10098.40 -128.40 (VIOLATED)

Findings
--------

- ``tdo`` launches on the falling edge of ``tck`` and is sampled by the next device on the rising edge, so the specification's 50% output budget leaves no time inside the chip. This is review finding R12, and it stays listed with its figure.
- The scan chains were 8 of 845 in each slice and 6 of 1,466 at the top, a ratio of 1.737 between the longest and the shortest chain in the design against the limit of 1.05. The top was given 10 chains (commit 57100f4).
- A global-route probe of the placed top found 110 overflowed edges on M2, M4 and M6 at the west edges of slices 1 and 2 and over link 1, where the spine's traffic crosses the slice-port regions. Detailed routing was not started. The congestion map will be read again before the top is routed.
