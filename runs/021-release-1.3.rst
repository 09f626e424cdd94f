Release 1.3: make signoff from a clean checkout
================================================

Release 1.3 is release 1.2 with the storm run's reclaim-rate measurement of
record 019: every one of the eight ports enqueues at full rate while the
victim's segment is walked, and the figure is the least-squares slope of the
interrupt delay over eight walks of 16 to 200 cells. Its RTL, constraints and
layouts are release 1.2's. The release is commit ``636e70f``; the commits
after ``ba359d2`` that it holds change only the README, ``runs/`` and the
``repair/`` folder, which no make rule reads.

Run
---

``make signoff`` ran in a fresh clone of ``636e70f`` placed beside the
specification's lock folder, with an empty build folder and an empty home:

.. code-block:: text

   env -i PATH=... HOME=<empty> FLOW_HOME=/opt/orfs/flow PDK_ROOT=/opt/pdk PYTHON_EXE=... LANG=C.UTF-8 \
     make -j2 signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record

It started at 06:11 UTC and ended at 08:26 (134 minutes) UTC. Beside it ran layouts,
sign-off runs and benches of the transmit and reset repair in another
folder, so its time is no figure of the flow alone; samples of the memory in
use read up to 35 GB of 47.

The routed levels came out byte for byte as in runs 019 to 022 (SHA-256 of
the DEFs):

.. code-block:: text

   6f7428daf56f53de...  build/flow/top/final/6_final.def            (release 1.0 top)
   57d2a47b64c61f5f...  build/eco/storm_start/final/6_final.def     (release 1.1 to 1.3 top)
   06751004a1c8051c...  build/flow/port/final/6_final.def           (partition)

``--record`` changed one figure a run in ``runs/signoff.csv``:
``bench_reclaim_cycles_per_cell`` went from 1.995 to 1.998 for the
partition, the released top and the ECO's top. Every other recorded figure
equals the one committed.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS mesquite_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mesquite_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mesquite_top_storm_start: 30 passed; not applicable: antenna, rebuilt, faults, record

The clone lay beside the lock folder, so the lock check of each run
compared it (``PASS lock 2 of 2`` for the partition and the released top,
``1 of 1`` for the ECO's top).

The reclaim rate
----------------

Each of the three runs' benches printed ``FIGURE reclaim_cycles_per_cell
1.998`` in the storm run, against the specification's goal of at most 2.0,
the same figure as the bench runs of record 019 at ``ba359d2`` with seed 1.
The goal check (``goals``) of each run passed on it.

Worst slack of each mode and corner (``report.json``), in ps, the same as in
runs 021 and 022:

==============  ========  ========  ========  ========  ========  ========
level           setup SS  setup TT  setup FF  hold SS   hold TT   hold FF
==============  ========  ========  ========  ========  ========  ========
port, func      +80.1     +295.3    +325.2    +24.5     +11.6     +7.2
port, shift     +4534.8   +4589.1   +4617.3   +24.7     +10.5     +6.3
1.0 top, func   +120.5    +269.8    +353.8    +41.1     +26.1     +14.5
1.0 top, shift  +3635.3   +4260.8   +4369.3   +41.1     +26.1     +14.5
1.3 top, func   +120.5    +269.8    +353.8    +41.1     +26.1     +14.5
1.3 top, shift  +3635.9   +4261.5   +4369.9   +41.1     +26.1     +14.5
==============  ========  ========  ========  ========  ========  ========

The mutant draws are those of run 022: the partition 100% (80% of
control), the released top 86.7% (85%), the ECO's top 90% (85%). The
benches' runs took 44 s (partition), 47 s (released top) and 51 s (ECO's
top) against the aim of 40 s.

Project checks
--------------

``make project-checks`` ran the released top's checks and then the ECO's,
and every one passed:

.. code-block:: text

   PASS timing checks: flat-timing typical-hold hold-area vt-mix clock-tree     (1.0 top)
   port: scan shift passed on all chains
   top: scan shift passed on all chains
   together   PASS   1.0 s  0 unknown signals       (and each of the 10 other release orders)
   PASS timing checks: flat-timing typical-hold hold-area vt-mix clock-tree     (1.3 top)
   top: scan shift passed on all chains                                          (1.3 top, routed partition)
   together   PASS   1.3 s  0 unknown signals       (and each of the 10 other release orders)
   PASS project checks

What was not run
----------------

``make handoff`` was not run for this release: the layouts and constraints
are release 1.1's, whose hand-off sets are described in record 017.
