Release 1.1: make signoff from a clean checkout
================================================

Release 1.1 is release 1.0 plus the storm-start ECO
(``runs/016-storm-start-eco.rst``), at commit ``573a790``. Its
``make signoff`` ran in a fresh clone of that commit under ``/var/cache``,
with an empty build folder and an empty home, and with the machine running
nothing else:

.. code-block:: text

   env -i PATH=... HOME=<empty> FLOW_HOME=/opt/orfs/flow PDK_ROOT=/opt/pdk LANG=C.UTF-8 \
     make -j2 signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record

It synthesised and laid out both levels, patched the released top with the
ECO, ran the whole sign-off of the partition (12 jobs), then the whole runs
of the released top and of the ECO's top side by side (6 jobs each), and
then the project's own checks of both tops, in 233.3 minutes of wall time
(04:56 to 08:49 UTC). The memory in use peaked at about 37 GB of 47 with the
two top runs side by side, and the load average at about 17 on 15 cores.

The routed levels came out byte for byte as the release 1.0 run and the
working build of run 020 (SHA-256 of the DEFs):

.. code-block:: text

   6f7428daf56f53de...  build/flow/top/final/6_final.def            (release 1.0 top, as run 019)
   57d2a47b64c61f5f...  build/eco/storm_start/final/6_final.def     (release 1.1 top, as run 020)
   06751004a1c8051c...  build/flow/port/final/6_final.def           (partition, as run 019)

``runs/signoff.csv`` was left unchanged by ``--record``: every recorded
figure of the three runs equals the one already committed.

The lock
--------

The clone lay in ``/var/cache``, beside which there is no lock folder, so
the lock check of all three runs printed ``N/A lock there is no
../shared/lock, so nothing was compared``. The lock was compared in a
second clone of the same commit placed beside it, with ``signoff run
CONFIG --only lock`` and an output folder of its own for each
configuration: ``PASS lock 2 of 2`` for the partition and for the
released top, ``PASS lock 1 of 1`` for the ECO. The locked files are the
limits and the frozen RTL, which do not depend on the build.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS mesquite_port: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mesquite_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mesquite_top_storm_start: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

Excerpts of the two top runs (the released top first, then the ECO's; the
times count from each run's start):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 766 s                 (ECO)
   PASS  slack        39 of 39 items passed, 1217 s / 1507 s
   PASS  gatesim      22 of 22 items passed, 4808 s / 24 of 24, 4858 s
   PASS  sdc          30 of 30 items passed, 7855 s / 8140 s
   PASS  mutants      2 of 2 items passed, 8722 s / 9093 s
   PASS  drc          3 of 3 items passed, 8872 s / 9040 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s / 9 of 9

Worst slack of each mode and corner, with the 5% derates and the clock
uncertainty (each run's ``report.json``), in ps:

==============  ========  ========  ========  ========  ========  ========
level           setup SS  setup TT  setup FF  hold SS   hold TT   hold FF
==============  ========  ========  ========  ========  ========  ========
port, func      +80.1     +295.3    +325.2    +24.5     +11.6     +7.2
port, shift     +4534.8   +4589.1   +4617.3   +24.7     +10.5     +6.3
1.0 top, func   +120.5    +269.8    +353.8    +41.1     +26.1     +14.5
1.0 top, shift  +3635.3   +4260.8   +4369.3   +41.1     +26.1     +14.5
1.1 top, func   +120.5    +269.8    +353.8    +41.1     +26.1     +14.5
1.1 top, shift  +3635.9   +4261.5   +4369.9   +41.1     +26.1     +14.5
==============  ========  ========  ========  ========  ========  ========

The ECO against the released top (``[frozen]`` and goals): 186 cells
added, 52 removed, 0 moved, 0 resized, 531 nets rerouted; 86,240 placed
cells against 86,106.

Other figures: static drop 0.199% (partition), 1.628% (both tops); power
5.81 mW (partition), 166.64 mW (1.0 top) and 166.65 mW (1.1 top); DRC 0
violations on 36 of 77 windows (partition) and on 335 of 1,672 (each top);
LVS and routing pass; coverage 100% / 99.55% (partition), 99.83% / 99.60%
(both tops, lines / branches); mutants 100% (80% of control) at the
partition and 86.7% (85% of control) at both tops, with the same seven
survivors at both tops, all in released logic; bench runs 89 s
(partition), 94 s (1.0 top) and 106 s (1.1 top), against the aim of 40 s.

Project checks
--------------

``make project-checks`` ran the released top's checks and then the ECO's:

.. code-block:: text

   PASS timing checks: flat-timing typical-hold hold-area vt-mix clock-tree     (1.0 top)
   port: scan shift passed on all chains
   top: scan shift passed on all chains
   together   PASS   2.2 s  0 unknown signals       (and each of the 10 other release orders)
   PASS timing checks: flat-timing typical-hold hold-area vt-mix clock-tree     (1.1 top)
   top: scan shift passed on all chains                                          (1.1 top, partition placed)
   together   PASS   2.9 s  0 unknown signals       (patched RTL, and each of the 10 other orders)
   PASS project checks

On the ECO's top: flat timing passes in both modes at SS, TT and FF (func SS
setup +46.3 ps over 154,325 endpoints, func FF hold +8.9 ps); hold at the
typical corner +25.6 ps in both modes with the partition's view and +18.7
ps flat; hold cells 7.79% of the standard-cell area (11,401 cells, 622 of
them, 0.38%, at macro inputs); SLVT 5.99% of cells and 4.02% of the area;
flat ``core_clk`` insertion 503.3 ps at the slow corner with 43.1 ps of
skew, ``ring_clk`` 416.5 ps, ``port_clk_0`` 272.0 ps. Every unannotated
driver was a tie cell or a driver without a load (289 at each top).

The scan shift of the ECO's top simulated its eight top chains (1,870 to
1,877 flops) on the ECO's routed netlist, but with the partition's placed
netlist (``build/flow/port/place/3_place.v``): ``eco-scan-shift`` did not
name the routed one, which its own comment promised. The released top's
check in the same run shifted all 40 chains on the routed netlists of both
levels, and the partition is the same in both releases. ``65e196c`` makes
``eco-scan-shift`` read the partition's routed netlist; run in the same
clone and build after the release run, it read
``build/flow/port/final/6_final.v`` beside the ECO's routed top netlist and
shifted all 40 chains (8 top chains of 1,870 to 1,877 flops, 32 partition
chains of 1,793 to 1,794), the runs from zero, one and random states
differing in no output bit once the chains had filled.

Hand-off
--------

``make handoff THREADS=8 CHECK_THREADS=2`` ran in the same clone after the
release run (9.8 minutes): 35 files in ``build/handoff`` (release 1.0) and
35 in ``build/handoff-1.1`` (release 1.1), and the stand-alone constraints
of all 18 level, mode and corner runs (partition, 1.0 top and 1.1 top)
timed within 0.001 ps of their source constraints.
