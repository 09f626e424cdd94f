Run 020: the storm-start ECO on the released top
=================================================

Release 1.1 adds the sticky storm-started status (``IRQ_STATUS`` bit 2), its
interrupt enable (``CONTROL`` bit 3) and the matching term of ``host_irq``
to the top, as a functional ECO on the routed top of release 1.0 (run 019).
The partition and every port are unchanged. The RTL and bench changes are
patches in ``eco/storm_start/``, which make applies to a copy under
``build/eco/storm_start/src``. The released RTL, bench, constraints and
layout scripts are as they were, and make still rebuilds run 019's routed
top as the ECO's start.

The figures below come from the working build at commit ``857074c`` (the
ECO's layout script as released); the sign-off figures come from the
release's ``make signoff`` named at the end.

The patch
---------

``eco/storm_start/rtl.patch`` touches three files:

- ``top_registers.sv``: the ``CONTROL`` crossing grows from 5 to 8 bits
  (``CONTROL`` bit 3 at bit 5, a two-bit clear count for ``IRQ_STATUS``
  bit 2 at bits 7:6), a write of 1 to ``IRQ_STATUS`` bit 2 now starts a
  transfer, the clear count becomes a one-cycle pulse in the core domain,
  the reclaim status copy grows from 43 to 44 bits, and the read mux returns
  the new bits.
- ``reclaim_controller.sv``: the ``storm_started`` flag (set when the storm
  set leaves empty, set over clear) and its ``host_irq`` term.
- ``mesquite_top.sv``: the wiring between the two.

``tb.patch`` adds the ``storm_start`` run, and ``tb_storm.patch`` moves the
``storm`` run's expected ``IRQ_STATUS`` values from 0x0003 and 0x0001 to
0x0007 and 0x0005, because bit 2 stays set after that run's first storm.
All 12 runs pass on the patched RTL (43.7 s in all). Seven hand-made
mutants of the change (clear over set, set on any storm, the ``host_irq``
term dropped, the enable stuck at 1, the clear count stepped by bit 1,
``CONTROL`` bit 3 read as 0, the flag without reset) each fail
``storm_start``.

Cones taken
-----------

The patched RTL was synthesized with the release's script and settings
(41,021 cells, 14,974 registers, against 41,043 and 14,959). No tool
computes the functional patch, so ``scripts/eco_cones.py`` compares every
endpoint of the two netlists (register inputs, clock gate enables, memory
and partition inputs, outputs) by name: first with random words, then with
a SAT sweep (ABC's ``fraig``) of one miter over all of them.

.. code-block:: text

   eco cones: 24026 endpoints, 2 differ in random simulation, 15 new
   eco cones: SAT sweep of 24009 endpoint pairs (build/eco/storm_start/cones/miter.blif)
   eco cones: 24001 of 24009 endpoints proved unchanged, 8 not proved and taken as changed
   eco cones: 160 cells, 15 new registers, 10 endpoints moved, 160 new nets, 156 nets joined

Random words found only ``host_irq`` and ``ring_out_data[2]``. The sweep
added ``ring_out_data[3]``, ``pending``, ``request`` and ``held_value[4:0]``
of the control crossing, whose change shows only for a served write to
address 2 with bit 2 set. The ten changed and fifteen new endpoints are
exactly those that ``eco/storm_start/endpoints.txt`` lists from the RTL
patch, which the script checks. A cell that the RTL instantiates by name
(the reset bypass) is joined where it stands and never copied.

Layout patch
------------

``flow/eco_top.tcl`` runs on a copy of run 019's ``5_route.odb`` in a flow
folder of its own:

1. The fill comes out and the 160 cone gates go in. Each of the 15 new
   registers is a scan flop beside the released register named in
   ``eco/storm_start/beside.txt`` (bit 4 of the same vector, or the
   reclaim-done flag for the storm-started flag), on that register's clock
   leaf net and scan enable.
2. The ten changed registers take their new cones, and the 52 gates that
   then drive nothing are swept (11 slew buffers, two rebuffers, 39 logic
   gates).
3. Each new flop joins the scan chain right after its neighbour, where the
   shift path stops sharing the neighbour's slew buffer, so that it keeps
   the neighbour's hold buffers behind it. Chains 1, 2 and 7 grow to 1,871,
   1,877 and 1,870 flops, and the stitch report is written again.
4. The new gates start at the centre of what they connect, and only they
   are legalized, with every released cell locked.
5. The touched nets are routed (incremental global route, then the
   detailed router, 165 violations in its first pass and 0 after its
   fifth), the wires extracted, and both modes timed at both corners.
6. Hold and setup are repaired with every released cell and every net
   outside the change held, so repair can only buffer the change's nets.
   The repaired nets are routed and extracted again.
7. Fill goes back, and the release's own finish steps write the final
   netlist, SPEF and GDS.

.. code-block:: text

   round 0: setup 120.3 ps, hold -9.9 ps with extracted wires, both modes and corners
   round 0 func hold: -9.9 ps at u_registers.u_reclaim_status.dst_value[43]$_SDFF_PP0_/D from u_registers.u_reclaim_status.held_value[43]$_DFF_P_/QN
   round 1: 329 nets of the change free, 96816 cells and 91773 nets held
   round 1: setup 120.2 ps, hold 15.4 ps
   cells: 186 added, 0 resized, 0 moved, 52 removed, 350 nets rerouted

The one miss after routing was the new status bit's ring-side flop, whose
released neighbours carry hold buffers from the release's own repair.
Round 1 added 11 hold buffers on the change's nets and left the rest as it
was. Two runs of the stage wrote the same database byte for byte, and a
clean clone wrote the same final DEF. The SHA-256 sums of the final DEFs,
for later rebuilds to compare:

.. code-block:: text

   6f7428daf56f53ded043b017c5ce2d47d53dfeb4a3dd8ef6adcaf08b400224a8  build/flow/top/final/6_final.def (release 1.0, run 019)
   57d2a47b64c61f5f5214d939176e026a106c3c66636b890b19c9f66769a910eb  build/eco/storm_start/final/6_final.def (run 020)

The released top's figures after the rebuild (11,390 hold cells, the flow's
final timing report) equal run 019's; its DEF checksum was not recorded in
release 1.0, so this is the first record of it.

.. figure:: ../doc/images/mesquite_top_eco_cells.png

   The change's cells (yellow) among the released cells around the top
   register node, x = 335 to 375 um, y = 68 to 92 um, above partition 3
   (``make eco-image``, run 020). The cones reach from x = 280 to 482 um,
   where the storm flags' gates stand beside the partitions' pins.

Frozen figures
--------------

The sign-off configuration ``signoff/mesquite_top_storm_start.toml``
compares the final layout with run 019's routed top:

======================= ======== ===============================================
figure                  value    bound and reason
======================= ======== ===============================================
ports, pins, pin order  0        unchanged
outline                 0        unchanged
placement               52       the swept gates, listed under ``except``
clock tree              15       the new flops, listed under ``except``
cells_added             186      at most 250: 175 of the change, repair buffers
cells_removed           52       at most 60
cells_resized           0        at most 0
cells_moved             0        at most 0
nets_rerouted           531      at most 600 (the bound was set after this run)
======================= ======== ===============================================

Setup and hold before and after
-------------------------------

The flow's own report on the extracted final layouts (functional mode), and
the project's flat timing across the hierarchy (both modes):

================================== ============== ==============
                                   run 019 (1.0)  run 020 (ECO)
================================== ============== ==============
``core_clk`` setup, SS             126.6 ps       126.6 ps
``core_clk`` hold, FF              15.4 ps        15.4 ps
``core_clk`` hold, SS              40.3 ps        40.3 ps
``ring_clk`` setup, SS             388.6 ps       388.6 ps
``ring_clk`` hold, FF              19.7 ps        20.0 ps
``ring_clk`` hold, SS              56.9 ps        56.9 ps
flat func setup, SS                46.3 ps        46.3 ps
flat func hold, FF                 8.9 ps         8.9 ps
flat shift hold, FF                --             8.9 ps
flat hold, TT (both modes)         --             18.7 ps
================================== ============== ==============

The project's checks on the ECO layout (``make eco-timing-checks``,
``make eco-scan-shift``, ``make eco-reset-check``) all passed: flat timing
in both modes at SS, TT and FF, hold at the typical corner (top with the
partition's view 25.6 ps), hold cells 7.79% of the top's area (7.80% in
release 1.0), SLVT 4.02% of the area, ``core_clk`` insertion 503.3 ps with
43.1 ps of skew, scan shift of all 40 chains, and the four-state reset check
in all 11 orders. ``--``: not read for run 019 in this form.

What failed on the way
----------------------

- The first cone walk copied the reset bypass (an AO22 that the RTL
  instantiates) with its cone; named cells now stand as boundaries.
- The sweep met a net twice and read a destroyed object; it now works on
  net names.
- The first scan insertion looked for the neighbour's ``SI`` successor on
  its ``QN`` net alone, but ``dst_value[3]`` reaches its successor through a
  slew buffer shared with its loads. The insertion point is now the first
  pin from which the shift path is the net's only load.
- New flops were first created with unescaped brackets in their names,
  unlike every released register; they are now named as the database names
  the others.
- Under ``make -j2`` in a clean clone the cone step started before the
  partition's abstract existed; it now waits for it.
- The clean clone's ``make -j2 signoff`` at ``8a07989`` rebuilt the routed
  top of release 1.0 and the ECO's top byte for byte as the working build
  (same DEF checksums), and then stopped in the partition's whole run:

  .. code-block:: text

     FAIL  gatesim      20 of 22 items passed, 3819 s
             fail final/test=storm: fails from seed1: no verdict after 20 minutes
             fail final/test=port0: fails from ones: not run, since test=storm.seed1 had timed out

  It ran beside the ECO's whole run in the working build and the hand-off
  build, at a load average of about 20 on 15 cores; the same check had
  passed 22 of 22 in the working build's partition run an hour before. The
  whole sign-off needs the machine to itself.

Sign-off
--------

The ECO's whole run, ``make signoff-eco SIGNOFF_JOBS=10
SIGNOFF_FLAGS=--record`` in the working build at ``8a07989`` (whose routed
top and ECO top have the clean clone's DEF checksums), took 2 h 19 min:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 605 s
   PASS  frozen       7 of 7 items passed, 824 s
   PASS  slack        39 of 39 items passed, 727 s
   PASS  bench        25 of 25 items passed, 2026 s
   PASS  gatesim      24 of 24 items passed, 3519 s
   PASS  drc          3 of 3 items passed, 6104 s
   PASS  mutants      2 of 2 items passed, 6177 s
   PASS  clocks       13 of 13 items passed, 8327 s
   PASS  sdc          30 of 30 items passed, 8340 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS mesquite_top_storm_start: 30 passed; not applicable: antenna, rebuilt, faults, record

Worst slack of each mode and corner, in ps, against the released top's
(run 019):

=============  ========  ========  ========  ========  ========  ========
top            setup SS  setup TT  setup FF  hold SS   hold TT   hold FF
=============  ========  ========  ========  ========  ========  ========
1.0, func      +120.5    +269.8    +353.8    +41.1     +26.1     +14.5
1.1, func      +120.5    +269.8    +353.8    +41.1     +26.1     +14.5
1.0, shift     +3635.3   +4260.8   +4369.3   +41.1     +26.1     +14.5
1.1, shift     +3635.9   +4261.5   +4369.9   +41.1     +26.1     +14.5
=============  ========  ========  ========  ========  ========  ========

Other figures of the ECO's run: 86,240 placed cells, static drop 1.628%
(2.0% share), power 166.6 mW, DRC 0 violations on 335 of 1,672 windows,
LVS and routing pass, coverage 99.83% of lines and 99.60% of branches,
mutants 86.7% of all and 85% of control, bench runs 92 s in all.

The mutant draw on the patched RTL left seven survivors, all in released
logic and none in the change: a constant of the receive PFC flag
(``mac_rx_input.sv`` line 82), a Gray synchronizer stage inverted, the
partition threshold crossing's ``pending`` stuck at 1, the history bank's
write enable stuck at 1, bit 8 of two free stores' chain counts stuck at 0,
and a partition status crossing's ``capture`` stuck at 1. Mutant 20, a stuck
address bit in the ``IRQ_STATUS`` arm of the new read mux, was replaced by
the sign-off command's proof as changing no output. By reading the case
statement it would seem to return ``IRQ_STATUS`` for a read of address
0x03; that reasoning was not tested.

Not checked here
----------------

The ECO's DRC runs on the sign-off command's sample of windows, as the
release's does. The release's ``make signoff`` from a clean clone, at
``573a790``, is recorded in ``runs/017-release-1.1.rst``: it rebuilt this
layout byte for byte and ended ``SIGNOFF PASS``.
