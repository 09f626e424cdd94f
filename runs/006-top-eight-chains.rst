Top placement with eight scan chains
====================================

Run 003 showed that the top's 14,953 scan flops do not fit six chains of at
most 2,000. The top's scan ports were widened to 40 bits, so the top now has
chains 0 to 7 and partition N's chain K is chain 8 + 4N + K. The top was then
synthesized, placed and stitched again, with the partition at a crossing depth
of 12.

The stitch put 1,863 to 1,870 flops on each chain, with one lockup latch where
chain 7 passes from the core tree to the ring tree, and the floorplan and scan
check passed on both levels::

   top: pass scan chain 7: 1863 flops, 1 lockup latches, ends at scan_out[7]
   top: pass every scan flop on a chain: 14953 of 14953
   floorplan check: passed

========================== ============== ==============
Figure                     Run 005        This run
========================== ============== ==============
top chains                 6 of 2,493     8 of at most 1,870
core_clk setup WNS (slow)  +104.4 ps      +110.3 ps
core_clk hold WNS (fast)   -10.0 ps       -9.1 ps (TNS -32.8 ps)
port clocks setup WNS      +294.9 ps      +295.4 ps
ring_clk setup WNS         +427.7 ps      +584.8 ps
placed cells               57,317         57,667
cell area                  9,318.0 um2    9,360.1 um2
SLVT share                 1.4%           1.6%
========================== ============== ==============

The early sign-off passed lock, placement, exceptions and constrained on this
DEF, with 32 partition scan pins noted as having no driver yet. Hold is not
repaired before the clock tree, so the fast-corner miss on ``core_clk`` is
expected here and is left for the clock-tree step. The whole chain of make
steps (partition placement, equivalence, views, top synthesis and placement,
both early runs and the floorplan check) took 13 minutes on eight threads.
