Interface specification
=======================

This page gives every port and register of ``mesquite_top``, the pins of the
hardened partition ``mesquite_port``, and the outcome wherever two requests
can meet on one address or resource. Port N stands for 0 to 7 in every name.
All streams transfer a beat at a rising edge of their clock.

Top ports
---------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``core_clk``
     - in
     - 1
     - core clock, 1.176 ns
   * - ``port_clk_N``
     - in
     - 1
     - port N clock from its PCS, 1.280 ns
   * - ``ring_clk``
     - in
     - 1
     - register ring clock, 8.0 ns
   * - ``scan_clk``
     - in
     - 1
     - scan shift clock, 10.0 ns, used only while ``test_mode`` is 1
   * - ``rst_core_n``
     - in
     - 1
     - core domain reset, active low, asynchronous assertion
   * - ``rst_port_n_N``
     - in
     - 1
     - port N domain reset, active low
   * - ``rst_ring_n``
     - in
     - 1
     - ring domain reset, active low
   * - ``test_mode``
     - in
     - 1
     - 0 in function, 1 in scan shift; static
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40
     - chains 0 to 7 are the top's own, chain 8 + 4N + K is partition N's
       chain K. ``scan_out`` is 0 while ``test_mode`` is 0

Host transmit, one stream per port (core clock)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``host_txN_valid``
     - in
     - 1
     - a beat is offered
   * - ``host_txN_ready``
     - out
     - 1
     - the beat is taken at an edge where valid and ready are both 1
   * - ``host_txN_data``
     - in
     - 256
     - one 32-byte cell, byte 0 in bits 7:0
   * - ``host_txN_last``
     - in
     - 1
     - last cell of the packet
   * - ``host_txN_queue``
     - in
     - 3
     - transmit queue (priority) of the packet; the first beat's value holds
       for the whole packet
   * - ``host_txN_bytes``
     - in
     - 6
     - valid bytes in the last cell, 1 to 32; ignored on other beats

A packet is 64 to 4,096 bytes, so 2 to 128 cells. Beats of one packet are
consecutive in the stream (packets of a port do not interleave).
``host_txN_ready`` is low while the core domain is in reset and until the free
stores are ready, when no free cell is left, and otherwise by the ingress
pacing (at most one beat every two cycles on average). Once a beat is
offered, valid and the beat must hold until it is taken.

Host receive, one stream per port (core clock)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``host_rxN_valid``
     - out
     - 1
     - a beat; there is no ready, the host must take every beat
   * - ``host_rxN_data``
     - out
     - 128
     - 16 bytes, byte 0 in bits 7:0
   * - ``host_rxN_sop``, ``host_rxN_eop``
     - out
     - 1 each
     - first and last beat of a frame
   * - ``host_rxN_bv``
     - out
     - 16
     - valid bytes, contiguous from bit 0; all ones except on the last beat
   * - ``host_rxN_err``
     - out
     - 1
     - on the last beat: the frame is errored (from the MAC, or cut by a port
       reset)

Every frame from ``mac_rxN`` that is not a PFC frame appears on
``host_rxN`` unchanged, in order, with the same beats.

MAC transmit and receive, per port (port N clock)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``mac_txN_valid``, ``mac_txN_ready``
     - out, in
     - 1 each
     - beat handshake; a beat moves at an edge where both are 1
   * - ``mac_txN_data``
     - out
     - 128
     - 16 bytes, byte 0 in bits 7:0
   * - ``mac_txN_sop``, ``mac_txN_eop``
     - out
     - 1 each
     - first and last beat of a packet
   * - ``mac_txN_bv``
     - out
     - 16
     - valid bytes, contiguous from bit 0, all ones except on the last beat
   * - ``mac_txN_err``
     - out
     - 1
     - on the last beat: the packet is cut short and must be discarded
   * - ``mac_rxN_valid``
     - in
     - 1
     - a beat; there is no ready
   * - ``mac_rxN_data``, ``_sop``, ``_eop``, ``_bv``, ``_err``
     - in
     - 128, 1, 1, 16, 1
     - as for ``mac_txN``

