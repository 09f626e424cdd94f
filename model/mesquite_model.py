"""Mesquite-PFCWD reference model"""

from __future__ import annotations

import math
from collections import deque
from dataclasses import dataclass, field

PORTS = 8
QUEUES = 8
CELLS = 256
CELL_BYTES = 32
BEAT_BYTES = 16
MIN_PACKET = 64
MAX_PACKET = 4096
MAX_GRANTS = 4

CORE_PERIOD_PS = 1176
PORT_PERIOD_PS = 1280
RING_PERIOD_PS = 8000
QUANTUM_PORT_CYCLES = 4
WATCHDOG_UNIT = 1024
HISTORY_SLOTS = 8

PFC_DESTINATION = bytes([0x01, 0x80, 0xC2, 0x00, 0x00, 0x01])
PFC_ETHERTYPE = 0x8808
PFC_OPCODE = 0x0101
PFC_LAST_FIELD_BYTE = 33

RING_NODES = PORTS + 1
RING_NODE_DELAY = 2
RING_LATENCY = RING_NODES * RING_NODE_DELAY

TOP_ID = 0x4D51
PARTITION_ID = 0x5051


# Rate figures

def cells_of(length: int) -> int:
    return math.ceil(length / CELL_BYTES)


def beats_of(length: int) -> int:
    return math.ceil(length / BEAT_BYTES)


def port_beats_per_core_cycle() -> float:
    return CORE_PERIOD_PS / PORT_PERIOD_PS


def full_rate_cells_per_core_cycle() -> float:
    """Cells a core cycle for packets of whole cells at full MAC rate."""
    return port_beats_per_core_cycle() / 2


def data_bank_factor() -> float:
    """Accesses a core cycle per unit of cells/beats: one write and one read a cell."""
    return 2 * port_beats_per_core_cycle()


def data_bank_load(length: int) -> float:
    return data_bank_factor() * cells_of(length) / beats_of(length)


def lengths_over_data_bank(low: int = MIN_PACKET, high: int = MAX_PACKET) -> list[int]:
    return [length for length in range(low, high + 1) if data_bank_load(length) > 1.0]


def as_ranges(values: list[int]) -> list[tuple[int, int]]:
    ranges: list[tuple[int, int]] = []
    for value in values:
        if ranges and ranges[-1][1] == value - 1:
            ranges[-1] = (ranges[-1][0], value)
        else:
            ranges.append((value, value))
    return ranges


def bank_limited_bits_per_port_cycle(length: int) -> float:
    """MAC-side rate of a stream of one length when the data bank is the limit."""
    packets_per_core_cycle = min(1.0 / (2 * cells_of(length)),
                                 port_beats_per_core_cycle() / beats_of(length))
    bits_per_core_cycle = packets_per_core_cycle * length * 8
    return bits_per_core_cycle * PORT_PERIOD_PS / CORE_PERIOD_PS


# Receive beats and PFC frames

@dataclass(frozen=True)
class Beat:
    data: bytes
    sop: bool
    eop: bool
    bv: int
    err: bool = False

    def word(self) -> int:
        return int.from_bytes(self.data.ljust(BEAT_BYTES, b"\0"), "little")


def frame_beats(frame: bytes, err: bool = False) -> list[Beat]:
    """Split a frame into 16-byte MAC beats; err goes on the last beat."""
    count = max(1, beats_of(len(frame)))
    beats = []
    for index in range(count):
        chunk = frame[index * BEAT_BYTES:(index + 1) * BEAT_BYTES]
        last = index == count - 1
        beats.append(Beat(data=chunk.ljust(BEAT_BYTES, b"\0"),
                          sop=index == 0,
                          eop=last,
                          bv=(1 << len(chunk)) - 1,
                          err=err and last))
    return beats


def beats_frame(beats: list[Beat]) -> bytes:
    data = b""
    for beat in beats:
        valid = bin(beat.bv).count("1")
        data += beat.data[:valid]
    return data


