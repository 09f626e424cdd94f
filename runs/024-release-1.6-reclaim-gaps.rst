Release 1.6: no gap on the MAC while a reclaim walk runs
========================================================

Release 1.6 mends a fault of releases 1.0 to 1.5 in the top's transmit
columns and lays the top out anew. The partition's RTL and layout are
release 1.5's. The release is commit ``904631b``.

Fault
-----

During a reclaim walk the walker came first at the two resources that the
transmit read engine of the same port needs for each cell: the link bank's
read port, where the engine walks the chain, and the free store, where the
engine frees each cell at its data read. The walker read a link entry and
freed a cell every second cycle, and the last two cells of a segment in
consecutive cycles. An engine read whose slot fell on one of those waited a
cycle, and a packet that had started on an idle MAC ran dry for a port
cycle: ``mac_txN_valid`` fell inside the packet with ``mac_txN_ready``
high.

Mend
----

.. list-table::
   :header-rows: 1

   * - unit
     - before
     - now
   * - link unit, read port
     - reclaim walk, engine, chain pop
     - engine, reclaim walk, chain pop
   * - free store
     - walker's free first; the engine's data read waited for a free slot
     - engine's free first; the walker frees in a cycle without one, while
       three of the twelve places of the recycle and chain-push FIFOs stay
       open after that cycle's allocation and chain push
   * - reclaim walker
     - read an entry, free the cell, then read the next: two cycles a cell
     - reads the next cell from the entry returned in the same cycle, as
       the engine does, and queues read cells in a four-entry FIFO for their
       frees, so it reads and frees up to a cell a cycle in the slots that
       the engine leaves; it also reads the last cell's entry, which keeps
       the end test off the read address
   * - read engine
     - no check of the wait
     - an assertion that the data read never waits for the free store

With the engine at its full rate of 0.46 cells a core cycle on the walked
port, the walker's share of each resource is at most 0.54, since each
freed cell leaves the free store either to an allocation or through a
link write, which also carries the enqueue links. A first version that
kept three places without counting the cycle's drains walked a 100-cell
segment in 204 cycles in the transmit column's unit bench (other queues at
full MAC rate); counting them took it to 189 cycles, with every MAC slot
used in both.

Tests
-----

The test was written from the issue by a helper that did not write the
RTL: run ``reclaim_gaps``, held inside run ``storm`` so that the bench stays
at twelve runs. On ports 2 and 5 side by side, every priority but q2 is
paused with one packet of 64 to 400 bytes a queue, the seven queues enter
storm, reclaim is enabled, and a 64-byte packet goes to q2 every 16 to 48
core cycles for 1,500 cycles, in six rounds (84 walks). Every MAC beat is
checked for gaps, and each round checks the reclaim count, the last
victim's cells and packets, the interrupt, the storm flags and the queue
depths. On release 1.5's RTL it fails (the helper saw 1 to 9 gaps on each
of seeds 1 to 20, alone and inside ``storm``); the first errors of seed 1:

.. code-block:: text

   ERROR 13855708 ns mac_tx2: valid low inside packet 4800005e
   ERROR 24084635 ns mac_tx5: valid low inside packet a80000c3
   ERROR 24107228 ns mac_tx2: valid low inside packet 480000bd

On the repaired RTL it passes: 559 q2 packets, no gap.

The faster walker exposed a race in run ``storm``: its same-port order
check read ``RECLAIM_COUNT``, ``LAST_VICTIM``, ``LAST_CELLS`` and
``LAST_PACKETS`` in separate ring reads, and the port's second reclaim now
completes about 32 ring cycles after the first (about 53 before), between
two of those reads:

.. code-block:: text

   ERROR 12620300 ns storm: first reclaim on port 6 was 8032 with 180 cells, expected queue 2 with 20

The check now keeps a status sample only when the ``RECLAIM_COUNT`` read
before it and the one read after it agree, and checks packets as well as cells of both
reclaims; a cell count off by one in either direction fails it. The same
race failed run ``port0``, which the fix also passes. The interface
specification now states that the four registers change together and cross
as one copy.

The reclaim rate is measured as before, with every port enqueuing at full
rate. Its figure moves with the phase of the traffic to the walks: on an
intermediate RTL (three places kept without counting drains) it read 1.982
to 2.008 as the traffic start moved by one ring frame, so the rate traffic
now starts at the cycle at which it started before the check's extra ring
reads. On the released RTL the storm run read 1.866 (seed 1) and 1.859 to
1.883 on seeds 2 to 4, and in a probe build whose rate traffic started 0
to 61 core cycles later (ten starts) it read 1.862 to 1.871. That probe is
not part of the bench.

Run
---

``make signoff`` ran in a fresh clone of ``904631b`` placed beside the
specification's lock folder, with an empty build folder and an empty home
(run 026):

