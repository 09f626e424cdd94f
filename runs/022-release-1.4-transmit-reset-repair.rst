Release 1.4: the transmit and reset repair, laid out anew
=========================================================

Release 1.4 mends five faults of releases 1.1 to 1.3 in the RTL of both
levels, takes release 1.1's storm-start change from its ECO patch into the
RTL, and lays out both levels anew from that RTL. The release is commit
``f08aedc``.

Faults, mends and tests
-----------------------

.. list-table::
   :header-rows: 1

   * - fault
     - mend
     - test
   * - A port reset lost up to eleven packets behind a stalled MAC, since a
       grant stopped counting at its report while its data still waited
       in the engine, the staging buffer, the crossing FIFO and the output
       stage.
     - The staging buffer passes the first beat of a packet into the
       crossing FIFO only while fewer than four packets that it passed have
       not ended on ``mac_tx`` (a Gray-coded count from the port side), and
       holds its beats through a port reset.
     - run ``resets``: 24 packets of 64 bytes behind a stalled MAC, then a
       port reset; at most four may be lost.
   * - Gaps inside a packet on ``mac_tx`` with ready high, since a waiting
       ingress write took a read slot of the data bank.
     - The read takes every slot that its every-second-cycle limit allows;
       writes take the others.
     - run ``workload``: twelve pairs of long packets with host gaps; no
       gap inside a packet.
   * - No closing beat after a core reset while the MAC held ready low.
     - The output stage remembers the cut and holds the FIFO until the
       closing beat has gone; only packets taken since the core side left
       reset count as sent.
     - run ``resets``: a core reset after four beats of a 4,096-byte
       packet with ready low; beats 5 and 6, the closing beat, then the next
       packet.
   * - Reset synchronizer outputs, which assert at once, used as data in
       registers that they do not clear (queue state, staging buffer,
       output stage, receive paths, FIFO entries, ring node, ingress
       notices).
     - Each side's reset reaches the other domain's logic through a
       two-stage synchronizer of its own; FIFO write halves open a cycle
       after reset; registers without reset no longer take the reset.
     - ``make reset-uses``, which fails on release 1.3's RTL (75 registers
       or ports at the partition, 41 at the top) and passes on the repair
       (0 and 0); ``make reset-uses-bad`` shows it failing on a bad case.
       The sign-off crossing check of the routed partition passes with the
       new synchronizers listed (``signoff/mesquite_port.toml``).
   * - A register write during a core reset came back done and was lost.
     - A node does not serve a write frame while its core side is in reset:
       the frame leaves with done clear and its hop count decremented.
     - run ``resets``: writes to ``CONTROL``, ``STORM_THRESHOLD`` and
       ``IRQ_STATUS`` during a core reset come back undone; later writes
       land.

The tests were written from the faults' descriptions by a helper that did
not write the RTL. Each failed on the RTL that releases 1.1 to 1.3 share, with
the storm-start change applied and nothing else; these are the first errors:

.. code-block:: text

   ERROR 13430508 ns resets: port 5 lost 11 of 24 packets to one port reset, at most 4 may be lost
   ERROR 9700977 ns mac_tx3: valid low inside packet 78000000
   ERROR 16237788 ns mac_tx2: sop inside packet 48000000
   ERROR 25252300 ns ring: header c001 returned for hop 0 address 01, expected 9c01 (not to be served)

and passes on the repaired RTL.

Changes around the layout
-------------------------

- ``make signoff`` no longer builds or signs off the storm-start ECO, whose
  patches no longer apply; its files stay in the tree and run at
  ``636e70f`` (``eco/README.rst``). CI no longer runs the ECO's lint, cone
  check and function sign-off.
- The placement check passes a register whose only arrival comes from an
  asynchronous input when a path of that input's ``set_max_delay`` reaches
  it: this timer's ``check_setup`` listed the first stages of the two reset
  level synchronizers of the partition, which sign-off's constraint check
  passed as bounded. With the reset pins' ``set_max_delay`` taken out of the
  partition's constraints, both are reported again.