def pfc_frame(enable: int, times: list[int], length: int = 64, class_high: int = 0,
              destination: bytes = PFC_DESTINATION, ethertype: int = PFC_ETHERTYPE,
              opcode: int = PFC_OPCODE, source: bytes = bytes([0x02, 0, 0, 0, 0, 0x10])) -> bytes:
    """Build a PFC frame (or a near miss of one) of the given length."""
    assert len(times) == QUEUES
    body = bytearray()
    body += destination
    body += source
    body += ethertype.to_bytes(2, "big")
    body += opcode.to_bytes(2, "big")
    body += bytes([class_high & 0xFF, enable & 0xFF])
    for time in times:
        body += (time & 0xFFFF).to_bytes(2, "big")
    if len(body) < length:
        body += bytes(length - len(body))
    return bytes(body[:length])


def ordinary_frame(length: int, seed: int = 0) -> bytes:
    destination = bytes([0x02, 0x00, 0x00, 0x00, 0x00, 0x20 + (seed & 0x0F)])
    source = bytes([0x02, 0x00, 0x00, 0x00, 0x00, 0x10])
    header = destination + source + (0x0800).to_bytes(2, "big")
    payload = bytes((seed * 7 + i) & 0xFF for i in range(max(0, length - len(header))))
    return (header + payload)[:length]


@dataclass(frozen=True)
class ReceiveOutcome:
    is_pfc: bool
    applied: bool = False
    enable: int = 0
    times: tuple[int, ...] = (0,) * QUEUES


def is_pfc_start(first: Beat) -> bool:
    if first.bv != 0xFFFF:
        return False
    data = first.data
    return (data[0:6] == PFC_DESTINATION
            and int.from_bytes(data[12:14], "big") == PFC_ETHERTYPE
            and int.from_bytes(data[14:16], "big") == PFC_OPCODE)


def classify_frame(beats: list[Beat]) -> ReceiveOutcome:
    """What the PFC parser does with one received frame."""
    if not is_pfc_start(beats[0]):
        return ReceiveOutcome(is_pfc=False)
    data = beats_frame(beats)
    errored = beats[-1].err
    malformed = len(data) <= PFC_LAST_FIELD_BYTE
    if errored or malformed:
        return ReceiveOutcome(is_pfc=True)
    enable = data[17]
    times = tuple(int.from_bytes(data[18 + 2 * i:20 + 2 * i], "big") for i in range(QUEUES))
    return ReceiveOutcome(is_pfc=True, applied=True, enable=enable, times=times)


# Transmit packets

@dataclass
class Packet:
    ident: int
    queue: int
    length: int
    taken: int = 0
    cut: bool = False

    @property
    def cells(self) -> int:
        return cells_of(self.length)

    @property
    def whole(self) -> bool:
        return self.taken == self.cells


@dataclass
class Sent:
    ident: int
    queue: int
    length: int


@dataclass
class Episode:
    port: int
    queue: int
    duration: int


# Pause history and victim choice

class History:
    def __init__(self) -> None:
        self.slots = [[0] * HISTORY_SLOTS for _ in range(PORTS * QUEUES)]
        self.pointer = [0] * (PORTS * QUEUES)
        self.count = [0] * (PORTS * QUEUES)

    def record(self, port: int, queue: int, duration: int) -> None:
        index = QUEUES * port + queue
        self.slots[index][self.pointer[index]] = duration & 0xFFFF
        self.pointer[index] = (self.pointer[index] + 1) % HISTORY_SLOTS
        self.count[index] = min(HISTORY_SLOTS, self.count[index] + 1)

    def total(self, port: int, queue: int) -> int:
        index = QUEUES * port + queue
        return sum(self.slots[index][slot] for slot in range(self.count[index]))


def choose_victim(candidates: list[int], totals: dict[int, int]) -> int | None:
    """Largest history sum; the lowest queue number (8 x port + priority) on a tie."""
    best = None
    for number in sorted(candidates):
        if best is None or totals[number] > totals[best]:
            best = number
    return best


# One port: partition and its top column

