Release 1.0: make signoff from a clean checkout
================================================

Release 1.0 is commit ``8272455`` (run 019). Its ``make signoff`` ran in a
fresh clone of that commit, with an empty build folder and an empty home:

.. code-block:: text

   env -i PATH=... HOME=<empty> FLOW_HOME=/opt/orfs/flow PDK_ROOT=/opt/pdk \
     make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--record

It synthesised and laid out both levels, ran the whole sign-off of the
partition and then of the top, and then the project's own checks, in
195.5 minutes of wall time. The routed top and partition came out byte for
byte as the trial of run 019 (``runs/014-top-clock-tree-lvt.rst``) and, for
the partition, as run 016 (same DEF checksums). ``runs/signoff.csv`` holds
the figures that this run recorded.

Three earlier starts in clean clones were stopped and are not counted. At
``5a9a3fb`` the stock flow's steps ran side by side under ``make -j2`` and
the partition's floorplan failed for want of its input (fixed in
``bfe3983``). At ``bfe3983`` the own clock tree check, run beside the whole
runs, failed on ``core_clk`` (605.0 ps) and make then did not start the
top's whole run; since ``e5e5f31`` the own checks run after the whole runs,
and all of them run. The start at ``e5e5f31`` was stopped for the LVT clock
tree of ``8272455``.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS mesquite_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mesquite_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Excerpts of the top's run:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 657 s
   PASS  ir           2 of 2 items passed, 3011 s
   PASS  drc          3 of 3 items passed, 6667 s
   PASS  mutants      2 of 2 items passed, 6971 s
   PASS  clocks       13 of 13 items passed, 7887 s
   PASS  sdc          30 of 30 items passed, 7896 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s

Worst slack of each mode and corner, with the 5% derates and the clock
uncertainty (``report.json``, figures), in ps:

=============  ========  ========  ========  ========  ========  ========
level          setup SS  setup TT  setup FF  hold SS   hold TT   hold FF
=============  ========  ========  ========  ========  ========  ========
port, func     +80.1     +295.3    +325.2    +24.5     +11.6     +7.2
port, shift    +4534.8   +4589.1   +4617.3   +24.7     +10.5     +6.3
top, func      +120.5    +269.8    +353.8    +41.1     +26.1     +14.5
top, shift     +3635.3   +4260.8   +4369.3   +41.1     +26.1     +14.5
=============  ========  ========  ========  ========  ========  ========

Other figures: static drop 0.199% (partition, 1.0% share) and 1.628%
(top, 2.0% share); power 5.81 mW (partition) and 166.6 mW (top, the
partitions counted at 5.81 mW and the SRAMs at the specification's
figures); DRC 0 violations on 36 of 77 windows (partition) and 335 of 1,672
(top); LVS and routing pass; mutants 100% (80% of control) and 86.7% (85%);
coverage 100% / 99.55% and 99.83% / 99.60% (lines / branches); bench runs
63 s and 79 s.

Project checks
--------------

.. code-block:: text

   PASS timing checks: flat-timing typical-hold hold-area vt-mix clock-tree
   port: scan shift passed on all chains
   top: scan shift passed on all chains
   together   PASS   2.7 s  0 unknown signals       (and each of the 10 other release orders)
   PASS project checks

Typical-corner hold: partition +12.1 ps (func) and +11.1 ps (shift); top with
the partition's view +25.6 ps in both modes; flat passes in both. Hold cells
6.14% of the partition's standard-cell area and 7.80% of the top's (622
cells, 0.38%, at macro inputs). SLVT 3.55% and 4.03% of the area. Flat
``core_clk`` insertion 503.3 ps at the slow corner, skew 43.1 ps;
``ring_clk`` 416.5 ps; port clocks 272.6 ps.

Hand-off
--------

``make handoff THREADS=8 CHECK_THREADS=2`` ran in the same clone after the
layouts (5.5 minutes): 35 files in ``build/handoff``, and the stand-alone
constraints of all 12 level, mode and corner runs timed within 0.001 ps of
their source constraints.
