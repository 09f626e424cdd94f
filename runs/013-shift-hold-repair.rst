Hold repair in shift at the top
===============================

Run 016's whole top run failed one hold check in shift at the fast corner
(``runs/012-clock-insertion.rst``, last section). Run 018 is the trial layout
that followed, at commit ``920dc81``, made in a working copy; the release's
layout (run 019, ``runs/015-release-1.0.rst``) keeps its fix.

Cause
-----

The path, from the run 016 report of ``signoff run`` (``timing/shift/FF``):

.. code-block:: text

   Startpoint: ring_in_data[11] (input port clocked by scan_clk)
   Endpoint: u_registers.u_node.in_data[11]$_DFF_P_
       0.2895   reference register clock pin (the mean arrival of scan_clk)
       0.1078 ^ u_ring_clock_mux.u_select/Y, after three buffers from the scan_clk pin
       0.4151 ^ u_registers.u_node.in_data[11]$_DFF_P_/CLK
      -0.0005   slack (VIOLATED)

In shift every root mux selects ``scan_clk``, and the shift constraints
time every input from the mean arrival of ``scan_clk`` over all registers.
The ring registers take ``scan_clk`` through the ring root mux, which since
run 016 stands beside the ``ring_clk`` pin in the south channel, so at the
fast corner they are clocked 125.6 ps after that mean. The flow repaired
hold in functional mode only. A fixed functional margin of 80 ps on the
ring inputs (set in run 012, with the ring pin on the west edge) stood in
for shift, and with the hold margin of 20 ps no longer covered the later
mux. In trial 017 a further 15 ps margin on the ring inputs in functional
mode read -1.5 ps; the step sets the 80 ps margin later on the same ports
without adding to the earlier delay, so that trial's margin most likely
never counted (not checked).

Fix
---

The top's clock tree step (``flow/post_cts_top.tcl``) now names the
functional mode before it reads the functional constraints again, and after
the functional repair reads the shift constraints
(``constraints/mesquite_top.shift.sdc``) into a mode of their own with a
slow and a fast scene, its scenes made before its constraints so that the
port budgets in them find the registers' arrivals. Hold is then repaired
over both modes. The 80 ps functional margin on the ring inputs is gone.
The step's log of run 018:

.. code-block:: text

   [INFO RSZ-0046] Found 70 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -39.080 | -277.486 | u_registers.u_node.in_data\[12\]$_DFF_P_/D
       final |       0 |     150 |            0 |    +0.0% |  20.000 |   0.000 | g_host_rx\[1\].u_host_rx.out_data\[114\]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 150 hold buffers.

Before and after
----------------

Run 016 against the trial of run 018 in a working copy, by the project's
own hold script at the fast corner (``scripts/level_hold.tcl``, the top with
the partition's fast view) and by ``make flat-timing-shift-fast``:

======================================= ============ ============
shift hold, fast corner                 run 016      run 018
======================================= ============ ============
``signoff run``, top                    -0.5 ps      see below
top with the partition's view           .            +15.0 ps
flat, both levels                       .            +8.9 ps
``core_clk`` flat insertion, slow       603.4 ps     605.0 ps
======================================= ============ ============

A dot marks a figure that was not read. The whole runs of the release are in
``runs/015-release-1.0.rst``. In run 018 the clock tree is built as in run
016; the insertion moved by 1.6 ps with the placement changes that the other
hold cells brought. Run 018's placement, and the partition's whole layout,
came out byte for byte as in run 016 (same DEF checksums), and a clean clone
at ``bfe3983`` laid the top out byte for byte as run 018.