Once ``mac_txN_valid`` is 1 the beat holds until it is taken. A packet is
sent on ``mac_txN`` only after it has been stored whole, so at full rate no
gap appears inside a packet.

Register ring (ring clock)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - frames from the management subsystem
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - the same frames after every node, with their results

Interrupt (core clock)
~~~~~~~~~~~~~~~~~~~~~~

``host_irq`` is a level: storm pending and enabled, reclaim done and
enabled, or, from release 1.1, storm started and enabled (register
``IRQ_STATUS``). It follows the status flags and the enables by two core
cycles.

Frames
------

PFC frame
~~~~~~~~~

A receive frame is a PFC frame when its first beat holds destination
01-80-C2-00-00-01 in bytes 0 to 5, EtherType 0x8808 in bytes 12 and 13 and
opcode 0x0101 in bytes 14 and 15 (network byte order, first byte of a field
in the lower byte lane). Only the first beat is compared, all 16 bytes,
whatever its ``bv`` holds. Its fields:

.. list-table::
   :header-rows: 1

   * - bytes
     - field
   * - 16, 17
     - class-enable vector; bit i of byte 17 enables priority i, byte 16 is
       ignored
   * - 18 + 2i, 19 + 2i
     - pause time of priority i in quanta of 512 bit times, i = 0 to 7
       (bytes 18 to 33)

A PFC frame never appears on ``host_rxN``. At its last beat it is applied,
unless ``err`` is set there (errored) or it ends before byte 33 (malformed):
each enabled priority's timer is loaded with four times its pause time in
port cycles, and a time of zero ends the pause at once. A priority is paused
while its timer is not zero. Errored and malformed PFC frames are counted in
``RX_PFC_DROPPED`` and change no timer.

Ring frame
~~~~~~~~~~

A frame is two consecutive valid beats: a header and a data word. Frames may
follow each other with no gap. After a ring reset the first valid beat is a
header.

.. list-table::
   :header-rows: 1

   * - header bits
     - field
   * - 15
     - 1 for a write, 0 for a read
   * - 14
     - done: set by the node that served the frame
   * - 13:10
     - hop count: 0 is the top node, N + 1 is partition N
   * - 9:8
     - reserved, 0
   * - 7:0
     - register address

A node serves a frame whose hop count is 0 and whose done bit is clear: it
writes the data word into the register, or for a read replaces the data word
with the register's value, and sets done. It decrements the hop count of any
other frame that is not done. Every node delays the ring by exactly two ring
cycles, so a frame leaves ``ring_out`` 18 ring cycles after it enters
``ring_in``. A frame with a hop count above 8 leaves with done clear. A read
of an unmapped address returns 0; a write to it or to a read-only register
changes nothing. Both are marked done. A node does not serve a write frame
that reaches it while its core side is in reset: the frame leaves with done
clear and its hop count decremented, so no later node serves it. Reads are
served during a core reset.

Registers
---------

Every register is 16 bits. Control registers live in the ring domain and
reach their core logic within 16 ring cycles of the write. Status registers
are copies in the ring domain, refreshed continuously; a value is at most 16
ring cycles old when it is read. ``RECLAIM_COUNT``, ``LAST_VICTIM``,
``LAST_CELLS`` and ``LAST_PACKETS`` change together at each completion and
cross as one copy, so reads of the last three that fall between two reads
of ``RECLAIM_COUNT`` returning the same value belong to that reclaim. The
ring serves one node's reads in the order they were sent. A read that follows a write to the same
control register returns the written value in its defined bits; other bits
read 0 and ignore writes.

