Partition size against crossing depth
=====================================

The partition was synthesized at the slow corner with every threshold flavour
at each accepted ``CROSSING_DEPTH``, with registers kept by name and polarity.
The RTL was still being written, so these counts are a reading of the RTL as it
stood, and will be taken again once it is complete. An earlier reading an hour
before differed by under 1%.

===== ====== ========= ============= ========================
Depth Cells  Registers Area (um2)    Slack by estimate (ps)
===== ====== ========= ============= ========================
6     12,898 5,487     2,341.6       1
8     13,715 6,049     2,545.3       6
10    14,705 6,627     2,762.6       6
12    15,493 7,189     2,952.4       11
===== ====== ========= ============= ========================

One entry of both crossing FIFOs costs about 400 cells, against the 600 of the
plan, and no depth brings the partition near the planned 24,000 cells. Depth 12
is the nearest, and it is now the RTL's default and the flow's setting
(``CROSSING_DEPTH`` in ``flow/flow.mk``), so the top's instance without a
parameter matches the hardened layout. With the 5% of wire margin that
synthesis keeps since run 005, depth 12 gives 15,548 cells and 2,954 um2.

Under 0.6% of the cells are SLVT at every depth. The latest path at every depth is a pause timer's ``active`` flag feeding back
to itself (``u_pause_timers.g_timer[N].active``), which meets the clock.
