First routed top
================

The top was carried from placement through clock tree, routing and GDS with
the routed partition's views (``make top-final``). Five faults showed on the
way, each found in the stage reports and the paths behind them:

=================================== ==========================================
What the reports showed             Cause and fix
=================================== ==========================================
``core_clk`` setup -2,244 ps after  memory clock pins went back on the root
the tree, 3,912 ps on one wire      net, because the search for a leaf buffer
                                    took ``CKINVDC`` cells for gates; it now
                                    follows every buffer and inverter, and
                                    fails rather than fall back to the root
port clocks 585 to 172 ps before    every ``port_clk_N`` pin stood at the east
the root mux, falling from port 0   end: the pin search had followed the mux's
to port 7                           scan clock and ``test_mode`` nets into
                                    another partition; it now follows the
                                    signal forward from an input and backward
                                    from an output
six buffers between the mux and     the builder's tree on each port clock,
its one sink, 276 ps at the         whose only sinks are the mux and the
partition pin                       partition pin, is taken down to one
                                    buffer after the mux
15,000 hold buffers, at the limit   hold repair may use the platform's delay
of the repair                       cells, which the bar on its smallest
                                    cells had kept out, and 40% more buffers
global routing overflow at the      the MAC ports' buffers stood in the 8 um
channel mouths (291% at one spot)   channels; run 009 gives them rows under
                                    the partitions
=================================== ==========================================

The top then routed with no router violation and was written to GDS. Its
timing by the flow's own extraction, at the slow corner for setup and the
fast one for hold:

========== ============= ============ ==========================================
Clock      Setup WNS     Hold WNS     Insertion at the slow corner, top pin to
                                      sink (top sinks and partition pins)
========== ============= ============ ==========================================
core_clk   +45.0 ps      +13.9 ps     248 to 631 ps
port_clk_N +80.6 ps      +92.9 ps     118 to 147 ps to the partition pin
ring_clk   +401.5 ps     +11.3 ps     (not split out)
========== ============= ============ ==========================================

It held 95,994 cells (12,320 um2), 25,314 of them hold cells (1,977 um2,
16.0% of the cell area, against the top's 10%). Of the hold cells' loads,
10,125 are scan inputs and 4,557 data inputs of registers behind gated
branches of ``core_clk``, which the tree clocks up to 140 ps after the
ungated ones, and 88 are memory inputs (review finding R7). The first whole
sign-off run of the top found the MAC ports unbuffered (2,390 ports),
253 hold misses in shift between the ring and core trees (up to -165 ps),
the partition's cell drawn twice in the GDS (every standard cell of the
partition's GDS was merged onto the kit's), unlisted crossings and the unread
bit 5 of each ``host_txN_bytes``. The run was stopped before its power, IR,
DRC and simulation checks, to lay the next top out with these fixes.