class Port:
    def __init__(self, number: int, block: "Block") -> None:
        self.number = number
        self.block = block
        self.free = CELLS
        self.queues: list[deque[Packet]] = [deque() for _ in range(QUEUES)]
        self.in_flight: deque[Packet] = deque()
        self.depth = [0] * QUEUES
        self.draining = [False] * QUEUES
        self.ingress_draining = [False] * QUEUES
        self.current: Packet | None = None
        self.discarding: Packet | None = None
        self.next_ident = 0

        self.pause_end_ps = [0] * QUEUES
        self.pause_count = [0] * QUEUES
        self.was_paused = [False] * QUEUES
        self.storm = [False] * QUEUES

        self.storm_threshold = 0x0040
        self.rx_frames = 0
        self.rx_pfc = 0
        self.rx_pfc_dropped = 0
        self.tx_packets = 0
        self.dropped_cells = 0

        self.mac_tx: list[Sent] = []
        self.host_rx: list[Beat] = []

    # pause state

    def paused(self, queue: int) -> bool:
        return self.block.time_ps < self.pause_end_ps[queue]

    def paused_vector(self) -> int:
        return sum(1 << q for q in range(QUEUES) if self.paused(q))

    # host ingress

    def host_begin(self, queue: int, length: int) -> Packet:
        assert MIN_PACKET <= length <= MAX_PACKET
        assert self.current is None and self.discarding is None, "packets of a port do not interleave"
        packet = Packet(ident=self.next_ident, queue=queue, length=length)
        self.next_ident += 1
        if self.ingress_draining[queue]:
            self.discarding = packet
        else:
            self.current = packet
            self.queues[queue].append(packet)
        return packet

    def host_beat(self) -> bool:
        """Take the next beat of the packet in progress; False while no cell is free."""
        if self.discarding is not None:
            packet = self.discarding
            packet.taken += 1
            self.dropped_cells = (self.dropped_cells + 1) & 0xFFFF
            if packet.taken == packet.cells:
                self.discarding = None
            return True
        packet = self.current
        assert packet is not None, "no packet in progress"
        if self.free == 0:
            return False
        self.free -= 1
        packet.taken += 1
        self.depth[packet.queue] += 1
        if packet.whole:
            self.current = None
        return True

    def host_packet(self, queue: int, length: int) -> Packet | None:
        """Offer a whole packet; None if the host had to stop for want of cells."""
        packet = self.host_begin(queue, length)
        while self.current is packet or self.discarding is packet:
            if not self.host_beat():
                return None
        return packet

    # scheduler and transmit

    def eligible(self, queue: int) -> bool:
        whole = self.queues[queue] and self.queues[queue][0].whole
        return bool(whole) and not self.paused(queue) and not self.draining[queue] \
            and len(self.in_flight) < MAX_GRANTS

    def grant(self) -> Packet | None:
        for queue in reversed(range(QUEUES)):
            if self.eligible(queue):
                packet = self.queues[queue].popleft()
                self.in_flight.append(packet)
                return packet
        return None

    def send(self) -> Sent | None:
        if not self.in_flight:
            return None
        packet = self.in_flight.popleft()
        self.free += packet.cells
        self.depth[packet.queue] -= packet.cells
        self.tx_packets = (self.tx_packets + 1) & 0xFFFF
        sent = Sent(ident=packet.ident, queue=packet.queue, length=packet.length)
        self.mac_tx.append(sent)
        return sent

    def transmit(self) -> list[Sent]:
        """Grant and send until no queue is eligible."""
        sent = []
        while True:
            self.grant()
            done = self.send()
            if done is None:
                return sent
            sent.append(done)

    # drain and reclaim

    def drain(self, queue: int) -> tuple[int, int]:
        """Drain command at the ingress, hand-over and walk; returns (cells, packets)."""
        self.ingress_draining[queue] = True
        if self.current is not None and self.current.queue == queue:
            self.current.cut = True
            self.discarding = self.current
            self.current = None
        self.draining[queue] = True
        cells = 0
        packets = 0
        while self.queues[queue]:
            packet = self.queues[queue].popleft()
            cells += packet.taken
            if packet.whole:
                packets += 1
        self.free += cells
        self.depth[queue] -= cells
        return cells, packets

    def leave(self, queue: int) -> None:
        self.draining[queue] = False
        self.ingress_draining[queue] = False

    def idle(self) -> bool:
        return not self.in_flight and self.current is None

    # receive

    def receive(self, beats: list[Beat]) -> ReceiveOutcome:
        outcome = classify_frame(beats)
        if not outcome.is_pfc:
            self.host_rx.extend(beats)
            self.rx_frames = (self.rx_frames + 1) & 0xFFFF
            return outcome
        if not outcome.applied:
            self.rx_pfc_dropped = (self.rx_pfc_dropped + 1) & 0xFFFF
            return outcome
        self.rx_pfc = (self.rx_pfc + 1) & 0xFFFF
        port_cycle = self.block.time_ps // PORT_PERIOD_PS
        for queue in range(QUEUES):
            if outcome.enable >> queue & 1:
                cycles = QUANTUM_PORT_CYCLES * outcome.times[queue]
                self.pause_end_ps[queue] = (port_cycle + cycles) * PORT_PERIOD_PS if cycles else 0
        self.block.settle()
        return outcome

    def receive_frame(self, frame: bytes, err: bool = False) -> ReceiveOutcome:
        return self.receive(frame_beats(frame, err))

    # registers

    def read_register(self, address: int) -> int:
        if address == 0x00:
            return PARTITION_ID
        if address == 0x01:
            return self.storm_threshold
        if 0x08 <= address <= 0x0F:
            return self.depth[address - 0x08]
        if address == 0x10:
            return self.paused_vector()
        if address == 0x11:
            storm = sum(1 << q for q in range(QUEUES) if self.storm[q])
            draining = sum(1 << q for q in range(QUEUES) if self.draining[q])
            return storm | draining << 8
        if address == 0x12:
            return self.rx_frames
        if address == 0x13:
            return self.rx_pfc
        if address == 0x14:
            return self.rx_pfc_dropped
        if address == 0x15:
            return self.tx_packets
        return 0

    def write_register(self, address: int, value: int) -> None:
        if address == 0x01:
            self.storm_threshold = value & 0xFFFF


