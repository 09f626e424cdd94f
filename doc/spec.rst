Mesquite-PFCWD specification
============================

Mesquite-PFCWD is the pause-storm watchdog and lossless transmit buffer of an
800G NIC with eight 100G ports. On transmit it stores each port's packets in
eight priority queues and holds a queue while the link partner pauses that
priority with priority flow control (PFC, IEEE 802.1Qbb). When a pause lasts
too long (a pause storm), the queue is dropped, so that the port's other
priorities keep flowing and the host is never blocked for good. On receive it
passes the MAC's stream to the host and removes PFC frames, whose pause times
it applies to its own transmit side.

This document is the plan of the block: levels, clocks, memories, the protocol
between the levels, the pipelines and the floorplan. The ports and registers
seen by an integrator, with every ordering rule, are in the interface
specification (:doc:`interface`).

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - contents
   * - top
     - ``mesquite_top``
     - 1
     - eight transmit columns (``tx_column``: host ingress, data bank, link
       bank, link unit, transmit read engine), history bank and writer,
       victim selector, reclaim controller, top ring node, host receive
       registers, clock muxes
   * - partition
     - ``mesquite_port``
     - 8 (``u_port0`` to ``u_port7``), one hardened layout, every copy R0
     - MAC receive, PFC parser, eight pause timers, receive and transmit
       crossing FIFOs, transmit staging buffer, queue state and scheduler for
       eight queues, pause watchdog, partition ring node, counters

The parameter ``CROSSING_DEPTH`` sets the depth of both crossing FIFOs of a
partition. Its accepted range is 6 to 12, and full rate holds at every depth
in that range.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
     - uncertainty setup / hold
   * - ``core_clk``
     - 1.176 ns (850 MHz)
     - top and the core side of every partition
     - 30 / 10 ps
   * - ``port_clk_N`` (partition pin ``port_clk``)
     - 1.280 ns (781.25 MHz)
     - MAC side of partition N
     - 35 / 10 ps
   * - ``ring_clk``
     - 8.0 ns
     - register ring nodes
     - 200 / 10 ps
   * - ``scan_clk``
     - 10.0 ns
     - every tree in scan shift
     - 300 / 10 ps

Every clock is asynchronous to every other. In mode ``func``
(``test_mode`` = 0, ``scan_en`` = 0) each tree runs on its own clock. In mode
``shift`` (``test_mode`` = 1, ``scan_en`` = 1) a clock mux at the root of each
of the ten trees (core, ring and eight ports) selects ``scan_clk``, so the
partition clock pins carry it.

Each domain has its own reset: ``rst_core_n``, ``rst_port_n_N`` (partition
pin ``rst_port_n``) and ``rst_ring_n``. A reset is asserted asynchronously
and released through a two-flop reset synchronizer in each level that uses
it. Every other flop resets synchronously from the synchronizer's output,
because no ASAP7 scan flop has an asynchronous reset. The synchronizer's
output asserts at once, so it serves only as the reset of the flops that it
clears. Logic that must know of another domain's reset takes the reset pin
through a two-stage synchronizer of its own, without an asynchronous clear,
as a level. In ``shift`` the reset pin bypasses the synchronizer, so the
tester controls it.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

A partition's port budgets count from the mean clock arrival at its own
registers, as the top's do at the block's pins. The MAC inputs reach the
partition through one port buffer of the top, while the partition's port clock
pin trails the top's ``port_clk_N`` pin by the top's port tree (pin buffer,
root mux and one buffer). Their early budget covers that tree, so that their
hold padding sits in the partition alone and the top adds none. At the fast
corner, where hold binds, it is derived as follows.

.. list-table::
   :header-rows: 1

   * - term
     - fast corner
   * - MAC input at the top's pin, earliest
     - 0 ps
   * - top's port buffer to the partition pin, early
     - +10.4 ps
   * - top's port tree to the partition's ``port_clk``, late (most of eight)
     - -46.9 ps
   * - partition's mean register arrival on ``port_clk``
     - -110.1 ps
   * - sum, rounded down to 10 ps: partition MAC input ``-min``
     - -150 ps

