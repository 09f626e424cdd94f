Integration notes
=================

Mesquite-PFCWD is delivered as one hard block, ``mesquite_top``, with eight
copies of the hardened port partition ``mesquite_port`` and 17 SRAMs inside.
You connect it to the host's transmit and receive engines on its north edge,
to the eight MACs on its south edge, and to the management ring on its west
and east edges. Its ports and registers are described in :doc:`interface`.

Clocks
------

Drive ``core_clk`` from the NIC clock generator at 850 MHz, each
``port_clk_N`` from port N's PCS at 781.25 MHz, ``ring_clk`` at 125 MHz from
the management subsystem, and ``scan_clk`` at 100 MHz from the tester. The
block treats all of them as asynchronous to each other, so you need no phase
relation between them. Host-side ports are timed with 530 ps outside the
block in each direction, MAC inputs with 510 ps and MAC outputs with 640 ps,
and ring ports with 3.2 ns, all against the mean clock arrival at the
block's registers. Each port is modelled with a ``BUFx2_ASAP7_75t_R`` driver
and a 4 fF load.

The trees are built inside the block, so you balance nothing but the pins.
The table gives the insertion delay from each clock pin to the registers and
the skew between them, read from the routed layout of run 026 (release 1.6) with the
timer's late derate (1.05) included. The limits are the specification's:
600 ps for ``core_clk`` and ``ring_clk``, 350 ps for the port clocks, 100 ps
of ``core_clk`` skew across the levels and 80 ps in a partition's domain.

==================== ====================== ====================== =========
Clock and level      Slow corner (SS), ps   Fast corner (FF), ps   Skew, ps
==================== ====================== ====================== =========
``core_clk``, top    467.3 to 515.1         279.1 to 323.7         47.8
``port_clk_N``, top  256.2 to 269.5         137.4 to 149.5         12.6
``ring_clk``, top    446.2 to 467.7         262.2 to 297.5         21.5
``core_clk``, port   205.3 to 218.0         108.9 to 120.4         12.7
``port_clk``, port   178.7 to 191.3         95.5 to 107.2          12.6
``ring_clk``, port   156.0 to 171.0         81.6 to 93.3           14.9
==================== ====================== ====================== =========

The top's figures count from the block's pins to every register, the
partitions' registers included, and the skew column gives the slow corner.
The partition's count from its own pins. The top's tree is built of LVT
buffers, the partition's of RVT buffers. The SRAM clock pins are fed by a
buffer of their own from the register tree, and at the slow corner they take
their clock between 32.8 ps before and 46.8 ps after the earliest register.

Resets
------

Each domain has its own active-low reset (``rst_core_n``, ``rst_port_n_N``,
``rst_ring_n``). You can assert a reset at any time without a clock, and
must hold it for at least 64 ns. The block releases it through its own
two-stage synchronizers, so you can release the resets at any time and in
any order. The four-state reset check releases them together, and with each
domain last, and no control signal stays unknown in any of these orders.
Keep ``core_clk`` running for at least four cycles after ``rst_core_n``
rises before you expect ``host_txN_ready``. Each reset alone has the outcome
that :doc:`interface` lists, so you can reset one MAC port while the others
keep running.

Test
----

Hold ``test_mode`` and ``scan_en`` at 0 in normal operation. For scan shift,
set ``test_mode`` to 1 (every clock tree then runs on ``scan_clk``) and
``scan_en`` to 1. The scan outputs are 0 while ``test_mode`` is 0. Keep every
reset deasserted while the chains shift, because shift is timed with the
resets at 1 and their bypass of the synchronizers would otherwise reach the
registers.

========== ============================ ===================================
Chains     Owner                        Length (flops)
========== ============================ ===================================
0 to 7     top                          1,919 to 1,926 each, 15,401 in all
8 + 4N + K chain K of partition N       1,800 each, 7,200 a partition
========== ============================ ===================================

The chains are stitched by location after placement, and a lockup latch
stands wherever a chain passes from one clock tree to another. Every flop of
both levels is on a chain. ``make scan-shift-port scan-shift-top
SCAN_STAGE=final`` shifts a pattern through every chain of the routed
netlists in simulation.

Register ring
-------------

Send each access as a two-beat frame on ``ring_in`` with the hop count of the
node you address (0 for the top, N + 1 for partition N). The frame returns on
``ring_out`` 18 ring cycles later with the done bit set and, for a read, the
register's value. Frames can follow each other with no gap, so a full
register dump of one partition takes two ring cycles a register. While a
node's core side is in reset it serves no write: the frame returns with the
done bit clear, and you send it again once ``rst_core_n`` is released (see
:doc:`interface`). Because
status registers are refreshed continuously, a value can be up to 16 ring
cycles old.

Storm handling
--------------

