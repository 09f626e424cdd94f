Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, each working concrete cases through one kind of
failure. A second review of the same plan added cases S1 to S6. Each row below
gives the failing case, its severity, the fix now in :doc:`spec`, and the test
or run that covers it. Testbench runs are named by their ``+test`` argument.
Rows E1 and E2 belong to the storm-start change of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - R1
     - Packet A (A0, A1) is granted while A1 is the tail, and B0 arrives a few
       cycles later. The link write A1 to B0 lands after the engine read A1's
       entry, so the report names a stale cell and the next grant sends a free
       or foreign cell.
     - serious
     - A grant that ends on the tail clears ``linkable``. A later cell becomes
       the pending head and writes no link, and that grant's report supplies
       no head. Grants and link writes share one ordered channel.
     - Murphi message model; ``tail_race`` (gap 0 to 12 and 100); the
       cell-conservation check after every run
   * - R2
     - 80-byte packets at full rate need 1.10 data-bank accesses and 1.10
       cell-bus beats a core cycle, and reach about 116 bits per port cycle.
       Lengths 65 to 80, 97 to 112, 129 to 144 and 161 to 176 bytes fail the
       same way.
     - serious, no full fix
     - None within the requirements: the data bank is single-port without a
       write mask, and cells cannot be packed. The specification states the
       lengths and the cause.
     - ``r2_lengths`` prints the measured rate; ``workload`` holds the mix to
       128 bits per port cycle
   * - R3
     - The drain reaches the partition and the ingress by separate paths.
       Cells of the victim queue allocated just before arrive after the
       hand-over and either merge with the next packet or leak.
     - serious
     - The drain command goes to the ingress only, which puts a drain marker
       into its notice stream. The partition cuts the segment at the marker.
     - Murphi message model; ``storm`` sweeps the drain from 4 cycles before to
       4 after a victim cell
   * - R4
     - With two storms at once, the queue with the larger history stays in
       storm after its reclaim and is picked again and again, while the other
       port fills all 256 cells.
     - serious
     - A 64-bit drain mask at the reclaim controller; masked queues are not
       candidates.
     - ``storm`` (two storms, unequal histories, both reclaimed, ready
       recovers)
   * - R5
     - A core reset alone moves one crossing pointer to 0 while the other side
       keeps its own, so stale beats are sent. At depth 6 a binary-reflected
       pointer wraps three bits at once.
     - serious
     - Both halves of a crossing FIFO are held in reset while either domain
       is. Pointers use a cyclic Gray code of 2 x depth states.
     - ``resets``; an RTL assertion that each synchronized pointer changes at
       most one bit a step, at depths 6, 7, 8 and 12
   * - R6
     - With ``mac_tx_ready`` registered at the pin, a single-cycle drop of
       ready loses a beat, and waiting for the registered ready halves the
       rate.
     - serious
     - ``mac_tx_ready`` drives the output stage and skid enables directly,
       with 735 ps for it.
     - ``ready_drops``
   * - R7
     - About 3,400 macro inputs each miss hold at the fast corner by about
       30 ps, which needs some 10,000 hold cells against the top's 10% budget.
     - serious
     - Memory clock pins leave their nets while the tree is built and then
       hang on the output of the nearest buffer that feeds leaf buffers of
       their register tree, one buffer ahead of the registers that launch
       into them.
     - Sign-off hold at the fast corner in both modes on the routed top, and
       the count of hold cells at memory inputs: 88 for the 17 memories in
       the first routed top (run 008)
   * - R8
     - The top's registers (about 9,700 flops) do not fit four chains of 2,000.
     - serious, cheap
     - The top's chain count follows its flop count. The first synthesis gave
       14,958 flops, so the top has eight chains of at most 2,000. The cell
       count is taken from the first synthesis.
     - The floorplan and scan check in CI; the first synthesis's cell count
   * - R9
     - After power-up the history bank holds garbage, so the first storms are
       ranked on it and the victim can be unknown in simulation.
     - minor
     - A count of recorded episodes per queue, cleared with its pointer; only
       written slots are summed. The registers of the drain command, the
       victim and the cell framing marks are reset, because the four-state
       check found them unknown after reset.
     - ``storm`` just after reset; the four-state reset check
       (``make reset-check``) in eleven release orders
   * - S1
     - Queue Q holds only A, granted to its tail. B arrives as pending head
       and is granted before A's report, also to the tail. A's report clears
       the only mark, so C's cell is linked behind B's last cell after the
       engine read it.
     - serious
     - The tail rule belongs to the newest grant of the queue: only the report
       whose tag equals the queue's newest grant may supply a head, and never
       one that ended on the tail.
     - Murphi message model; ``tail_race`` (two tail grants outstanding)
   * - S2
     - The segment left on its own path and could overtake the link write that
       completes its chain, so the reclaim walk followed an old entry into
       another queue.
     - serious
     - The segment is a command on the ordered channel, after every earlier
       link write.
     - Murphi pipeline model; ``tail_race`` (drain right after a second cell)
   * - S3
     - A MAC that holds ready low stops the report that a hand-over waits
       for, and with one reclaim at a time no other port's storm is served.
     - serious
     - One drain can be outstanding on each port.
     - ``stall``
   * - S4
     - A queue whose pause ends while its hand-over waits leaves drain, and a
       new packet is linked behind cells about to be reclaimed.
     - serious
     - A queue leaves drain only when its segment has been handed over and its
       priority is not paused.
     - ``stall`` (the end of the pause swept across the hand-over)
   * - S5
     - The top's IR-drop analysis had loads only for the 17 SRAMs, while the
       partitions draw most of the current through the top's mesh.
     - serious
     - Each partition instance is a load of the power of the partition's own
       run (4.94 mW), given to the top's sign-off configuration, because the
       partition's timing views carry no power.
     - The top's ``ir`` check of run 013, with each partition at 4.94 mW:
       1.63% on VDD and 1.45% on VSS against 2% (run 010 record). The same
       check on run 009's layout read 2.62%, worst at the register files'
       pins, which denser memory straps cured
   * - S6
     - With never-used cells taken first after reset, the recycle FIFO stays
       full during a reclaim, every free needs a link write, and reclaim falls
       to about 12 cycles a cell.
     - serious
     - Allocation takes the recycle FIFO first, then never-used cells, then
       the free chain.
     - ``storm`` (a reclaim that starts before the never-used cells run out)
   * - E1
     - Release 1.0, reclaim disabled: a queue enters storm and its pause ends
       between two reads of ``IRQ_STATUS``. Bit 0 was 1 only between the
       reads, and no register keeps a trace of the storm.
     - moderate
     - Release 1.1 adds the sticky storm-started bit (``IRQ_STATUS`` bit 2)
       with its interrupt enable (``CONTROL`` bit 3), as an ECO on the routed
       top.
     - ``storm_start`` on the RTL and its gate-level netlists (on the ECO's
       patched RTL in releases 1.1 and 1.2)
   * - E2
     - Release 1.1: software writes 1 to ``IRQ_STATUS`` bit 2, and a storm
       starts in the 16 ring cycles before that clear reaches the core. The
       clear removes the new start, and if the storm also ends in that window
       with reclaim disabled, nothing shows it.
     - minor
     - None in hardware: the clear cannot tell a start before the write from
       one after it without a stamp of the write in the core domain. The
       interface specification states the window and that bit 0 is read
       again at least 32 ring cycles after each clear.
     - ``storm_start`` (a clear written while a storm persists, and a clear
       landing in the cycle of a start)