The figures come from the routed levels of commit ``36fbafd`` (partition of
run 010, top as in run 014), read at the fast corner. The late budgets (510 ps in, 840 ps out
against 640 ps at the top) leave the same tree out of the partition's share.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - wrapper
     - macro
     - count
     - word
   * - data bank
     - ``data_bank``
     - ``fakeram7_256x256``, single port
     - 8, one per port
     - one 32-byte cell
   * - link bank
     - ``link_bank``
     - ``fakeregfile_64x64``, one read and one masked write port
     - 8, one per port
     - four 16-bit link entries
   * - pause history
     - ``history_bank``
     - ``fakeregfile_128x64``, one read and one masked write port
     - 1
     - four 16-bit durations

Each macro has only a typical timing view, so it is timed with a 10% derate
and every figure that rests on it is an estimate. The simulation model of each
macro (``rtl/macros``) returns the old word when a word is read and written in
the same cycle, and holds its read data while the read is disabled.

A link entry describes the cell that follows a cell in its chain:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - next cell
   * - 8
     - end of packet of the next cell
   * - 13:9
     - valid bytes of the next cell minus one
   * - 15:14
     - unused, written as zero

The entry of cell ``c`` is bits ``16*c[1:0] +: 16`` of word ``c[7:2]``, so
every link write is exactly one masked write.

Transmit path
-------------

Host ingress
~~~~~~~~~~~~

A beat of ``host_txN`` is one 32-byte cell. The ingress registers the beat
near the host pins, takes a free cell of port N, writes the cell into the data
bank and sends an enqueue notice (queue, cell, end of packet, valid bytes) to
partition N. It accepts at most one beat every two core cycles on average
(about 136 Gb/s), which leaves every second slot of the data bank and of the
partition's command channel free for the other side. The queue of a packet is
the ``host_txN_queue`` value of its first beat.

Free cells
~~~~~~~~~~

A free cell of port N is in one of three stores: the recycle FIFO (eight
entries of freed cells), the fill counter (cells never used since reset, so
that no initialisation pass is needed) and the free chain in the link bank.
Allocation takes from them in that order. A freed cell enters the recycle
FIFO, and goes to the free chain (one masked link write) only when the FIFO
is full. Taking the recycle FIFO first keeps chain pushes rare, so the link
bank's write port keeps its slots for enqueue links while a reclaim runs (see
the second review case on reclaim rate in :doc:`design_review`).

The store takes one freed cell a cycle. The engine's free goes first, and
the reclaim walker frees a cell only in a cycle without an engine free and
while at least three of the twelve places in the recycle FIFO and the
chain-push FIFO stay open once that cycle's allocation and chain push have
left. The engine frees at most every second cycle, and
the places kept back let it free each cell in the cycle of its data read.

Queue state in the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition owns the order of every queue. For each queue ``q`` it keeps:

.. list-table::
   :header-rows: 1

   * - state
     - meaning
   * - ``cells[q]``
     - cells enqueued and not yet reported sent or reclaimed (the depth
       register)
   * - ``packets[q]``
     - whole packets queued and not yet granted
   * - ``tail[q]``, ``tail_eop[q]``
     - the last enqueued cell and whether it ended a packet
   * - ``linkable[q]``
     - a new cell is linked behind ``tail[q]``; when clear, a new cell becomes
       the head
   * - ``head_valid[q]``, ``head[q]`` with its end of packet and bytes
     - the first cell of the next ungranted packet, when the partition knows
       it
   * - ``newest_tag[q]``, ``newest_valid[q]``, ``newest_tail[q]``
     - the tag of the queue's newest outstanding grant and whether that grant
       ended on the tail
   * - ``draining[q]``, ``handed[q]``
     - drain state

It also keeps ``chain_valid`` and ``chain_queue``: the read engine's own
pointer (the cell after the last packet it sent) is the head of
``chain_queue``'s next packet. A grant counter limits outstanding grants to
four, and a 3-bit tag counter numbers the grants.

