Top placement with eight partition blocks
=========================================

The top was synthesized with ``mesquite_port`` as a black box and the memories
by their Liberty views: 40,725 cells, 14,959 of them registers, and 30,896 um2
with the macros. That is 2.5 times the 16,000 cells of the plan, so the planned
size needs correcting.

It was then placed with the partition's abstract LEF and timing models, taken
from the placed partition. The floorplan puts the eight partitions on the
core's south edge with channels of 8.0 um, the data banks R0 above them, the
link banks on the west side of each column and the history bank between the
columns of ports 3 and 4.

The scan stitch stops: 14,953 scan flops in the six chains that the top's
ports allow come to 2,493 a chain, over the limit of 2,000. The trial placement
was run with the limit raised to 2,500 (``SCAN_MAX_FLOPS=2500`` on the make
command line), and ``check_floorplan.py`` fails it on all six chains. The top
needs at least eight chains, so ``scan_in`` and ``scan_out`` need two more bits.

All other floorplan checks pass: channels of 7.99 and 8.05 um, partitions on
the core's south edge, partitions and data banks R0, no cell within 2 um of a
macro, every pin on its side, signals within M1 to M7, power on M8 and M9 and a
buffered ``scan_en``. The early sign-off run on the placed DEF passed lock,
placement, constraints, exceptions and SDC in both modes. It notes that the 32
partition scan outputs have no timing arcs, because the partition's view is
written with ``test_mode`` held low.

The first placement missed core_clk by 86 ps. Run 005 records the fix and the timing after it.
