Reclaim rate with every port enqueuing
=======================================

Requirement 4 asks for a reclaim of one cell per two core cycles or better
while all ports enqueue at full rate, and the top's limits carry it as the
goal ``bench_reclaim_cycles_per_cell`` of at most 2.0. Up to release 1.1 the
storm run started traffic on every port but port 3 before its two timed
reclaims, and took the figure from the difference of two interrupt delays
over 184 cells. One cycle of the walk's start moved that figure by 0.005,
which was the whole margin: run 019 read 1.995, and the same walks read
2.005 with the eight port clocks in one phase.

Change
------

Commit ``ba359d2`` starts traffic on all eight ports (queues 0 and 1, medium
mix, full rate) and times eight reclaims of port 2 queue 5, of 4 to 50
packets of 128 bytes (16 to 200 cells), each 100 core cycles later in its
tick than the one before. The figure is the least-squares slope of the
interrupt delay over the cells freed, so the fixed delays of detection and
interrupt cancel and no single walk's start cycle decides it. The bench also
takes ``+port_phase_step_ns=`` to move the eight port clocks' phases (port
``p`` starts ``0.05 + p * step`` ns in, step 0.149 ns by default).

Results
-------

Storm run of the top bench at ``ba359d2`` (Verilator, core period 1.176 ns):

.. list-table::
   :header-rows: 1

   * - port clock phase step
     - seed
     - cycles a cell
   * - 0.149 ns (default)
     - 1, 2, 3, 4
     - 1.998, 2.000, 1.999, 1.998
   * - 0 (one phase)
     - 1
     - 2.000
   * - 0.05, 0.3, 0.6, 1.0 ns
     - 1
     - 2.000, 1.997, 1.998, 1.998

Every reading meets the goal of 2.0. In the one-phase run each further 28
cells took 56 cycles and the last 16 took 32, so the walk runs at exactly
two cycles a cell there, and the slope is 2.000. The other runs lose a
cycle in one or two walks. The fixed part of the delay is about 21 core
cycles.

The storm run took 8.6 s. All eleven runs of the released bench passed at
``ba359d2``. No sign-off run has counted this bench yet.