Top node (hop 0)
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x00
     - ``ID``
     - RO
     - 0x4D51
     - block identifier
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x0001
     - bit 0 reclaim enable, bit 1 storm interrupt enable, bit 2 reclaim
       interrupt enable, bit 3 storm-start interrupt enable (release 1.1)
   * - 0x02
     - ``IRQ_STATUS``
     - RO, W1C
     - 0
     - bit 0 storm pending (any queue in storm, read only), bit 1 reclaim
       done (sticky, write 1 to clear), bit 2 storm started (sticky, write 1
       to clear, release 1.1)
   * - 0x03
     - ``RECLAIM_COUNT``
     - RO
     - 0
     - reclaims completed, wraps
   * - 0x04
     - ``LAST_VICTIM``
     - RO
     - 0
     - bit 15 valid, bits 5:3 port, bits 2:0 queue of the last reclaim
   * - 0x05
     - ``LAST_CELLS``
     - RO
     - 0
     - cells freed by the last reclaim
   * - 0x06
     - ``LAST_PACKETS``
     - RO
     - 0
     - packets (cells that end a packet) freed by the last reclaim
   * - 0x10 + N
     - ``FREE_CELLS_N``
     - RO
     - 256
     - free cells of port N, 0 to 256
   * - 0x18 + N
     - ``DROPPED_CELLS_N``
     - RO
     - 0
     - host cells of port N discarded at ingress because their queue was
       draining, wraps

Partition node (hop N + 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x00
     - ``ID``
     - RO
     - 0x5051
     - partition identifier
   * - 0x01
     - ``STORM_THRESHOLD``
     - RW
     - 0x0040
     - storm threshold in units of 1,024 core cycles; 0 disables the
       storm flags; episodes are still recorded
   * - 0x08 + q
     - ``QUEUE_DEPTH_q``
     - RO
     - 0
     - cells of queue q that are queued, or granted and not yet reported,
       0 to 511. The engine frees a long packet's first cells before its
       report, so they can be enqueued again while still counted (384 at
       most)
   * - 0x10
     - ``PAUSED``
     - RO
     - 0
     - bits 7:0 paused priorities
   * - 0x11
     - ``STORM``
     - RO
     - 0
     - bits 7:0 queues in storm, bits 15:8 queues draining
   * - 0x12
     - ``RX_FRAMES``
     - RO
     - 0
     - frames passed to ``host_rxN`` (errored ones too), wraps
   * - 0x13
     - ``RX_PFC``
     - RO
     - 0
     - PFC frames applied, wraps
   * - 0x14
     - ``RX_PFC_DROPPED``
     - RO
     - 0
     - PFC frames errored or malformed, wraps
   * - 0x15
     - ``TX_PACKETS``
     - RO
     - 0
     - packets ended on ``mac_txN``, closing beats of cut packets too,
       wraps

When port N is idle and no reclaim runs, ``FREE_CELLS_N`` plus the sum of
partition N's ``QUEUE_DEPTH_q`` is exactly 256.

Storm started
~~~~~~~~~~~~~

Release 1.1 adds ``IRQ_STATUS`` bit 2 and ``CONTROL`` bit 3 to the top node,
so that software that polls the block sees a storm that starts and ends
between two reads. Bit 0 is a level, and a storm that is reclaimed before
the next read leaves only ``RECLAIM_COUNT`` behind, or nothing while reclaim
is disabled. Release 1.0 reads bit 2 and ``CONTROL`` bit 3 as 0 and ignores
writes to them. No partition register changes.

Bit 2 is set in every core cycle in which the set of queues in storm goes
from empty to not empty, on any port and priority. It stays set until a
write of 1 to bit 2 reaches the core, or until a core reset. A write to
``IRQ_STATUS`` may clear bits 1 and 2 together. While ``CONTROL`` bit 3 is 1,
``host_irq`` is high whenever bit 2 is set. Bit 2 is set whatever ``CONTROL``
bit 3 holds, so software written for release 1.0 that compares the whole
``IRQ_STATUS`` word must mask bit 2 (after a storm it reads 0x0007 where
release 1.0 read 0x0003).

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - a storm start and a clear in the same core cycle
     - The start wins: bit 2 is 1 after that cycle.
   * - a second queue enters storm while the first is still in storm
     - No new start. Bit 2 keeps its value, so if it was cleared it stays 0.
   * - a clear written while a storm persists
     - Bit 2 clears and stays 0 while the storm lasts, since the set of
       queues in storm never became empty. Bit 0 still shows the storm.
   * - a storm ends and another starts
     - The start sets bit 2 again, even when the two storms are on the same
       queue, if at least one core cycle had no queue in storm.
   * - ``CONTROL`` bit 3 written to 1 while bit 2 is set
     - ``host_irq`` rises within 16 ring cycles and two core cycles of the
       write.
   * - a storm start after a clear was written and before it reaches the
       core (up to 16 ring cycles)
     - The late clear removes that start. Bit 0 or ``RECLAIM_COUNT`` still
       shows the storm unless it ended in the same window with reclaim
       disabled. To close this window, read bit 0 once more in a frame that
       enters the ring at least 32 ring cycles after the clear's frame (16
       for the clear to arrive and 16 for the status copy).
   * - core reset
     - Bit 2 and ``CONTROL`` bit 3 return to 0, as every top register does.
       The watchdogs restart with it, so a pause that lasts through the reset
       sets bit 2 again once it reaches the storm threshold anew.
   * - ring reset
     - Bit 2 and ``CONTROL`` bit 3 keep their values, as every register does.