After reset the watchdog flags a queue whose priority stays paused for 64
units of 1,024 core cycles (about 77 us). You can change that per partition
with ``STORM_THRESHOLD`` (0 disables the storm flags; episodes are still
recorded). The block then reclaims
the flagged queue with the largest pause history on its own; you can turn
that off with ``CONTROL`` bit 0 and still see the storm flags. ``host_irq``
tells you when a storm is pending or a reclaim has finished, if the matching
enable bits in ``CONTROL`` are set. From release 1.1 ``IRQ_STATUS`` bit 2
keeps a storm start until you clear it, so a storm that starts and ends
between two of your reads is still seen, and ``CONTROL`` bit 3 lets it raise
``host_irq``. Mask bit 2 if your software compares the whole
``IRQ_STATUS`` word as release 1.0 returned it.

Physical hand-off
-----------------

The block is 880 x 190 um, and each partition 100.008 x 65.88 um. Signal pins
use M5 on the north and south edges and M4 on the west and east edges. The
top routes M1 to M7 and the partitions M1 to M6. M8 and M9 carry only power.

======= ===== ====== ====================================================================
Edge    Layer Pins   Contents
======= ===== ====== ====================================================================
north   M5    3,414  host streams of port N above its column, then ``core_clk``,
                     ``scan_clk``, the scan ports, ``test_mode`` and ``rst_core_n``
                     over the middle of the block
south   M5    2,393  MAC streams of port N straight below its partition's pins,
                     ``port_clk_N`` and ``rst_port_n_N``; ``ring_clk`` in the
                     channel between partitions 3 and 4
west    M4    18     ``ring_in_*`` and ``rst_ring_n``
east    M4    17     ``ring_out_*``
======= ===== ====== ====================================================================

``ring_clk`` enters on the south edge, level with the partitions' own ring
clock pins, so that its trunk to the farthest partition is about 150 um
shorter than from the north edge.

Power grid
----------

The standard cells take VDD and VSS on M1 and M2 rails at a 0.54 um pitch.
M7 straps (0.544 um wide, 10.8 um pitch) join them through stacked vias, and
M8 and M9 straps (1.6 um wide, 21.6 um pitch) form the mesh above. You feed
the block from flip-chip bumps on M9. Each partition has its straps on M5
and M6 with its supply pins on M6, and the top joins them to its M7 straps.
The SRAMs, whose supply pins are on M4, have a grid of their own on M5 and
M6. The 3% static drop budget is split as 1.0% for the partition and 2.0%
for the top.

The static drop of run 026 (release 1.6), with ideal supplies at the pins or bumps, is
well inside each level's share. The power comes from the activity of the
whole workload run, which also holds long packet pairs on one port, so it
is lower than at full rate on every port:

=========== ======== ========= ========================================
Level       Share    Drop      Power counted
=========== ======== ========= ========================================
partition   1.0%     0.157%    4.00 mW, its own workload at TT
top         2.0%     1.626%    157.6 mW, each partition at a fixed
                               5.81 mW and the SRAMs at the
                               specification's figures
=========== ======== ========= ========================================

Views
-----

``make handoff`` builds both levels from the checkout and writes the
hand-off set to ``build/handoff``, with a ``README`` that lists every file
with the make rule that wrote it. The set of releases 1.1 to 1.3 (the top of
the storm-start ECO) is built at their commits. The set holds these
folders:

=================== ==========================================================
Folder              Contents
=================== ==========================================================
``gds/``            GDS of the top (partitions and memories merged) and of the
                    partition
``lef/``            abstracts of the top and the partition
``lib/``            timing views of each level for each mode (func, shift)
                    and corner (slow, fast, typical), and the partition's
                    joined view of each corner, which the top reads
``verilog/``        final netlists of both levels
``spef/``           one SPEF for each level
``sdc/``            stand-alone constraints for each level, mode and corner
=================== ==========================================================

The ASAP7 platform has one set of extraction rules, so you use each level's
SPEF at every corner. The stand-alone constraints need no sign-off helper
script. Each input delay is a number that already includes the clock arrival
at that corner. Each output delay keeps ``-reference_pin`` on a named
register clock pin, because only that form gives the same common clock path
credit as sign-off. If your tool cannot take a reference pin, the README
lists the arrival at each reference pin for you to subtract. The top's
constraints assume that each partition is read through its timing view.
``make handoff-sdc-check`` times both levels under the source and the
stand-alone constraints and fails on any difference over 0.5 ps. ``make
area-report`` writes the threshold mix and hold-cell area of both levels to
``build/reports/area.rst``, with the figures that rest on estimates marked.

Estimates
---------

The following figures rest on an estimate rather than on a model of the
layout:

- every timing figure that involves an SRAM, because the SRAM timing views
  are typical only (the constraints derate them by 10% at every corner),
- the SRAMs' power, which is the specification's figure,
- each partition's power at the top, a fixed 5.81 mW in the top's sign-off
  configuration (release 1.0's partition run), and the top's power and drop,
  which count the partitions at that figure,
- the top's timing with the partitions read through their timing views
  rather than their netlists.