The partition handles one event of each kind per cycle: an enqueue notice, a
report, a reclaim completion, and one command that it issues itself. The
command channel carries one command a cycle: a link command from an enqueue
always takes the cycle, then a segment, then a grant, so that no link command
is ever delayed behind a later grant. A report frees its grant slot one cycle
after it arrives. The rules:

Enqueue of cell ``c`` on ``q``:
  If ``linkable[q]``, send a link command (``tail[q]`` to ``c``, with ``c``'s
  end of packet and bytes). Otherwise ``c`` becomes the head. Then
  ``tail[q]`` = ``c``, ``tail_eop[q]`` = end of packet, ``linkable[q]`` = 1,
  ``cells[q]`` + 1, and ``packets[q]`` + 1 on end of packet.

Grant of ``q``:
  ``q`` is eligible when ``packets[q]`` > 0, the priority is not paused,
  ``q`` is not draining, fewer than four grants are outstanding, the port
  side is out of reset, and either ``head_valid[q]`` or (``chain_valid`` and
  ``chain_queue`` = ``q``). The highest eligible queue number wins (queue 7
  has the highest priority). The grant carries the head when
  ``head_valid[q]``. The packet ends on the tail when ``packets[q]`` = 1 and
  ``tail_eop[q]``. Then ``head_valid[q]`` = 0, ``packets[q]`` - 1,
  ``newest_tag[q]`` = the grant's tag, ``newest_valid[q]`` = 1,
  ``newest_tail[q]`` = ends on tail. If it ends on the tail, ``linkable[q]``
  = 0 and ``chain_valid`` = 0, because no link entry will be written behind
  that packet. Otherwise ``chain_valid`` = 1 and ``chain_queue`` = ``q``.

Report of a packet of ``q`` with tag ``t``:
  ``cells[q]`` is reduced by the cells sent and the outstanding count by one.
  If ``newest_valid[q]`` and ``t`` = ``newest_tag[q]``, then
  ``newest_valid[q]`` = 0, and if also not ``newest_tail[q]``, not
  ``head_valid[q]`` and ``linkable[q]``, the report's next cell and its
  descriptor become the head. A report of an older grant, or of a grant that
  ended on the tail, never supplies a head, because its next cell was read
  before the link behind it existed.

These rules make the tail mark belong to the newest grant of the queue. Two
grants that both end on the tail (packet A, then packet B that arrived as the
pending head) can be outstanding at once, and A's report then changes
nothing.

The link command for a cell is always sent before any grant whose walk reads
that cell's entry: a packet that does not end on the tail already had a cell
behind it when it was granted, and that cell's link command was sent at its
enqueue. Link commands, grants and segments leave on one ordered channel,
which the link unit applies in order.

Drain in the partition
~~~~~~~~~~~~~~~~~~~~~~

A drain marker for ``q`` arrives in the enqueue notice stream after the
notice of every cell that the ingress took for ``q`` before the drain. The
partition sets ``draining[q]``, stops granting ``q``, and hands over the
segment of ``q``'s ungranted cells as soon as it knows its first cell:

- ``head_valid[q]``: a segment from ``head[q]`` to ``tail[q]``;
- not ``linkable[q]`` and not ``head_valid[q]``: an empty segment;
- otherwise it waits for the report of ``q``'s newest grant, which supplies
  the head.

The segment command carries the first cell with its descriptor and the last
cell. After it, ``q`` is empty (``head_valid``, ``linkable`` and
``packets`` cleared, ``chain_valid`` cleared if it named ``q``), and
``handed[q]`` = 1. The packets already granted, at most four, are sent
normally. The queue leaves drain when its segment has been handed over and
walked (the reclaim completion has arrived) and its priority is no longer
paused. The partition then sends a leave message to the ingress, which
reopens the queue and passes the leave on to the reclaim controller. A queue
never leaves drain before its hand-over, so a new packet can never be linked
behind cells that are about to be reclaimed. Waiting for the walk keeps the
segment's cells out of the depth of new ones, so ``QUEUE_DEPTH`` never counts
a cell twice through a reclaim. Passing the leave through the ingress makes sure that the controller
clears the drain mask only after the ingress has reopened the queue, so a
second drain command for the same queue can never overtake the first leave
(a case found by the message model).