Resets
------

No port accepts a transfer while the logic behind it is in reset. Hold a
reset asserted for at least 64 ns (eight ring cycles), because each reset is
also synchronized into the other domains that share logic with it, and the
slowest of them must see it before the first domain leaves reset. What a
reset of one domain alone does:

.. list-table::
   :header-rows: 1

   * - reset
     - outcome
   * - core
     - Queue state, free stores, link units, history pointers and counts,
       victim and reclaim state and every register (control registers too)
       except the partition counters (``RX_FRAMES``, ``RX_PFC``,
       ``RX_PFC_DROPPED``, ``TX_PACKETS``), which belong to the port domain
       and keep counting, return to their reset values, and every queued
       packet is lost. The pause timers keep running: a PFC frame received
       during the reset is applied and counted. ``host_txN_ready`` is
       low until the free stores are ready. On ``mac_txN`` a packet in flight
       is ended with a beat that has ``eop`` and ``err`` set (data 0, ``bv``
       0x0001), and nothing more is sent until the core side is out of reset.
       The closing beat follows any beat already held in the output or skid
       register, also when ``mac_txN_ready`` is low until after the reset.
       Write frames to the node of the top and of each partition leave the
       ring unserved.
       ``host_rxN`` sends nothing while in reset; a frame that was being
       received is lost.
   * - port N
     - The PFC timers of port N clear, so no priority is paused, and the
       partition counters of port N return to 0.
       ``mac_rxN`` is ignored and both crossing FIFOs of the partition are
       emptied. The core side stops granting port N and keeps its queues, so
       nothing queued is lost. A frame that was being passed to
       ``host_rxN`` is ended there with a beat that has ``eop`` and ``err``
       set (data 0, ``bv`` 0x0001). The packet that was being transmitted,
       and the packets already passed to the port side behind it (at most
       four in all with it), are lost and their cells are freed. Packets
       granted and not yet passed wait in the core side and are sent after
       the reset.
       ``mac_txN_valid`` is 0.
   * - ring
     - The ring nodes clear. Registers keep their values, and a frame in
       flight is lost. A frame whose header reaches a node while that node is
       still in reset is dropped whole.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - enqueue link write and a walk on the same link entry
     - The partition orders them on its command channel. A walk reads an
       entry only after the link write behind that cell was applied; a walk
       that would reach a queue's tail before a link exists takes no link
       (the next cell becomes a pending head instead). A read and a write of
       one word in the same cycle return the merged new entry.
   * - allocation and free in one cycle
     - Both happen. A cell freed in a cycle is not allocated in that same
       cycle; allocation takes the recycle FIFO first, then never-used cells,
       then the free chain.
   * - engine read and reclaim walk on one port
     - The engine's link reads and frees go first, so a walk never
       delays a packet on ``mac_txN``. The walker takes the link reads and
       frees that the engine leaves, up to one of each a cycle.
   * - drain and enqueue on one queue
     - Every beat taken before the drain command reaches the ingress is
       enqueued and then reclaimed, except the packets already granted to the
       port side (at most four), which are sent whole. The rest of a packet in progress, and
       every later beat of the queue until it leaves drain, is accepted and
       discarded. The queue accepts again from the first packet that starts
       after it leaves drain.
   * - drain on two ports at once
     - Both run; one drain is outstanding per port. On one port, a second
       victim waits for the first's walk to complete.
   * - two queues in storm with equal history
     - The lower queue number (8 x port + priority) is reclaimed first.
   * - ring write and core use of a control register
     - The core logic sees either the old or the new value on any cycle; the
       new value within 16 ring cycles.
   * - ring read and a status change
     - The read returns a value no older than 16 ring cycles; the order
       between the read and a change in that window is free.
   * - two PFC frames for one priority
     - The later applied frame's time replaces the timer.

