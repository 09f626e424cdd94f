Partition placement with scan
=============================

The partition ran through floorplan, grid, scan swap, global placement, scan
stitch, repair, detailed placement and setup repair on the stock flow, at
``CROSSING_DEPTH`` 12. Synthesis gave 15,548 cells (2,954 um2). The core is
97.8 x 63.7 um inside a die of 100.0 x 65.9 um, and the placed design holds
16,998 cells with 7,175 scan flops in four chains of at most 1,794. Two lockup
latches join the trees (core to port in chain 2, port to ring in chain 3).

An earlier run ended chain 0 on ``u_paused_sync.stage1[3]``, a synchronizer's
first stage. The stitch script compared the instance name with the escaped
brackets of the database, so its rule never matched. It now strips the escapes
and ends each chain on the last flop that is no first stage, and
``check_floorplan.py`` checks the end of every chain.

====================== ======================== ==============================
Check                  Before                   After
====================== ======================== ==============================
chain 0 ends on        ``u_paused_sync.stage1`` a staging buffer word
floorplan check        1 failure                passed
====================== ======================== ==============================

Timing after placement, with ideal clocks, OCV and uncertainty
(``timing.txt``):

========= ================== ========== ===================
Clock     Setup WNS (slow)   TNS        Hold WNS (fast)
========= ================== ========== ===================
core_clk  +134.1 ps          0          +3.0 ps
port_clk  +83.7 ps           0          +3.0 ps
ring_clk  +984.9 ps          0          +19.4 ps
========= ================== ========== ===================

Utilization is 58.1% of the core (cells and taps). 99.2% of the cells are RVT,
0.7% LVT and none SLVT. The placement steps took 35 s of tool time on eight
threads, and the whole make step about a minute. The placed netlist was proved
equal to the RTL with ``scan_en`` held at 0 (the equivalence step exited 0 after 50 s). The
early sign-off run on the placed DEF passed lock, placement, constraints,
exceptions and SDC in both modes.

The only input that is not registered at its pin, ``mac_tx_ready``, reaches
the output stage's enables through six cells with 365 ps to spare at depth 8.
