First routed partition
======================

The partition was carried from its placed database through clock tree,
global and detailed routing, filler cells and GDS, a stage at a time
(``make port-final``), and then through the whole sign-off run. Each stage
takes about a minute on eight threads; the whole partition, synthesis to
GDS, takes under four minutes.

The clock tree is estimated on M5 and bounded to 60 ps of skew. After it the
constraints are read again, so that port budgets count from the built tree,
and setup and hold are repaired with ``scan_en`` and ``scan_in`` left free, so
that hold repair sees the shift paths. The first tree gave 190 to 263 ps of
insertion at the slow corner, with 63 to 68 ps of skew, and 3,658 hold
buffers, 2,878 of them on scan inputs.

The first whole sign-off run of the partition found what its early runs could
not:

=============================== =============================================
Item                            Cause and fix
=============================== =============================================
design: bench/parameters        the partition's design listed every RTL file;
                                it now lists its own modules, and the bench
                                the rest
bench does not build            the memories that the bench needs around the
                                partition had no ``[[macro]]`` entry
electrical: port buffers        inputs under case analysis and the scan
                                outputs' gates met their ports unbuffered;
                                ``port_buffers.tcl`` buffers them
removal in shift                the resets' bypass reached the synchronizers
                                in shift; shift holds the resets deasserted
hold in shift at ``scan_in``    the flow now checks scan inputs against the
                                core tree with 100 ps to spare
crossings                       the Gray pointers, toggle handshakes, pause
                                levels, held values and resets are listed
=============================== =============================================

The top later showed that its MAC pins are timed against the ideal port clock,
because the partition's registers do not count toward a mean clock arrival
there (run 008). The partition's MAC input hold and output setup budgets are
therefore taken against the ideal clock with room for the top's port tree.
The first choice of 200 ps on the input side cost about 330 ps of delay cells
on each MAC input and left 154 of them short by up to 34 ps, so it was cut to
120 ps, which the top's measured 82 ps (fast) and 147 ps (slow) of port tree
latency leave room for.