Partition pins
--------------

The partition's pins keep the top's signal names without the port number.
Every signal pin except ``mac_tx_ready`` is registered inside the partition,
with no logic between pin and flop. The groups on the north edge run on the
core clock.

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - direction and meaning
   * - ``cell_``
     - ``valid``, ``data[127:0]``, ``half``, ``sop``, ``eop``,
       ``bytes[4:0]``; ``credit``
     - in: one half of a cell (``half`` 0 is bytes 0 to 15), ``sop`` on both
       halves of a packet's first cell, ``eop`` on both halves of its last
       cell, ``bytes`` the last cell's valid bytes minus one. Out: one pulse
       per staging-buffer beat freed. After a core reset the top starts
       with eight credits, and the partition sends no pulse for them
   * - ``qm_enq_``
     - ``valid``, ``drain``, ``queue[2:0]``, ``cell[7:0]``, ``eop``,
       ``bytes[4:0]``
     - in: an enqueued cell (``bytes`` = valid bytes minus one, 31 when not
       ``eop``), or with ``drain`` the drain marker of ``queue``
   * - ``qm_rpt_``
     - ``valid``, ``queue[2:0]``, ``tag[2:0]``, ``next_cell[7:0]``,
       ``next_eop``, ``next_bytes[4:0]``, ``cells[7:0]``
     - in: a packet of a grant was read; the cell after it with its
       descriptor, and the cells sent
   * - ``qm_cmd_``
     - ``valid``, ``op[1:0]``, ``queue[2:0]``, ``tag[2:0]``, ``head``,
       ``cell[7:0]``, ``next[7:0]``, ``eop``, ``bytes[4:0]``
     - out, one ordered channel, one command a cycle, never refused.
       ``op`` 0 link: entry of ``cell`` := ``next``, ``eop``, ``bytes``.
       ``op`` 1 grant: ``queue``, ``tag``; with ``head`` the packet starts at
       ``cell`` (descriptor ``eop``, ``bytes``), else at the engine's own
       pointer. ``op`` 2 segment: with ``head`` the cells of ``queue`` from
       ``cell`` (descriptor ``eop``, ``bytes``) to ``next`` are reclaimed;
       without it the segment is empty
   * - ``rc_``
     - ``leave_valid``, ``leave_queue[2:0]``; ``done_valid``,
       ``done_queue[2:0]``, ``done_cells[8:0]``
     - out: the queue left drain (to the ingress, which passes it on to the
       reclaim controller). In: the reclaim walk of the queue's segment freed
       ``done_cells`` cells
   * - ``hrx_``
     - ``valid``, ``data[127:0]``, ``sop``, ``eop``, ``bv[15:0]``, ``err``
     - out: the receive stream, as ``host_rxN`` one cycle earlier
   * - ``wd_``
     - ``rec_valid``, ``rec_queue[2:0]``, ``rec_duration[15:0]``;
       ``storm[7:0]``
     - out: an episode record (at most one every eight cycles), and the storm
       flags as levels
   * - scan and clocks
     - ``core_clk``, ``rst_core_n``, ``test_mode``, ``scan_en``,
       ``scan_in[3:0]``, ``scan_out[3:0]``
     - as at the top

On the south edge are ``mac_tx_*``, ``mac_rx_*``, ``port_clk`` and
``rst_port_n``; on the west edge ``ring_in_*``, ``ring_clk`` and
``rst_ring_n``; on the east edge ``ring_out_*``.
