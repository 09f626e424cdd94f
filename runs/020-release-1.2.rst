Release 1.2: make signoff from a clean checkout
================================================

Release 1.2 is release 1.1 with its interface specification and
specification corrected where they left open or misstated what the design
does (the partition counters in resets, PFC frames during a core reset, a
threshold written during a pause, threshold 0, the PFC compare of a short
first beat, the top's starting credits and the undefined ``CONTROL`` bits).
Its RTL, constraints, layouts and bench are release 1.1's and record 018's
bench change (``rx_stray`` inside the run ``storm_start``). The release is
commit ``8c8d24f``.

Run
---

``make signoff`` ran in a fresh clone of ``8c8d24f`` placed beside the
specification's lock folder, with an empty build folder and an empty home:

.. code-block:: text

   env -i PATH=... HOME=<empty> FLOW_HOME=/opt/orfs/flow PDK_ROOT=/opt/pdk LANG=C.UTF-8 \
     make -j2 signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record

It started at 03:03 UTC and ended at 05:07 UTC (123 minutes). A first attempt in another
clone of the same commit (00:59 to 02:59 UTC) passed the partition and the
released top, but the kernel's out-of-memory killer stopped the ECO's whole
run 17 minutes into it, while a reset-use analysis of the flattened top (its
memories mapped to registers) ran beside it and took over 10 GB. Nothing else
ran beside the second attempt but benches of two threads.

The routed levels came out byte for byte as in runs 019 to 021 (SHA-256 of
the DEFs):

.. code-block:: text

   6f7428daf56f53de...  build/flow/top/final/6_final.def            (release 1.0 top)
   57d2a47b64c61f5f...  build/eco/storm_start/final/6_final.def     (release 1.1 and 1.2 top)
   06751004a1c8051c...  build/flow/port/final/6_final.def           (partition)

``--record`` left ``runs/signoff.csv`` unchanged: every recorded figure of
the three runs equals the one committed.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS mesquite_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mesquite_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mesquite_top_storm_start: 30 passed; not applicable: antenna, rebuilt, faults, record

The clone lay beside the lock folder, so the lock check of each run
compared it (``PASS lock 2 of 2`` for the partition and the released top,
``1 of 1`` for the ECO's top).

Worst slack of each mode and corner (``report.json``), in ps, the same as in
run 021:

==============  ========  ========  ========  ========  ========  ========
level           setup SS  setup TT  setup FF  hold SS   hold TT   hold FF
==============  ========  ========  ========  ========  ========  ========
port, func      +80.1     +295.3    +325.2    +24.5     +11.6     +7.2
port, shift     +4534.8   +4589.1   +4617.3   +24.7     +10.5     +6.3
1.0 top, func   +120.5    +269.8    +353.8    +41.1     +26.1     +14.5
1.0 top, shift  +3635.3   +4260.8   +4369.3   +41.1     +26.1     +14.5
1.2 top, func   +120.5    +269.8    +353.8    +41.1     +26.1     +14.5
1.2 top, shift  +3635.9   +4261.5   +4369.9   +41.1     +26.1     +14.5
==============  ========  ========  ========  ========  ========  ========

The ECO's top against the released top: 186 cells added, 52 removed, 0
moved, 0 resized, 531 nets rerouted, as in run 021. Its mutant draw caught
27 of 30 (90%) and 17 of 20 control mutants (85%), where run 021 caught 26
(86.7%): ``rx_stray`` now catches mutant 21, as the function-group run of
record 018 showed. This is the first whole sign-off run to count it. The
released top's draw is unchanged (86.7%, 85% of control), and the
partition's 100% (80% of control). The ECO's bench runs took 50 s against
the aim of 40 s; the other two runs' benches stayed under 40 s.

Project checks
--------------

``make project-checks`` ran the released top's checks and then the ECO's,
and every one passed:

.. code-block:: text

   PASS timing checks: flat-timing typical-hold hold-area vt-mix clock-tree     (1.0 top)
   port: scan shift passed on all chains
   top: scan shift passed on all chains
   together   PASS   1.4 s  0 unknown signals       (and each of the 10 other release orders)
   PASS timing checks: flat-timing typical-hold hold-area vt-mix clock-tree     (1.2 top)
   top: scan shift passed on all chains                                          (1.2 top, routed partition)
   PASS project checks

Hold cells take 6.14% of the partition's standard-cell area and 7.80% of
the released top's, SLVT 3.55% and 4.03% of the area; hold at the typical
corner is +12.1 ps at the partition and +25.6 ps at the top with the
partition's view; every unannotated driver at each top is one of the 289
tie cells and drivers without loads. The ECO's scan shift read the routed
netlists of both levels. These are run 021's figures.

What was not run
----------------

``make handoff`` was not run for this release: the layouts and constraints
are release 1.1's, whose hand-off sets are described in record 017.
