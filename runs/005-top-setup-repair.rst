Setup repair after placement
============================

The first top placement missed ``core_clk`` by 86 ps at the slow corner:

::

   Startpoint: u_col0.u_reclaim.cells[0]$_SDFFE_PP0P_
   Endpoint: u_col0.u_free_store.free_cells[7]$_SDFF_PP0_
   ... 33 cells, among them a ripple of seven FAx1 carries
   -1192.05   data arrival time
     -86.16   slack (VIOLATED)

The stock flow repairs only slew and load before the clock tree, and three of
the path's cells were buffers on a 100 um wire between the reclaim walker and
the free store of column 0. Two changes followed. Synthesis now keeps 5% of
each register path for wires (``set_layout_estimate -figures {derate 0.05}``),
which cost under 0.1% of area. After detailed placement the flow repairs setup
at the slow corner and legalizes again (``flow/repair_setup.tcl``), at both
levels.

============================== ============== =============
Figure                         Before         After
============================== ============== =============
core_clk setup WNS (slow)      -86.2 ps       +104.4 ps
core_clk setup TNS             -242.1 ps      0
core_clk hold WNS (fast)       -7.8 ps        -10.0 ps
port clocks setup WNS (worst)  +259.4 ps      +296.2 ps
ring_clk setup WNS             +25.5 ps       +427.7 ps
placed cells                   57,319         57,317
cell area (um2)                9,315.0        9,318.0
SLVT share                     0.8%           1.4%
============================== ============== =============

The worst core path is now inside the victim selector
(``u_victim.candidates[61]`` to ``u_victim.current[1]``, 22 cells). The
partition meets by 134 ps on ``core_clk`` and 84 ps on ``port_clk`` with the
same change. Hold is not repaired before the clock tree. The top's placement
steps took 97 s of tool time on eight threads, and the make step 3.4 minutes
with the partition's views.
