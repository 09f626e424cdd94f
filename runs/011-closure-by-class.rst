Closure by class
================

Run 013 left the top failing DRC, clock slew and the shift endpoints, with
flat setup, clock insertion and the partition's mutants open. Run 015 is the
layout that came out of working through them class by class, at commit
``346134a`` (partition and top, ``make top-final``). The three layouts of
the top before it are 015a to 015c below. Each was judged by
``signoff run --only slack,electrical,clocks,constrained`` and
``make timing-checks`` before the next.

Top DRC
-------

Run 013 showed 48,853 markers of V6.S.1-2-3 in the via stacks from the M2
rails to the M7 straps, which the grid built as default via arrays. Commit
``b005f51`` gives that connection a cut pitch of 0.078 um. The DRC check of
the layout at ``36fbafd``, which has that grid and no other grid change
since, found no violation:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 3676 s
           fail pending/*: nothing fails under the pending row mesquite_top:drc: remove the row
           note: the deck ran on 335 of the die's 1672 windows; --seed draws others

The row was removed. Run 015 has the same grid, and its whole run checks
DRC again.

Clock trees
-----------

The slew of 99.1 ps at 19 pins came from the step after the tree that hangs
the memories' clock pins on the register tree. Its search for a net that
feeds leaf buffers counted the leaf buffer's own output pin, so it took any
leaf net, and two register file clock pins of 25 fF each went onto a leaf
net 32 um from its driver. With only the search mended (015a), the memories
went one level up, onto nets that each feed some twenty leaf buffers over
400 um, and hold failed at the fast corner (-68 ps at the victim selector's
registers behind one slow leaf). From 015b on, each memory gets a BUFx12f of
its own beside its clock pins, fed from the nearest net that feeds leaf
buffers, so that it is clocked like the registers and no register net takes
its load.

``ring_clk`` entered at the west edge, and three buffers carried it 440 um
to its root mux before any tree (230 ps at the slow corner). It now enters at
the north edge beside ``core_clk``, over the middle of its sinks. With the
pin there, the tree builder copied the core root mux (015b) and put a
five-level tree between ``core_clk`` and the copies, so the root muxes are
kept whole through the tree builder and released after it. A buffer then
stands at ``scan_clk``, which meets those muxes directly (electrical
``port_buffers`` failed on it in 015c).

============================ ===================== ==================
flat, slow corner            run 013 / ``36fbafd`` run 015
============================ ===================== ==================
``core_clk`` insertion       662.6 / 639.8 ps      573.2 ps
``core_clk`` register skew   94.5 / 104.6 ps       57.9 ps
``ring_clk`` insertion       735.9 / 775.9 ps      614.4 ps
port clocks insertion        301.8 ps              314.5 ps
============================ ===================== ==================

``ring_clk`` stays 14.4 ps over its 600 ps. The top's tree reaches the
partitions' ring pins in about 390 ps, each partition's own ring tree takes
212 to 217 ps (a clock gate and two buffer levels behind it), and the tree
builder balances the top's own ring registers to them. Shortening the
partition's ring tree would be the next attempt.

Partition views in shift
------------------------

The partition's Liberty was written with ``test_mode`` low, which gates its
scan outputs, so it had no arc to them and the top left 32 endpoints
unconstrained in shift. The views are now written for each mode and corner,
each in a session of its own. The sign-off configuration takes one Liberty
file a corner, so the flow joins the func and shift views of a corner into
one file. A first join put every arc under ``when : "!test_mode"`` or
``when : "test_mode"``. The timer honoured the conditions, but the top's
crossing search reads related pins and not conditions, and it took the
partitions' ring inputs as captured by ``core_clk`` too (17 unlisted
crossings in the first whole run of run 015, which was stopped). The joined
file now keeps the functional arcs in both modes, as before, and adds the
shift view's arcs under ``test_mode`` only to the pins that have none, the
four scan outputs. Read at the fast corner on the routed top, the scan
outputs had no path in func and were timed in shift, where no endpoint was
left unconstrained. The exact shift timing across the levels is the flat
check's.

Flat timing across the hierarchy
--------------------------------

The 11 endpoints at -3.3 ps were paths from ``mac_txN_ready``. The top's hold
pass at the tree step had turned each MAC input's port buffer into an
HB1xp67, and a second port buffer came in front of it, while the partition
padded the same inputs against its own early budget of -140 ps. That budget
is now derived in the specification from the top's port tree at the fast
corner (-150 ps), and the top's MAC input buffers and nets are dont_touch
before repair, so that the padding sits in the partition alone.

=============================== ================ =================
flat func, slow corner           run 013          run 015
=============================== ================ =================
setup, ``port_clk_N``            -3.3 ps (11)     +29.4 ps
setup, ``core_clk``                               +77.5 ps
hold, fast corner                                 +10.2 ps
=============================== ================ =================

Flat shift passes at every corner (hold +6.4 ps at the fast corner).

Hold at the typical corner and hold cells
-----------------------------------------

``make timing-checks`` now reports hold at the typical corner in both modes
for the partition alone, the top with the partition's view, and flat.

================= ========= =========
typical, hold      func      shift
================= ========= =========
partition alone    +17.4 ps  +15.8 ps
top with views     +25.9 ps  +1.1 ps
flat               +17.6 ps  +7.6 ps
================= ========= =========

============================== ============ ============
hold cells (leaf ``hold<N>``)  partition    top
============================== ============ ============
all                            5.94%        9.62%
at memory inputs               0            0.07%
at partition inputs            (none)       0.14%
elsewhere                      5.94%        9.40%
============================== ============ ============

The clock tree work moved the top's hold cells from 8.93% (run 013) to
9.62%, against a limit of 10%. Where the added cells sit was not analysed.

Whole runs of run 015
---------------------

Both whole runs ran at commit ``14495f6`` on the layout of run 015, the
partition's with ``-j 6`` and the top's with ``-j 8``, started three seconds
apart:

.. code-block:: text

   SIGNOFF PASS mesquite_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  mutants      2 of 2 items passed                 (30 of 30, 16 of 20 in control logic)

   PASS  drc          3 of 3 items passed, 6500 s
   PASS  clocks       13 of 13 items passed, 8227 s
           slew/func/TT 27.204 ps (at most 60); 0 of 14960 pins over
   PASS  constrained  19 of 19 items passed, 8228 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail mesquite_port: no run of its own has judged this GDS
   SIGNOFF FAIL mesquite_top (not signed off): 28 passed; failed: levels

The top's levels check looked for the partition's run when the top's run
began, while the partition's was still going. Run alone after the
partition's had passed, ``signoff run signoff/mesquite_top.toml --only
levels`` passed (1 of 1 items). No whole run of the top after the
partition's has been made yet.

============================ ============== ==============
sign-off figure               partition      top
============================ ============== ==============
setup, worst of both modes    +68.1 ps       +100.7 ps
hold, worst of both modes     +6.8 ps        +13.9 ps
IR drop, worst rail           0.19%          1.63%
clock slew at TT              32.0 ps        27.2 ps
mutants                       30 of 30       26 of 30
power on the workload         4.99 mW        159.5 mW
============================ ============== ==============

What stays open
---------------

``ring_clk`` insertion (614.4 ps against 600 ps) is the one failing item of
``make timing-checks``. The bench runs take about 73 s under load against
the aim of 40 s. Putting the testbench's eight port clocks in one phase cut
them to 29 s, but moved the reclaim figure from 1.995 to 2.005 cycles a cell
(one cycle in the walk's asynchronous start), over its goal of 2.0, so that
change was not taken.
