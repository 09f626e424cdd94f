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
relation between them. The core clock tree inside the block has an insertion
delay of at most 600 ps from the ``core_clk`` pin to any sink, the port trees
at most 350 ps and the ring tree at most 600 ps. Host-side ports are timed
with 530 ps outside the block in each direction, MAC inputs with 510 ps and
MAC outputs with 640 ps, and ring ports with 3.2 ns, all against the mean
clock arrival at the block's registers. Each port is modelled with a
``BUFx2_ASAP7_75t_R`` driver and a 4 fF load.

Resets
------

Each domain has its own active-low reset (``rst_core_n``, ``rst_port_n_N``,
``rst_ring_n``). You can assert a reset at any time without a clock, and
must hold it for at least 64 ns. The block releases it through its own
synchronizers, so you can release it at any time. Keep ``core_clk`` running for at least four cycles after
``rst_core_n`` rises before you expect ``host_txN_ready``. Each reset alone
has the outcome that :doc:`interface` lists, so you can reset one MAC port
while the others keep running.

Test
----

Hold ``test_mode`` and ``scan_en`` at 0 in normal operation. For scan shift,
set ``test_mode`` to 1 (every clock tree then runs on ``scan_clk``) and
``scan_en`` to 1. The block has 40 chains: chains 0 to 7 belong to the top,
and chain 8 + 4N + K is chain K of partition N. Each chain holds at most 2,000
flops. The scan outputs are 0 while ``test_mode`` is 0. Keep every reset
deasserted while the chains shift, because shift is timed with the resets at
1 and their bypass of the synchronizers would otherwise reach the registers.

Register ring
-------------

Send each access as a two-beat frame on ``ring_in`` with the hop count of the
node you address (0 for the top, N + 1 for partition N). The frame returns on
``ring_out`` 18 ring cycles later with the done bit set and, for a read, the
register's value. Frames can follow each other with no gap, so a full
register dump of one partition takes two ring cycles a register. Because
status registers are refreshed continuously, a value can be up to 16 ring
cycles old.

Storm handling
--------------

After reset the watchdog flags a queue whose priority stays paused for 64
units of 1,024 core cycles (about 77 us). You can change that per partition
with ``STORM_THRESHOLD`` (0 turns the watchdog off). The block then reclaims
the flagged queue with the largest pause history on its own; you can turn
that off with ``CONTROL`` bit 0 and still see the storm flags. ``host_irq``
tells you when a storm is pending or a reclaim has finished, if the matching
enable bits in ``CONTROL`` are set.

Physical hand-off
-----------------

The block is about 880 x 190 um. Its signal pins use M1 to M7, and M8 and M9
carry only power, fed from flip-chip bumps on M9. The host pins are on the
north edge above each port's column, and each port's MAC pins are on the south
edge below its partition, port 0 at the west. ``core_clk``, ``ring_clk``,
``scan_clk`` and the test pins are on the north edge over the middle of the
block, and the ring's data pins on the west and east edges. The hand-off views are the GDS,
the LEF abstract, a Liberty view for each corner and mode, the netlist, the
parasitics and the SDC for each mode (``make views``). Every figure that
depends on the SRAMs rests on their typical-only models and is an estimate.
