Shift clocks, reset bypass and the whole runs
=============================================

Run 009 left both levels routed with a list of faults from the whole sign-off
runs and the project's own checks. Runs 010 to 013 are four layouts of the
top (the partition was laid out once, in run 010), each judged by
``signoff run --only slack,electrical,crossings`` and ``make timing-checks``
before the next. Run 013, at commit ``b1a4d17``, is the layout of the
whole sign-off runs reported below.

What changed and why
--------------------

============================== ================================================
What run 009 showed            Change
============================== ================================================
crossings failed: the raw      the bypass of ``reset_sync`` and the select of
``rst_core_n`` reached 3,015   ``clock_mux`` are kit cells (an inverter and an
core registers in functional   AO22) instantiated in the RTL and kept through
mode through an OA222 with a   synthesis, so that with ``test_mode`` held the
consensus term that synthesis  deselected input has no path (RTL change after
built for the bypass           freeze, commit ``4ae8099``)
shift hold at the MAC outputs  the scan clock reached the eight port muxes
(-40 ps, 148 endpoints) and    through a chain of data buffers, from 235 to
at ``mac_txN_ready``           788 ps at the slow corner; each port mux now
(-25 ps); flat shift hold      takes the core tree as its scan clock (RTL), and
-209 ps                        the flow hangs that input on the core tree's
                               net one buffer ahead of the partition's core
                               clock pin
``port_clk_N`` pins            one BUFx12f at each port clock pin, after the
unbuffered (electrical)        port tree is taken down
partition shift hold -20 ps    scan inputs get their -200 ps hold budget
at ``scan_in[3]``              against every clock, not ``core_clk`` alone
partition coverage 83.9% /     the partition's design lists all ten bench runs
81.0%, mutants 16 of 30        (100% / 99.6%; 25 of 30 mutants)
top IR drop 2.62%, worst at    M5 and M6 straps over the memories at 2.7 um,
the nine register files        not 5.4, so that three M5 straps cross each
                               8.36 um register file, not one
============================== ================================================

The IR check of run 009's layout was run again with the partitions' 4.94 mW
in the configuration (``signoff run --only power,ir``): it read the same
2.62% on VDD, since the worst drop is at the register files' pins; the
partitions' own supply points dropped at most 0.47%.

The four layouts
----------------

=== ============================================ ==============================
run change judged                                what the checks showed
=== ============================================ ==============================
010 the changes above                            crossings and slack pass at
                                                 both levels (top setup
                                                 +106 ps, hold +1.7 ps); setup
                                                 repair at global route took
                                                 out the port buffers of
                                                 ``host_tx1_valid`` to
                                                 ``host_tx3_valid``; top hold
                                                 cells 10.63%; flat shift
                                                 passes; flat func setup
                                                 -3.2 ps at ``mac_tx0_ready``;
                                                 ``core_clk`` 641.8 ps and
                                                 ``ring_clk`` 646.8 ps at the
                                                 slow corner, register skew
                                                 96.1 ps
011 the top's trees from LVT buffers, and no     ``core_clk`` insertion 607.1 ps
    buffer removal in setup repair               and ``ring_clk`` 567.2 ps, but
                                                 register skew 117.0 ps, hold
                                                 cells 12.00%, shift output
                                                 hold -1.7 ps at port 5 and
                                                 flat shift hold -17.4 ps;
                                                 both changes taken back
012 the top's port buffers kept by name          electrical passes; hold cells
    (dont_touch) instead                         8.86%; shift hold -30 ps at
                                                 ``ring_in_data`` (fast corner)
013 the ring inputs get 80 ps more hold in hand  slack and electrical pass
    in the flow, and a second hold repair        (setup +89 ps, hold +12.4 ps);
                                                 flat shift passes; hold cells
                                                 8.93%
=== ============================================ ==============================

The insertion delay moves from layout to layout (``ring_clk`` 646.8 ps in run
010, 735.9 ps in run 013, with the same tree settings); the cause was not
traced.

Project's own checks of run 013
-------------------------------

``make timing-checks`` at ``b1a4d17``:

.. code-block:: text

   FAIL flat timing func slow: setup port_clk_0 wns -3.3 ps, tns -5.2 ps, 2 failing endpoints
   (likewise ports 3 to 7, -1.3 to -2.7 ps, 11 endpoints in all, each from mac_txN_ready)
   PASS flat timing func fast: no negative setup hold slack
   PASS flat timing shift slow: no negative setup hold slack
   PASS flat timing shift fast: no negative setup hold slack
   PASS flat timing func typical: no negative hold slack
   PASS flat timing shift typical: no negative hold slack
   PASS hold-cell area at port: 6.10% is within 8.00%
   PASS hold-cell area at top: 8.93% is within 10.00%
   PASS SLVT share at port: 0.96% of the standard-cell area is within 35.00%
   PASS SLVT share at top: 4.03% of the standard-cell area is within 35.00%
   PASS clock tree port slow: every clock's insertion and skew is within its limits
   PASS clock tree port fast: every clock's insertion and skew is within its limits
   FAIL clock tree top slow: core_clk insertion 662.6 ps over 600 ps at u_port3/u_watchdog.g_queue[0].ended[0]$_DFF_P_/CLK
   FAIL clock tree top slow: core_clk insertion 635.3 ps over 600 ps at u_col4.u_link_bank.u_regfile/rclk
   FAIL clock tree top slow: ring_clk insertion 735.9 ps over 600 ps at u_registers.g_column[5].u_column_status.dst_value[1]$_SDFF_PP0_/CLK
   PASS clock tree top fast: every clock's insertion and skew is within its limits

The clock tree check counts memory clock pins into insertion but not into
skew from commit ``a3527d8`` on, since they hang one buffer ahead of their
launching registers by design (review finding R7); it prints their lead.

The flat setup misses run from ``mac_txN_ready`` through the top's port
buffer and one hold cell into the partition's ready fan-out, behind the
partition's own hold padding of its MAC inputs (nine buffers on this path).
The top's sign-off, which reads the partition's timing view, passes setup on
the same paths.

Whole sign-off runs
-------------------

The partition's whole run (``signoff run signoff/mesquite_port.toml -j 6
--record`` at ``be5d095``, whose partition inputs equal ``b1a4d17``'s) ended::

   SIGNOFF OPEN mesquite_port (not signed off): 25 passed; open: mutants; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   OPEN  mutants  all: 83.333 % (at least 85), 25 of 30 caught; control: 80 % (at least 70), 16 of 20 caught
   PASS  coverage (100 % of lines, 99.554 % of branches), gatesim (3067 s), slack, clocks, electrical, drc, lvs, ir, power
   figures: setup_slack_ns 0.092132, hold_slack_ns 0.009665, power_mw 5.0199, cell_area_um2 3936.7, wire_length_um 103843

It wrote the level's first rows of ``runs/signoff.csv``. Its IR drop was
0.17% on VDD and 0.19% on VSS.

The top's whole run (``signoff run signoff/mesquite_top.toml -j 8 --record``
at ``be5d095``, whose top inputs equal ``b1a4d17``'s) ended::

   SIGNOFF FAIL mesquite_top (not signed off): 25 passed; failed: drc, clocks, constrained; open: levels
   FAIL  drc          rule/V6.S.1-2-3: 48853 of 'Min. spacing between V6 : 45nm' at (459.14, 105.03) ...
   FAIL  clocks       slew/func/TT: 99.137 ps (at most 60), u_col1.u_link_unit.forward_entry[9]$_SDFF_PP0_/CLK; 19 of 14960 pins over
   FAIL  constrained  endpoints/shift: 32 endpoints are unconstrained: scan_out[10], scan_out[11], ...
   OPEN  levels       mesquite_port: no run of its own has judged this GDS
   PASS  ir           drop/VDD 1.6269 %, drop/VSS 1.4501 % (at most 2)
   PASS  mutants      all: 26 of 30; control: 17 of 20
   PASS  coverage     lines 99.833 %, branches 99.598 %
   figures: setup_slack_ns 0.089183, hold_slack_ns 0.01237, power_mw 159.2, cell_area_um2 11793, wire_length_um 811180

The V6 markers lie in the via stacks from the M2 rails to the M7 straps,
spread over the standard-cell area; commit ``b005f51`` gives that
connection a cut pitch of 0.078 um. A layout with it (run 014, built from a
clean clone) passed ``--only slack,electrical`` (setup +98 ps, hold
+15.5 ps); its DRC run had not finished when this record was written.

The partitions' scan outputs have no arc in the partition's timing views,
which are written with ``test_mode`` low; shift-mode arcs for them are still
to be made.