Link unit
~~~~~~~~~

The link unit of port N beside its link bank applies the ordered channel one
command a cycle, with no backpressure: a link command goes to the write port,
a grant into the engine's four-entry grant FIFO, a segment into the reclaim
walker (at most one per port is outstanding). A link command has the write
port before a free-chain push, and chain pushes wait in a four-entry FIFO,
because link commands take about every second write slot during a reclaim.

Its read port is the walk loop of requirement 10. In one core cycle the link
bank returns the word read at the clock edge, the 16-bit entry is selected by
the read cell's two low bits, and the arbiter chooses among the engine's walk,
the reclaim walk and the free-chain pop to form the next read address. The
loop starts and ends on the link bank's clock pin and stays inside the top.
The engine's walk has the read port first, then the reclaim walk, then the
free-chain pop. A read that the engine loses can leave a packet already on
the MAC without its next cell, while the walker can make up a lost slot:
like the engine, it reads the next cell from the entry returned in the same
cycle, so it can take every slot that the engine leaves.
When the word that is read is written in the same cycle, the link unit
merges the masked write data into the read data, because the macro returns
the old word.

Transmit read engine
~~~~~~~~~~~~~~~~~~~~

The engine takes grants in order. A grant with a head starts at that cell; a
grant without one starts at the engine's own pointer. Its link walk runs up
to four cells ahead of its data reads. For each cell it reads the link entry
(next cell and its descriptor) and the data bank word, and sends the cell to
the partition as two 128-bit beats on the cell bus, while it holds a credit
for each beat. The partition's staging buffer has eight beats and returns one
credit for each beat that leaves it, at most one a cycle. The engine frees
each cell at its data read. It reports a packet as soon as the link entry of
the packet's last cell has been read: the queue, the tag, the cell after the
packet with its descriptor, and the cells walked. That next cell becomes the
engine's own pointer. Reporting at the link read rather than after the data
shortens the grant-to-report loop, which four outstanding grants must cover
for back-to-back packets of two cells (about 17 core cycles).

The data bank has one port. An engine read goes at most every second cycle
and takes every cycle it can, and ingress writes take the others. The engine
needs 0.46 reads a core cycle at full rate and gets at most 0.5, so a read
slot given to a write could empty the staging buffer behind a packet already
on the MAC.

Reclaim walk
~~~~~~~~~~~~

For a segment, the walker reads each cell's link entry for the next one,
from the first cell to the last, and queues each cell that it has read in a
four-entry FIFO for its free. It stops after the last cell, or after 256
cells if the chain were ever broken, and counts cells and packets (cells
that end a packet) as it frees them. When the last cell is freed it reports
completion to the reclaim controller and to the partition, which subtracts
the cells from ``cells[q]``. The walker can read and free a cell a cycle,
and takes the read and free slots that the engine leaves. At full rate the
engine needs 0.46 of each, so the walker keeps one cell per two core cycles
while every port enqueues at full rate.

Partition transmit datapath
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cell-bus beats enter the eight-beat staging buffer on the core clock and pass
through the transmit crossing FIFO to the MAC output stage on the port clock.
A second beat that holds no valid byte (a last cell of 16 bytes or fewer) is
kept in the staging buffer with a mark and dropped when it reaches the head,
so that at most one credit leaves a cycle. The staging buffer passes the
first beat of a packet into the crossing FIFO only while fewer than four
packets that it passed have not yet ended on ``mac_tx``. The port side counts
the packets that it took from the FIFO since the core side left reset and
ended, in a Gray-coded count that is synchronized to the core clock. A port reset empties the FIFO and the output stage, so it loses at
most these four packets, and the staging buffer holds its beats until the
reset ends. After any reset, until the next first beat of a packet, the
staging buffer discards cell-bus beats and returns their credits. A packet
cut by a core reset is ended on ``mac_tx`` by a closing beat with ``eop`` and
``err``, after any beat already held in the output or skid register. The
output stage remembers the cut and holds the FIFO until the closing beat has
gone, even when ``mac_tx_ready`` stays low until after the reset. The output stage holds the
beat on ``mac_tx`` and a skid register. ``mac_tx_ready`` is the one partition
input that is not registered: it drives the output stage and skid enables
directly, so a beat moves exactly at an edge where valid and ready are both
high.