# The block

class Block:
    def __init__(self) -> None:
        self.time_ps = 0
        self.core_cycle = 0
        self.ports = [Port(n, self) for n in range(PORTS)]
        self.history = History()
        self.episodes: list[Episode] = []

        self.control = 0x0001
        self.reclaim_done = False
        self.reclaim_count = 0
        self.last_victim = 0
        self.last_cells = 0
        self.last_packets = 0
        self.mask = [False] * (PORTS * QUEUES)

    # interrupt

    def storm_pending(self) -> bool:
        return any(any(port.storm) for port in self.ports)

    def host_irq(self) -> bool:
        storm = self.storm_pending() and bool(self.control & 0x2)
        reclaim = self.reclaim_done and bool(self.control & 0x4)
        return storm or reclaim

    # time

    def advance(self, core_cycles: int) -> None:
        """Run the core clock for a number of cycles, with the port clocks beside it."""
        target = self.core_cycle + core_cycles
        self.settle()
        while self.core_cycle < target:
            next_tick = (self.core_cycle // WATCHDOG_UNIT + 1) * WATCHDOG_UNIT
            next_end = target
            for port in self.ports:
                for end in port.pause_end_ps:
                    cycle = -(-end // CORE_PERIOD_PS)
                    if self.core_cycle < cycle < next_end:
                        next_end = cycle
            self.core_cycle = min(target, next_tick, next_end)
            self.time_ps = self.core_cycle * CORE_PERIOD_PS
            self.settle()
            if self.core_cycle == next_tick:
                self.watchdog_tick()
                self.settle()

    def watchdog_tick(self) -> None:
        for port in self.ports:
            for queue in range(QUEUES):
                if port.paused(queue):
                    port.pause_count[queue] = min(0xFFFF, port.pause_count[queue] + 1)
                    threshold = port.storm_threshold
                    if threshold and port.pause_count[queue] >= threshold:
                        port.storm[queue] = True

    def settle(self) -> None:
        """Apply pause edges, episode records, victim choice and leaves at the current time."""
        for port in self.ports:
            for queue in range(QUEUES):
                paused = port.paused(queue)
                if port.was_paused[queue] and not paused:
                    duration = port.pause_count[queue]
                    self.episodes.append(Episode(port.number, queue, duration))
                    self.history.record(port.number, queue, duration)
                    port.pause_count[queue] = 0
                    port.storm[queue] = False
                port.was_paused[queue] = paused
        self.reclaim()
        for port in self.ports:
            for queue in range(QUEUES):
                if port.draining[queue] and not port.paused(queue):
                    port.leave(queue)
                    self.mask[QUEUES * port.number + queue] = False

    def candidates(self) -> list[int]:
        if not self.control & 0x1:
            return []
        numbers = []
        for port in self.ports:
            for queue in range(QUEUES):
                number = QUEUES * port.number + queue
                if port.storm[queue] and not self.mask[number]:
                    numbers.append(number)
        return numbers

    def reclaim(self) -> None:
        while True:
            candidates = self.candidates()
            if not candidates:
                return
            totals = {n: self.history.total(n // QUEUES, n % QUEUES) for n in candidates}
            victim = choose_victim(candidates, totals)
            port = self.ports[victim // QUEUES]
            queue = victim % QUEUES
            self.mask[victim] = True
            cells, packets = port.drain(queue)
            self.reclaim_count = (self.reclaim_count + 1) & 0xFFFF
            self.last_victim = 0x8000 | port.number << 3 | queue
            self.last_cells = cells
            self.last_packets = packets
            self.reclaim_done = True

    def conserved(self, port: int) -> bool:
        """FREE_CELLS plus the sum of QUEUE_DEPTH is 256 on an idle port."""
        return self.ports[port].free + sum(self.ports[port].depth) == CELLS

    # top registers

    def read_register(self, address: int) -> int:
        if address == 0x00:
            return TOP_ID
        if address == 0x01:
            return self.control
        if address == 0x02:
            return int(self.storm_pending()) | int(self.reclaim_done) << 1
        if address == 0x03:
            return self.reclaim_count
        if address == 0x04:
            return self.last_victim
        if address == 0x05:
            return self.last_cells
        if address == 0x06:
            return self.last_packets
        if 0x10 <= address <= 0x17:
            return self.ports[address - 0x10].free
        if 0x18 <= address <= 0x1F:
            return self.ports[address - 0x18].dropped_cells
        return 0

    def write_register(self, address: int, value: int) -> None:
        if address == 0x01:
            self.control = value & 0xFFFF
            self.settle()
        elif address == 0x02 and value & 0x2:
            self.reclaim_done = False

    # register ring

    def ring(self, header: int, data: int) -> tuple[int, int]:
        """Pass one frame through the top node and partitions 0 to 7."""
        for node in range(RING_NODES):
            if header & RING_DONE:
                continue
            hop = header >> 10 & 0xF
            if hop:
                header = header & ~(0xF << 10) | (hop - 1) << 10
                continue
            address = header & 0xFF
            if header & RING_WRITE:
                if node == 0:
                    self.write_register(address, data)
                else:
                    self.ports[node - 1].write_register(address, data)
            else:
                data = self.read_register(address) if node == 0 \
                    else self.ports[node - 1].read_register(address)
            header |= RING_DONE
        return header, data

    def read(self, hop: int, address: int) -> int:
        header, data = self.ring(ring_header(False, hop, address), 0)
        assert header & RING_DONE
        return data

    def write(self, hop: int, address: int, value: int) -> None:
        header, _ = self.ring(ring_header(True, hop, address), value & 0xFFFF)
        assert header & RING_DONE


RING_WRITE = 1 << 15
RING_DONE = 1 << 14


def ring_header(write: bool, hop: int, address: int) -> int:
    assert 0 <= hop <= 15 and 0 <= address <= 0xFF
    return int(write) << 15 | hop << 10 | address


TOP_REGISTERS = {
    0x00: ("ID", "RO", TOP_ID),
    0x01: ("CONTROL", "RW", 0x0001),
    0x02: ("IRQ_STATUS", "RO, W1C", 0),
    0x03: ("RECLAIM_COUNT", "RO", 0),
    0x04: ("LAST_VICTIM", "RO", 0),
    0x05: ("LAST_CELLS", "RO", 0),
    0x06: ("LAST_PACKETS", "RO", 0),
    **{0x10 + n: (f"FREE_CELLS_{n}", "RO", CELLS) for n in range(PORTS)},
    **{0x18 + n: (f"DROPPED_CELLS_{n}", "RO", 0) for n in range(PORTS)},
}

PARTITION_REGISTERS = {
    0x00: ("ID", "RO", PARTITION_ID),
    0x01: ("STORM_THRESHOLD", "RW", 0x0040),
    **{0x08 + q: (f"QUEUE_DEPTH_{q}", "RO", 0) for q in range(QUEUES)},
    0x10: ("PAUSED", "RO", 0),
    0x11: ("STORM", "RO", 0),
    0x12: ("RX_FRAMES", "RO", 0),
    0x13: ("RX_PFC", "RO", 0),
    0x14: ("RX_PFC_DROPPED", "RO", 0),
    0x15: ("TX_PACKETS", "RO", 0),
}