.. code-block:: text

   env -i PATH=... HOME=<empty> FLOW_HOME=/opt/orfs/flow PDK_ROOT=/opt/pdk PYTHON_EXE=... LANG=C.UTF-8 \
     make -j2 signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record

It started at 15:01 UTC and ended at 16:31 UTC (90 minutes). Bench probes,
the area, skew-window and hand-off builds of a working copy and, at the end,
a local CI run ran beside it. A clone of an earlier commit had started a
minute before and was stopped, because that commit held a broken unit bench
(``tests/unit/link_unit_tb.sv``, outside the build); ``904631b`` restores it.

The partition's DEF is release 1.5's; the top's is new, and a working copy
laid out from the same inputs before the run gave the same one (SHA-256):

.. code-block:: text

   e22865e8af0f2bd0...  build/flow/port/final/6_final.def
   ef42d58f3b44dd57...  build/flow/top/final/6_final.def

``make area-report``, ``make skew-windows``, ``make handoff`` and ``make
images`` ran in that working copy.

Layout
------

The flow's final report of the top, at the slow corner for setup and the
fast corner for hold, before sign-off's derates, against release 1.5's:

==========  ================  ================
clock       release 1.5       release 1.6
==========  ================  ================
core_clk    +48.0 / +12.1 ps  +42.2 / +17.3 ps
port_clk_N  +105.4 / +25.2    +105.0 / +22.1
ring_clk    +267.3 / +18.7    +288.3 / +19.2
==========  ================  ================

Global routing left an overflow of 6 (4 in release 1.5), which detailed
routing cleared.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS mesquite_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mesquite_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Each run's lock check compared the clone with the lock folder (``PASS lock
2 of 2``). ``--record`` wrote the figures to ``runs/signoff.csv``: the
reclaim rate of both levels (1.996 to 1.866) and the top's layout figures.

Worst slack of each mode and corner (``report.json``), in ps:

==============  ========  ========  ========  ========  ========  ========
level           setup SS  setup TT  setup FF  hold SS   hold TT   hold FF
==============  ========  ========  ========  ========  ========  ========
port, func      +144.2    +288.0    +323.2    +27.4     +13.3     +8.0
port, shift     +4513.2   +4580.3   +4615.6   +24.6     +9.7      +4.1
top, func       +45.6     +260.8    +349.1    +45.6     +30.5     +16.4
top, shift      +3542.5   +4301.1   +4459.5   +47.0     +30.5     +16.5
==============  ========  ========  ========  ========  ========  ========

Function: the twelve runs passed at both levels (62 s at each, against the
aim of 40 s), with 128 bits a port cycle on transmit and receive and a
reclaim rate of 1.866 cycles a cell. Coverage: partition 100% of lines and
99.59% of branches, top 100% and 99.82%. Mutants: partition 100% (90% of
control, the same two control survivors as in release 1.4), top 27 of 30
(90%) and 17 of 20 control (85%), the same six survivors as in releases 1.1
to 1.5. Gate-level runs passed from three random starts and all ones on
both levels' synthesized and final netlists.

Physical: static IR drop 0.157% at the partition and 1.626% at the top;
power 4.00 mW and 157.6 mW at TT on the workload run's activity, the top
counting each partition at a fixed 5.81 mW. DRC: no violation on the
sampled windows (36 of 77 at the partition, 335 of 1,672 at the top); LVS
and routing pass.

Project checks
--------------

.. code-block:: text

   setup flat func slow: worst 27.1 ps, 0 failing endpoints of 155777
   hold flat func fast: worst 8.9 ps, 0 failing endpoints of 155251
   hold flat shift fast: worst 8.9 ps, 0 failing endpoints of 88400
   PASS hold top func typical: worst hold slack 30.2 ps, no failing endpoint
   PASS hold-cell area at top: 8.46% is within 10.00%
   PASS SLVT share at top: 3.21% of the standard-cell area is within 35.00%
   core_clk     all        48186     467.3     515.1      47.8        600        100
   top: scan shift passed on all chains
   PASS project checks

The top's eight chains hold 1,919 to 1,926 flops (15,401 in all, 440 more
than in release 1.5, from the walkers' FIFOs and registers). The memories'
clock pins take their clock between 32.8 ps before and 46.8 ps after the
earliest register at the slow corner. The four-state reset check passed in
all 11 release orders. ``make handoff`` wrote 35 files, and all 12
stand-alone constraint runs timed within 0.000 ps of the source
constraints.

What was not run
----------------

``make depth-sweep`` was not run on this RTL; its figures are release
1.4's. The reclaim-rate probe over traffic starts ran on a copy of the
bench outside the tree. Nothing proves that the engine's free is never
refused; the read engine's assertion held in every bench run of a build
with assertions enabled (the twelve runs, ``reclaim_gaps`` alone and
``storm`` on seeds 1 to 4).
