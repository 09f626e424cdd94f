First full pass
===============

Runs 007 and 008 left both levels routed and the first whole sign-off runs
with a list of faults. Four more layouts of both levels followed, each from
``make top-final`` at the commit named below, each judged at the clock tree
and global route before the next, and each of the first three stopped at the
whole sign-off runs once those had shown what to change. The fourth layout,
with the flow of commit ``7ddc5ea`` (the partition laid out at ``eb54624``,
whose partition flow is the same), is the one this record reports, with the whole
sign-off run of each level and the project's own checks of it.

Changes between the layouts
---------------------------

============================= ===============================================
What the runs showed          Change
============================= ===============================================
2,390 MAC ports unbuffered at partitions lifted 4.86 um off the core edge, so
the top (port_buffers)        the MAC port buffers stand in rows under them
partition drawn twice in the  the partition's GDS is merged with its standard
top's GDS (lvs gds/cells)     cells emptied and its via cells renamed
253 shift hold misses into    shift takes the kit scan flop's D hold check off
synchronizers at the top      for paths from registers (shift never captures
                              D), and keeps it for ports
MAC inputs' setup budget read each MAC pin's two budgets count from one
302 ps against the mean       reference, since a second reference had
(sdc input_delay)             replaced the first
MAC input setup in flat       the partition pads its MAC inputs with buffers
timing -229 to -48 ps         rather than the platform's delay cells, which
                              are three times slower at the slow corner, and
                              holds them 140 ps before the mean (about 20 ps
                              before the ideal edge at the fast corner)
5,351 hold cells in the       scan chains are stitched group by group, by the
partition, 2,878 on scan      clock net each flop takes: 2,378 hold cells
inputs                        (5.8% of the area) in the last layout
one driver at 546 ps of slew  each driver that takes memory clock pins is
on the top's core tree        sized up: core insertion 959 to 710 ps (slow)
============================= ===============================================

Sign-off of the last layout
---------------------------

The partition's whole run ended ``SIGNOFF FAIL mesquite_port (not signed
off): 23 passed; failed: coverage, mutants, slack, record``. Its DRC, LVS,
routing, crossings, equivalence, gate-level simulation, power and IR checks
passed::

   FAIL  slack   hold/shift/SS: -0.020185 ns, scan_in[3] to u_rx_fifo.g_entry[3].value[23]$_DFF_P_/SI; 1 of 7654 endpoints miss
   FAIL  coverage lines: 83.948 % (at least 90), branches: 80.973 % (workload run alone)
   FAIL  mutants all: 16 of 30 caught, control: 8 of 20 (workload run alone)
   figures: setup_slack_func_SS 0.128 ns, hold_slack_func_FF 0.0066 ns, power 4.94 mW,
            ir_drop 0.17 %, drc_violations 0, clock_latency 0.213 ns, clock_skew 0.048 ns

The top's whole run was still running when this record was written (its DRC,
gate-level simulation, mutant, clock and constraint checks had not
reported). What it had reported::

   PASS  size structure placement design grid equiv lvs parasitics corners coverage rtl macros bench power
   FAIL  crossings  unlisted/func: rst_core_n (asynchronous) to u_registers.u_reclaim_status.request (core_clk)
   FAIL  electrical port_buffers: 8 ports meet logic with no buffer or pad between: port_clk_0 ... port_clk_7
   FAIL  slack      output_hold/shift/SS: -0.0399 ns, u_port3/mac_tx_data[67] to mac_tx3_data[67]; 148 of 2402 endpoints miss
                    hold/shift/SS: -0.0254 ns, mac_tx7_ready to u_port7/mac_tx_ready; 20 of 25641 endpoints miss
   FAIL  ir         drop/VDD: 2.6173 % (at most 2), 18.3 mV at u_col4.u_link_bank.u_regfile
                    drop/VSS: 2.3107 % (at most 2), 16.2 mV

The top's power check counted each partition at 0 W, since the partition's
timing views carry no power, so the top's IR figure leaves out most of its
load (review case S5). The top's configuration now names the partition's
4.94 mW; no whole run has used it yet.

Project's own checks of the last layout
---------------------------------------

``make timing-checks`` and the scan shift simulations of the routed netlists:

.. code-block:: text

   PASS flat timing func slow: no negative setup hold slack
   PASS flat timing func fast: no negative setup hold slack
   PASS flat timing func typical: no negative hold slack
   FAIL flat timing shift slow: hold scan_clk wns -209.4 ps, tns -46460.6 ps, 484 failing endpoints
   FAIL flat timing shift fast: hold scan_clk wns -113.4 ps, tns -27350.1 ps, 733 failing endpoints
   FAIL flat timing shift typical: hold scan_clk wns -159.2 ps, tns -40710.0 ps, 609 failing endpoints
   PASS hold-cell area at port: 5.83% is within 8.00%
   FAIL hold-cell area at top: 11.35% is over the limit of 10.00%
   PASS SLVT share at port: 0.54% of the standard-cell area is within 35.00%
   PASS SLVT share at top: 3.86% of the standard-cell area is within 35.00%
   PASS clock tree port slow: every clock's insertion and skew is within its limits
   PASS clock tree port fast: every clock's insertion and skew is within its limits
   FAIL clock tree top slow: core_clk insertion 710.5 ps over 600 ps at g_host_rx[3].u_host_rx.out_data[52]$_DFF_P_/CLK
   FAIL clock tree top slow: core_clk skew 213.9 ps in all over 100 ps
   FAIL clock tree top slow: ring_clk insertion 874.8 ps over 600 ps at u_registers.g_column[3].u_column_status.dst_value[23]$_DFF_P_/CLK
   FAIL clock tree top fast: core_clk skew 100.8 ps in all over 100 ps

The shift simulation passed on all 4 chains of the routed partition and all
40 chains of the routed top (``make scan-shift-port scan-shift-top
SCAN_STAGE=final``).

What is left
------------

The worst flat shift hold paths end at the MAC outputs: in shift the port
trees, reached through the root muxes under the partitions, clock the output
registers earlier than the mean arrival of ``scan_clk`` over all registers,
which the outputs' hold budget counts from. The top's core and ring trees are
long and uneven: the gated branches of the host receive registers and the
register crossings arrive last, and the top's hold cells (11.4% of its area)
follow from that spread. The partition's one shift hold miss is at
``scan_in[3]``, whose first flop is on the port tree: the flow checks scan
inputs against ``core_clk`` only, and the crossing exceptions between
``core_clk`` and ``port_clk`` cut that path's hold check in the flow.