- At 58% utilization the repaired partition's 15,719 cells took two more
  rows and a die of 6,642.5 um2, over the specification's 6,600; the
  floorplan now aims at 58.5% and gives 58.3% in 100.008 x 65.88 um, the
  outline of every release.
- The whole runs' bench did not hold ``storm_start`` (with ``rx_stray``):
  the design descriptions of both levels listed eleven runs, while the
  ECO's had listed twelve. The first function run of the repair left mutant
  21 (a PFC frame's end not clearing ``in_pfc`` on port 3) alive for that
  reason; both descriptions now list ``storm_start``, and the next function
  run caught it.
- Mutant 98 of the top's draw, the free store's recycle push inverted on
  port 7, was caught in releases 1.0 to 1.2 by gaps inside packets, which
  the repair removed. Run on the repaired RTL through the draw's mutant
  bench, the workload read port 7 at 123.4 bits a cycle with it and passed,
  since only port 0's figure was checked. The workload run now holds every
  port's transmit and receive to 128 bits a cycle.

Run
---

``make signoff`` ran in a fresh clone of ``f08aedc`` placed beside the
specification's lock folder, with an empty build folder and an empty home:

.. code-block:: text

   env -i PATH=... HOME=<empty> FLOW_HOME=/opt/orfs/flow PDK_ROOT=/opt/pdk PYTHON_EXE=... LANG=C.UTF-8 \
     make -j2 signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record

It started at 08:27 UTC and ended at 09:53 UTC (86 minutes). It synthesized and laid out both
levels, ran the partition's whole sign-off beside the top's layout, then the
top's, then the project's own checks. Benches of the crossing depth sweep
and the hand-off build of a working copy ran beside it.

A working copy whose layout ran before the release run, from the same
build inputs, gave the same routed levels (SHA-256 of the DEFs):

.. code-block:: text

   e22865e8af0f2bd0...  build/flow/port/final/6_final.def
   0af55666c7fe27cc...  build/flow/top/final/6_final.def

``make area-report``, ``make skew-windows``, ``make handoff``, ``make
images`` and ``make depth-sweep`` ran in that working copy, so their figures
are of these layouts.

Layout
------

The flow's own report of the final stage, at the slow corner for setup and
the fast corner for hold, before sign-off's derates:

.. code-block:: text

   partition  core_clk setup +168.5 ps, hold +8.9 ps; port_clk +133.2, +7.3; ring_clk +980.9, +9.6
   top        core_clk setup +48.0 ps, hold +12.1 ps; port_clk_N +105.4 or more, +25.2 or more;
              ring_clk +267.3, +18.7

The top's global route left an overflow of 4 (of 33 in release 1.0's
layout), which detailed routing cleared. The top's latest register paths
run through the victim selector (``u_victim.candidates`` to
``u_victim.current``), which the storm-start change extends.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS mesquite_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mesquite_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The clone lay beside the lock folder, so the lock check of each run
compared it (``PASS lock 2 of 2``). ``--record`` wrote each run's figures to
``runs/signoff.csv``, which the record check then compares in later runs;
it is committed with this record.

Worst slack of each mode and corner (``report.json``), in ps:

==============  ========  ========  ========  ========  ========  ========
level           setup SS  setup TT  setup FF  hold SS   hold TT   hold FF
==============  ========  ========  ========  ========  ========  ========
port, func      +144.2    +288.0    +323.2    +27.4     +13.3     +8.0
port, shift     +4513.2   +4580.3   +4615.6   +24.6     +9.7      +4.1
top, func       +59.2     +261.9    +349.8    +42.3     +28.5     +15.8
top, shift      +3680.0   +4340.8   +4441.4   +49.0     +28.6     +15.8
==============  ========  ========  ========  ========  ========  ========

