The top's clock tree of LVT buffers
===================================

After run 018 one own check still failed: ``core_clk`` reached its latest
top register 605.0 ps after its pin at the slow corner (late derate
included), against the specification's 600 ps. Run 019 is the layout that
followed, at commit ``8272455``: first a trial in a working copy from run
018's placement, with four threads from the clock tree on, then the
release's ``make signoff`` in a clean clone with eight
(``runs/015-release-1.0.rst``), which gave the same routed top byte for byte
(same DEF checksum).

Where the time went
-------------------

The clock path to the latest register of run 018, from a flat timing
session on the routed levels at the slow corner (``report_checks -format
full_clock_expanded``):

.. code-block:: text

     3.29    3.29 ^ core_clk (in)
    36.88   40.17 ^ u_core_clock_mux.u_select/Y (AO22x2_ASAP7_75t_R)
    30.52   70.69 ^ clkbuf_0__019410_/Y (BUFx12f_ASAP7_75t_R)
    43.39  114.07 ^ clkbuf_2_0_0__019410_/Y (BUFx16f_ASAP7_75t_R)
    47.68  161.75 ^ clkbuf_3_1_0__019410_/Y (BUFx8_ASAP7_75t_R)
    54.78  216.54 ^ clkbuf_4_2_0__019410_/Y (BUFx8_ASAP7_75t_R)
    59.18  275.71 ^ clkbuf_5_2_0__019410_/Y (BUFx24_ASAP7_75t_R)
    67.08  342.79 ^ clkbuf_6_5__f__019410_/Y (BUFx24_ASAP7_75t_R)
    53.89  396.68 ^ clkbuf_7_6__f__019410_/Y (BUFx8_ASAP7_75t_R)
    60.81  457.49 ^ clkbuf_leaf_11__019410_/Y (BUFx10_ASAP7_75t_R)
    58.65  516.14 ^ clkbuf_9_116__f__019410_/Y (BUFx3_ASAP7_75t_R)
    49.49  565.63 ^ clkbuf_leaf_153__019410_/Y (BUFx10_ASAP7_75t_R)
    37.74  603.38 ^ clone_10_u_col6_u_ingress_g_beat_0__u_beat_gate_u_icg/GCLK (ICGx5_ASAP7_75t_SL)
     1.61  604.99 ^ u_col6.u_ingress.g_beat[0].beat[220]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)

Eleven buffers stand between the root mux and the clock gate, each taking
43 to 67 ps, and every one is RVT: the tree builder takes its buffers from
the first threshold that layout names (``ASAP7_USE_VT = RVT LVT SLVT``).
The trunk layers (M5 to M7, run 016) and the pin's place leave only the
cells' own delay to work on.

Fix
---

The top's clock tree step gives the tree builder a list of LVT buffers
(``CTS_BUFFERS_top`` in ``tools/tools.mk``). The partition keeps its tree;
the memories' own leaf buffers and the port clock buffers that the top's
step adds after the tree stay RVT.

Before and after
----------------

``make timing-checks`` and the top's hold at the fast corner with the
partition's view (``scripts/level_hold.tcl``), on the routed levels:

===================================== ============ ============
                                      run 018      run 019
===================================== ============ ============
``core_clk`` flat insertion, SS       605.0 ps     503.3 ps
``core_clk`` flat insertion, FF       336.7 ps     310.8 ps
``core_clk`` skew across levels, SS   90.9 ps      43.1 ps
``ring_clk`` flat insertion, SS       586.1 ps     416.5 ps
``port_clk_0`` flat insertion, SS     272.1 ps     272.0 ps
memories' lead over the earliest      -78.4 to     -31.4 to
register, SS                          -2.6 ps      +30.8 ps
top clock cells                       .            443
top hold cells, % of area             .            7.80
flat setup, func SS                   .            +46.3 ps
flat hold, func FF                    .            +8.9 ps
top hold, shift FF (partition view)   +15.0 ps     +15.4 ps
===================================== ============ ============

A dot marks a figure that was not read on that layout; run 016, whose tree
was built as in run 018, had 743 clock cells and hold cells on 8.79% of the
top's area. Flat timing, typical hold, hold-cell area and the threshold mix
pass on run 019. The memories now take their clock up to 30.8 ps after the
earliest register, since their leaf buffers stay RVT; no check limits that
lead, and the hold repair after the tree times it.

The partition's registers arrive at the top within 462.3 to 503.3 ps and
the top's own within 460.2 to 502.3 ps, so the top's tree now balances its
own registers with the partitions'. The leakage of the LVT clock buffers
counts in the top's power figure of the release run.