Full rate needs 0.46 cells a core cycle (390.6 M cells a second on a port of
781.25 M beats a second). The cell bus carries 0.5. The staging buffer covers
the credit loop through the top (about seven core cycles). The crossing FIFO
covers its own pointer loop (about five port cycles with two-stage
synchronizers and a registered empty flag), so full rate holds from a depth
of 6.

Each crossing FIFO counts its pointers in a cyclic Gray code of
2 x ``CROSSING_DEPTH`` states: the middle 2 x ``CROSSING_DEPTH`` codes of a
reflected Gray code of the smallest width that holds them, whose first and
last codes differ in the top bit only. Each reset is synchronized into the
other domain of the partition, and both halves of a crossing FIFO are held in
reset while either domain is.

Packet lengths that cannot reach full rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A packet of ``L`` bytes is ``ceil(L/32)`` cells and ``ceil(L/16)`` MAC beats.
At full MAC rate the data bank needs
``1.84 x cells / beats`` accesses a core cycle (0.919 MAC beats a core
cycle, and a write and a read for each cell). That exceeds one access for
lengths of 32k + 1 to 32k + 16 bytes with k from 2 to 5 (65 to 80, 97 to
112, 129 to 144 and 161 to 176 bytes), and is 0.99 for 193 to 208 bytes. The
data bank has one port and no write mask, and cells cannot be packed, so no
arbitration reaches full rate at those lengths. An 80-byte stream reaches
about 116 bits per port cycle. Every other length from 64 to 4,096 bytes,
and the workload's mix, runs at full rate.

Receive path
------------

``mac_rxN`` is registered on the port clock. The first beat of a frame holds
the destination address, source address, EtherType and opcode, so a PFC frame
is known at its start (destination 01-80-C2-00-00-01, EtherType 0x8808,
opcode 0x0101). A PFC frame is removed from the stream, parsed, and applied to
the pause timers one port cycle after its last beat, unless ``err`` is set
there or it is too short (see :doc:`interface`). After any reset, receive
frames are passed on only from a first beat. A beat that arrives outside a
frame, after a last beat and before the next first beat, is dropped: it is
not passed on, not parsed as part of a PFC frame and not counted. A MAC
sends no such beat, and the bench sends one to test this rule. Other frames go through the receive crossing
FIFO to the partition's north output register, then to the top's host receive
register and ``host_rxN``. There is no backpressure on receive, and the core
side reads faster than the port side writes.

The latency from ``mac_rx`` at the partition pins to the north output
register is at most 3 port cycles plus 5 core cycles. The pipeline takes 2
port cycles (input register, FIFO write) and 4 core cycles (two synchronizer
stages, read register, output register).

Pause timers and watchdog
-------------------------

Each partition runs eight pause timers on the port clock. A PFC quantum is
512 bit times, which is 4 port cycles, so a timer is loaded with four times
the frame's pause time and counts down each port cycle. A priority is paused
while its timer is not zero. The paused vector is synchronized into the core
domain.

There the watchdog counts each priority's pause in units of 1,024 core cycles
(a free-running prescaler) with a saturating 16-bit count, and flags the queue
as in storm while its priority is paused and the count is at or above the
storm threshold register (zero disables the flag), so a threshold written
during a pause applies at once. When the pause ends, the flag clears and the
watchdog sends an episode record (queue, duration) to the top, at most one
record every eight core cycles. Every episode is recorded, including one shorter than a unit
(duration 0). If an episode ends while the same queue's previous record still
waits, the newer duration replaces it.

History, victim selection and reclaim
-------------------------------------

