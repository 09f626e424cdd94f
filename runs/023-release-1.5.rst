Release 1.5: make signoff from a clean checkout
================================================

Release 1.5 is release 1.4 with three corrections to its documents: the
integration notes' Storm handling section now says that ``STORM_THRESHOLD``
0 disables the storm flags while episodes are still recorded, as the
register table says; the README's power row and the integration notes'
drop table now state that the top's power and drop count each partition
at the fixed 5.81 mW of the top's sign-off configuration
(``[power.macro_mw]``, release 1.0's partition figure), not at the
partition's own 4.00 mW; and the specification's section on history,
victim selection and reclaim no longer tells the storm-start flag's release
history. Its RTL, constraints, layout scripts and bench are release 1.4's.
The release is commit ``5059a90``.

Run
---

``make signoff`` ran in a fresh clone of ``5059a90`` placed beside the
specification's lock folder, with an empty build folder and an empty home
(run 025):

.. code-block:: text

   env -i PATH=... HOME=<empty> FLOW_HOME=/opt/orfs/flow PDK_ROOT=/opt/pdk LANG=C.UTF-8 \
     make -j2 signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record

It started at 11:32 UTC and ended at 13:15 UTC (102 minutes). Bench builds
and a layout of the next change ran beside it, so the partition's bench
runs took 76 s in all against 46 s in run 024; no check timed out.

The routed levels came out byte for byte as in run 024 (SHA-256 of the
DEFs):

.. code-block:: text

   e22865e8af0f2bd0...  build/flow/port/final/6_final.def
   0af55666c7fe27cc...  build/flow/top/final/6_final.def

``--record`` left ``runs/signoff.csv`` unchanged.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS mesquite_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mesquite_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS project checks

Each run's lock check compared the clone with the lock folder (``PASS lock
2 of 2``). Every figure of ``report.json`` that the README's table quotes
equals run 024's: worst slack (partition func SS setup +144.2 ps, shift FF
hold +4.1 ps; top func SS setup +59.2 ps, func FF hold +15.8 ps), reclaim
rate 1.996 cycles a cell, coverage, mutants (partition 100% and 90% of
control, top 90% and 85% of control), power 4.00 mW and 156.8 mW (139.7 mW
of it macros: eight partitions at 5.81 mW and the SRAMs at the
specification's figures), static drop 0.157% and 1.624%. The project
checks passed: flat timing in both modes at both corners, hold at the
typical corner (+14.4 ps partition, +26.5 ps top, in func), hold-cell area
5.91% and 8.63%, SLVT 3.05% and 3.37% of the area, clock trees, scan shift
of all chains and the four-state reset check in all 11 release orders.

What was not run
----------------

``make handoff``, ``make area-report``, ``make skew-windows`` and ``make
depth-sweep`` were not run for this release: the layouts, constraints and
RTL are release 1.4's, whose figures record 022 gives.