The crossing check of the partition passed with the new synchronizers, the
two reset level synchronizers and the Gray-coded count of packets ended on
the MAC, each listed in ``signoff/mesquite_port.toml``; that of the top
passed too.

Function: the benches' twelve runs passed at both levels (46 s at the
partition, 41 s at the top, against the aim of 40 s), with 128 bits a port
cycle on transmit and receive and a reclaim rate of 1.996 cycles a cell.
Coverage: partition 100% of lines and 99.59% of branches, top 99.84% and
99.62%. Mutants: partition 100% (90% of control; survivors a watchdog count
bit of queue 5 and the threshold crossing's hold register loaded every
cycle), top 27 of 30 (90%) and 17 of 20 control (85%), with the six
survivors that record 018 argues, not proves. Mutant 98 (above) was caught.

Physical: static IR drop 0.157% at the partition and 1.624% at the top;
power 4.00 mW and 156.8 mW at TT on the workload run's activity, which now
covers 21 us of simulation with long packet pairs on one port, against 9 us
before, so these figures are lower than release 1.0's 5.81 mW and 166.6 mW
and are no measure of full-rate power. DRC: no violation on the sampled
windows (36 of 77 at the partition, 335 of 1,672 at the top); LVS and
routing pass.

Project checks
--------------

``make project-checks`` ran after both whole runs, and every check passed:

.. code-block:: text

   setup flat func slow: worst 6.8 ps, 0 failing endpoints of 154871
   hold flat func fast: worst 8.9 ps, 0 failing endpoints of 154345
   hold flat shift fast: worst 3.9 ps, 0 failing endpoints of 87934
   PASS hold port func typical: worst hold slack 14.4 ps, no failing endpoint
   PASS hold port shift typical: worst hold slack 10.4 ps, no failing endpoint
   PASS hold top func typical: worst hold slack 26.5 ps, no failing endpoint
   PASS hold top shift typical: worst hold slack 28.9 ps, no failing endpoint
   hold flat func typical: worst 20.7 ps; hold flat shift typical: worst 17.8 ps
   PASS hold-cell area at port: 5.91% is within 8.00%
   PASS hold-cell area at top: 8.63% is within 10.00%
   PASS SLVT share at port: 3.05% of the standard-cell area is within 35.00%
   PASS SLVT share at top: 3.37% of the standard-cell area is within 35.00%
   PASS clock tree port slow / port fast / top slow / top fast
   PASS timing checks: flat-timing typical-hold hold-area vt-mix clock-tree
   port: scan shift passed on all chains        (4 chains of 1,800 flops)
   top: scan shift passed on all chains         (8 top chains of 1,864 to 1,871, and the 32 of the partitions)
   together   PASS   1.2 s  0 unknown signals   (and each of the 10 other release orders)
   PASS project checks

The flat setup margin at the slow corner (6.8 ps) is the smallest of the
release; it was 46.3 ps in release 1.0. The clock trees: ``core_clk``
463.0 to 520.8 ps at the top at SS (skew 57.8 ps), port clocks up to
269.6 ps, ``ring_clk`` up to 463.3 ps; in the partition alone 218.0, 191.3
and 171.0 ps, with at most 14.9 ps of skew.

Crossing depths
---------------

``make depth-sweep`` built the bench on a copy of the RTL at each
``CROSSING_DEPTH`` from 6 to 12 and ran the workload and ``r2_lengths`` with
streams of 64, 96, 128 and 192 bytes on ports 0 to 3. Every figure read
128.000 bits a port cycle:

.. code-block:: text

   depth 6 workload tx_bits_per_port_cycle 128.000
   depth 6 workload rx_bits_per_port_cycle 128.000
   depth 6 port 0 at 64 bytes tx_bits_per_port_cycle 128.000
   depth 6 port 1 at 96 bytes tx_bits_per_port_cycle 128.000
   depth 6 port 2 at 128 bytes tx_bits_per_port_cycle 128.000
   depth 6 port 3 at 192 bytes tx_bits_per_port_cycle 128.000
   depth 7 workload tx_bits_per_port_cycle 128.000
   depth 7 workload rx_bits_per_port_cycle 128.000
   depth 7 port 0 at 64 bytes tx_bits_per_port_cycle 128.000
   depth 7 port 1 at 96 bytes tx_bits_per_port_cycle 128.000
   depth 7 port 2 at 128 bytes tx_bits_per_port_cycle 128.000
   depth 7 port 3 at 192 bytes tx_bits_per_port_cycle 128.000
   depth 8 workload tx_bits_per_port_cycle 128.000
   depth 8 workload rx_bits_per_port_cycle 128.000
   depth 8 port 0 at 64 bytes tx_bits_per_port_cycle 128.000
   depth 8 port 1 at 96 bytes tx_bits_per_port_cycle 128.000
   depth 8 port 2 at 128 bytes tx_bits_per_port_cycle 128.000
   depth 8 port 3 at 192 bytes tx_bits_per_port_cycle 128.000
   depth 9 workload tx_bits_per_port_cycle 128.000
   depth 9 workload rx_bits_per_port_cycle 128.000
   depth 9 port 0 at 64 bytes tx_bits_per_port_cycle 128.000
   depth 9 port 1 at 96 bytes tx_bits_per_port_cycle 128.000
   depth 9 port 2 at 128 bytes tx_bits_per_port_cycle 128.000
   depth 9 port 3 at 192 bytes tx_bits_per_port_cycle 128.000
   depth 10 workload tx_bits_per_port_cycle 128.000
   depth 10 workload rx_bits_per_port_cycle 128.000
   depth 10 port 0 at 64 bytes tx_bits_per_port_cycle 128.000
   depth 10 port 1 at 96 bytes tx_bits_per_port_cycle 128.000
   depth 10 port 2 at 128 bytes tx_bits_per_port_cycle 128.000
   depth 10 port 3 at 192 bytes tx_bits_per_port_cycle 128.000
   depth 11 workload tx_bits_per_port_cycle 128.000
   depth 11 workload rx_bits_per_port_cycle 128.000
   depth 11 port 0 at 64 bytes tx_bits_per_port_cycle 128.000
   depth 11 port 1 at 96 bytes tx_bits_per_port_cycle 128.000
   depth 11 port 2 at 128 bytes tx_bits_per_port_cycle 128.000
   depth 11 port 3 at 192 bytes tx_bits_per_port_cycle 128.000
   depth 12 workload tx_bits_per_port_cycle 128.000
   depth 12 workload rx_bits_per_port_cycle 128.000
   depth 12 port 0 at 64 bytes tx_bits_per_port_cycle 128.000
   depth 12 port 1 at 96 bytes tx_bits_per_port_cycle 128.000
   depth 12 port 2 at 128 bytes tx_bits_per_port_cycle 128.000
   depth 12 port 3 at 192 bytes tx_bits_per_port_cycle 128.000

Given ``SWEEP_LENGTHS=80,112,144,176``, the lengths of the run
``r2_lengths`` at which the data bank limits the rate (as the specification
states), the sweep at depth 12 failed, as a check of the check:

.. code-block:: text

   depth-sweep: under full rate: depth 12 port 0 at 80 bytes tx_bits_per_port_cycle 116.075
   depth-sweep: under full rate: depth 12 port 1 at 112 bytes tx_bits_per_port_cycle 121.868
   depth-sweep: under full rate: depth 12 port 2 at 144 bytes tx_bits_per_port_cycle 125.381
   depth-sweep: under full rate: depth 12 port 3 at 176 bytes tx_bits_per_port_cycle 127.721

Hand-off
--------

``make handoff`` in the working copy wrote 35 files to ``build/handoff``;
the stand-alone constraints of all 12 level, mode and corner runs timed as
the source constraints, the largest difference 0.000 ps.