The history writer stores each record in word ``{port, priority, half}`` of
the history bank, lane ``slot[1:0]`` of half ``slot[2]``, so each of the 64
queues keeps its last eight durations in a circular buffer. It also keeps a
count of recorded episodes per queue (0 to 8), cleared with the slot pointer
at core reset, and only written slots are summed.

The victim selector considers each queue that is in storm, not masked by the
drain mask, on a port with no drain outstanding, while reclaim is enabled. It
reads both history words of each candidate, sums the written slots, and picks
the largest sum, the lowest queue number (``8 x port + priority``) on a tie. The history writer serves the ports'
records in a fixed rotation of eight cycles, one holding register a port.

The reclaim controller then sets the queue's drain-mask bit and sends the
drain command to the ingress of that port (not to the partition). The ingress
stops taking cells for the queue at once, discards the rest of a packet in
progress on it, and puts the drain marker into its notice stream. While the
queue drains, host beats for it are accepted and discarded without taking a
cell. One drain can be outstanding on each port, so a port whose hand-over
waits for a stalled MAC never holds up a storm on another port. When link
unit N completes the walk, the controller counts the reclaim and may raise the
interrupt (``LAST_VICTIM``, ``LAST_CELLS`` and ``LAST_PACKETS`` are taken at
completion; when several ports complete in one cycle, all are counted and the
highest port is recorded). When the partition's leave message arrives, the
mask bit clears and the ingress accepts the queue again from its next packet
start. The ingress registers the drain command on entry, so the marker always
follows the notice of every cell already taken for the queue.

The reclaim controller also keeps a storm-start flag. It is set in each
core cycle in which some queue is in storm while the registered storm level,
which ``IRQ_STATUS`` bit 0 copies, is still clear, and it is cleared by a
write of 1 to ``IRQ_STATUS`` bit 2. The clear crosses to the
core as a two-bit count in the ``CONTROL`` crossing, in the way the
reclaim-done clear does, and a set in the cycle of a clear wins. The flag
reaches the ring domain as bit 43 of the reclaim status copy.

Register ring
-------------

The 16-bit ring runs on ``ring_clk`` from ``ring_in`` through the top node,
then partitions 0 to 7, to ``ring_out``. Each node serves the frames whose hop
count is zero and decrements it otherwise. Registers that control or observe
core or port logic cross between the domains by toggle handshakes, so the ring
never waits. The frame format and the registers are in :doc:`interface`.

Scan and clock gating
---------------------

Every flop is a scan flop except the reset synchronizers. Each partition has
four chains and the top eight, each at most 2,000 flops, stitched by placement.
A chain that passes from one clock tree to another does so through a lockup
latch, and no chain ends on a synchronizer's first stage. Scan outputs are
gated by ``test_mode``, so they are constant in ``func``. Register banks
(FIFO entries, staging buffer, ingress registers, counters) have clock gates
from the ``clock_gate`` wrapper with ``scan_en`` on the test enable.

Floorplan
---------

The partition is about 100 um wide, and its height comes from about 58%
utilization. Its core-side logic sits along the north edge, its port-side
logic along the south edge, and the crossing FIFOs in between. The eight
copies sit R0 in a row along the top's south edge, port 0 at the west, 8 um
apart, each with its south edge on the top's core edge so that the MAC pins
are straight above their top ports.

Above each partition stands its port's column: the data bank (R0, pins to the
west), the link bank beside the data bank's pin edge, the link unit and read
engine between them, and the host ingress and receive registers along the
north edge under the port's host pins. The history bank, victim selector and
reclaim controller stand between the columns of ports 3 and 4. The top ring
node stands west of partition 0. Every top path is registered at least every
150 um, and signals between a port's column and the shared units pass through
pipeline registers placed along the way.

Partitions route M1 to M6 with power pins on M6 (M1 and M2 rails, M5 and M6
straps). The top routes M1 to M7; M8 and M9 carry only power (an M7, M8 and
M9 mesh, with macro grids on M5 and M6 over the SRAMs, whose supply pins are
on M4). The top is fed from flip-chip bumps on M9. The 3% static IR-drop
budget is split as 1.0% for the partition and 2.0% for the top.
