"""Reference model tests"""

import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402
import mesquite_model as m  # noqa: E402


def run_until_storm(block, port, queue, time=0xFFFF):
    block.ports[port].receive_frame(m.pfc_frame(1 << queue, [time] * m.QUEUES))
    threshold = block.ports[port].storm_threshold
    block.advance(m.WATCHDOG_UNIT * (threshold + 1))


def end_pause(block, port, queue):
    times = [0] * m.QUEUES
    block.ports[port].receive_frame(m.pfc_frame(1 << queue, times))
    block.advance(1)


# Rate figures

def test_full_rate_cells_per_core_cycle():
    assert m.full_rate_cells_per_core_cycle() == pytest.approx(0.46, abs=0.005)
    assert 390.6e6 == pytest.approx(781.25e6 / 2, rel=1e-3)


def test_cell_bus_headroom():
    assert 0.5 / m.full_rate_cells_per_core_cycle() - 1 == pytest.approx(0.088, abs=0.001)


def test_data_bank_factor():
    assert m.data_bank_factor() == pytest.approx(1.84, abs=0.005)


def test_lengths_over_one_access():
    ranges = m.as_ranges(m.lengths_over_data_bank())
    assert ranges == [(65, 80), (97, 112), (129, 144), (161, 176)]


@pytest.mark.parametrize("length", [64, 81, 96, 113, 128, 177, 192, 209, 1500, 4096])
def test_other_lengths_within_one_access(length):
    assert m.data_bank_load(length) <= 1.0


def test_near_limit_lengths():
    for length in range(193, 209):
        assert m.data_bank_load(length) == pytest.approx(0.99, abs=0.005)
    assert m.data_bank_load(80) == pytest.approx(1.10, abs=0.005)


def test_eighty_byte_stream_rate():
    assert m.bank_limited_bits_per_port_cycle(80) == pytest.approx(116, abs=0.5)
    assert m.bank_limited_bits_per_port_cycle(64) == pytest.approx(128)


# Registers and ring

def test_top_reset_values():
    block = m.Block()
    for address, (name, _, reset) in m.TOP_REGISTERS.items():
        assert block.read(0, address) == reset, name


@pytest.mark.parametrize("port", range(m.PORTS))
def test_partition_reset_values(port):
    block = m.Block()
    for address, (name, _, reset) in m.PARTITION_REGISTERS.items():
        assert block.read(port + 1, address) == reset, name


def test_ring_serves_hop_and_marks_done():
    block = m.Block()
    header, data = block.ring(m.ring_header(False, 4, 0x00), 0x1234)
    assert header & m.RING_DONE
    assert header >> 10 & 0xF == 0
    assert data == m.PARTITION_ID


def test_ring_hop_above_eight_leaves_undone():
    block = m.Block()
    header, data = block.ring(m.ring_header(False, 9, 0x00), 0xBEEF)
    assert not header & m.RING_DONE
    assert data == 0xBEEF


def test_ring_latency():
    assert m.RING_LATENCY == 18


def test_unmapped_and_read_only():
    block = m.Block()
    assert block.read(0, 0x7F) == 0
    block.write(0, 0x00, 0xFFFF)
    assert block.read(0, 0x00) == m.TOP_ID
    block.write(3, 0x15, 7)
    assert block.read(3, 0x15) == 0
    header, _ = block.ring(m.ring_header(True, 2, 0x60), 5)
    assert header & m.RING_DONE


def test_control_registers_read_back():
    block = m.Block()
    block.write(0, 0x01, 0x0007)
    assert block.read(0, 0x01) == 0x0007
    block.write(5, 0x01, 0x0003)
    assert block.read(5, 0x01) == 0x0003
    assert block.read(4, 0x01) == 0x0040


# Receive path

def test_ordinary_frames_pass_unchanged():
    port = m.Block().ports[0]
    frames = [m.ordinary_frame(length, length) for length in (64, 65, 100, 128)]
    for frame in frames:
        outcome = port.receive_frame(frame)
        assert not outcome.is_pfc
    assert m.beats_frame(port.host_rx) == b"".join(frames)
    assert port.rx_frames == 4
    assert port.host_rx[0].sop and port.host_rx[3].eop
    assert port.host_rx[4].bv == 0xFFFF and port.host_rx[8].bv == 0x0001


def test_pfc_frame_applied_and_removed():
    block = m.Block()
    port = block.ports[2]
    outcome = port.receive_frame(m.pfc_frame(0x05, [3, 0, 9, 0, 0, 0, 0, 0]))
    assert outcome.is_pfc and outcome.applied and outcome.enable == 0x05
    assert port.host_rx == []
    assert port.rx_pfc == 1 and port.rx_frames == 0
    assert port.paused_vector() == 0x05
    block.advance(3 * 4 * m.PORT_PERIOD_PS // m.CORE_PERIOD_PS + 1)
    assert port.paused_vector() == 0x04
    block.advance(40)
    assert port.paused_vector() == 0


def test_pfc_timer_is_four_port_cycles_a_quantum():
    block = m.Block()
    port = block.ports[0]
    port.receive_frame(m.pfc_frame(0x01, [100] + [0] * 7))
    assert port.pause_end_ps[0] == 400 * m.PORT_PERIOD_PS


def test_pfc_errored_and_malformed_dropped():
    port = m.Block().ports[1]
    port.receive_frame(m.pfc_frame(0xFF, [5] * 8), err=True)
    port.receive_frame(m.pfc_frame(0xFF, [5] * 8, length=33))
    assert port.rx_pfc_dropped == 2 and port.rx_pfc == 0
    assert port.paused_vector() == 0 and port.host_rx == []
    outcome = port.receive_frame(m.pfc_frame(0x01, [5] * 8, length=34))
    assert outcome.applied and port.paused_vector() == 0x01


def test_near_misses_pass_to_host():
    port = m.Block().ports[0]
    near = [m.pfc_frame(0xFF, [5] * 8, destination=bytes([1, 0x80, 0xC2, 0, 0, 2])),
            m.pfc_frame(0xFF, [5] * 8, opcode=0x0001),
            m.pfc_frame(0xFF, [5] * 8, ethertype=0x8809)]
    for frame in near:
        assert not port.receive_frame(frame).is_pfc
    assert port.rx_frames == 3 and port.paused_vector() == 0


def test_byte_sixteen_ignored_and_zero_time_ends_pause():
    block = m.Block()
    port = block.ports[0]
    port.receive_frame(m.pfc_frame(0x03, [50, 50, 0, 0, 0, 0, 0, 0], class_high=0xFF))
    assert port.paused_vector() == 0x03
    port.receive_frame(m.pfc_frame(0x01, [0] * 8))
    assert port.paused_vector() == 0x02


def test_later_pfc_frame_replaces_timer():
    block = m.Block()
    port = block.ports[0]
    port.receive_frame(m.pfc_frame(0x08, [0, 0, 0, 1000, 0, 0, 0, 0]))
    port.receive_frame(m.pfc_frame(0x08, [0, 0, 0, 1, 0, 0, 0, 0]))
    block.advance(10)
    assert not port.paused(3)


# Transmit and priority

def test_strict_priority_among_unpaused_queues():
    block = m.Block()
    port = block.ports[0]
    for queue in (1, 6, 3, 7):
        port.host_packet(queue, 64)
    port.receive_frame(m.pfc_frame(0x80, [100] + [0] * 6 + [100]))
    order = [sent.queue for sent in port.transmit()]
    assert order == [6, 3, 1]
    block.advance(1000)
    assert [sent.queue for sent in port.transmit()] == [7]


def test_packets_of_a_queue_leave_in_order():
    port = m.Block().ports[0]
    idents = [port.host_packet(2, length).ident for length in (64, 200, 4096, 65)]
    assert [sent.ident for sent in port.transmit()] == idents


def test_host_waits_without_free_cells():
    block = m.Block()
    port = block.ports[0]
    port.receive_frame(m.pfc_frame(0x01, [0xFFFF] + [0] * 7))
    for _ in range(2):
        assert port.host_packet(0, m.MAX_PACKET) is not None
    assert port.free == 0
    assert port.host_packet(1, 64) is None
    assert block.read(0, 0x10) == 0


def test_conservation_when_idle():
    block = m.Block()
    port = block.ports[3]
    for queue, length in [(0, 64), (5, 300), (5, 129), (2, 4096)]:
        port.host_packet(queue, length)
    assert block.conserved(3)
    depth = sum(block.read(4, 0x08 + q) for q in range(m.QUEUES))
    assert block.read(0, 0x13) + depth == m.CELLS
    port.transmit()
    assert block.read(0, 0x13) == m.CELLS and block.conserved(3)
    assert block.read(4, 0x15) == 4


# Watchdog and history

def test_storm_after_threshold_units():
    block = m.Block()
    port = block.ports[1]
    block.write(0, 0x01, 0x0000)
    block.write(2, 0x01, 3)
    port.receive_frame(m.pfc_frame(0x10, [0, 0, 0, 0, 0xFFFF, 0, 0, 0]))
    block.advance(2 * m.WATCHDOG_UNIT)
    assert not port.storm[4]
    block.advance(m.WATCHDOG_UNIT)
    assert block.read(2, 0x11) == 0x0010
    assert block.read(2, 0x10) == 0x10


def test_threshold_zero_disables():
    block = m.Block()
    block.write(1, 0x01, 0)
    block.ports[0].receive_frame(m.pfc_frame(0x01, [0xFFFF] + [0] * 7))
    block.advance(50 * m.WATCHDOG_UNIT)
    assert not block.storm_pending()


def test_episode_record_and_storm_clear():
    block = m.Block()
    port = block.ports[0]
    block.write(0, 0x01, 0x0000)
    block.write(1, 0x01, 2)
    port.receive_frame(m.pfc_frame(0x02, [0, 0xFFFF, 0, 0, 0, 0, 0, 0]))
    block.advance(5 * m.WATCHDOG_UNIT)
    assert port.storm[1] and block.read(0, 0x02) & 1
    end_pause(block, 0, 1)
    assert not port.storm[1]
    assert block.episodes[-1] == m.Episode(0, 1, 5)


def test_watchdog_count_saturates():
    block = m.Block()
    port = block.ports[0]
    block.write(0, 0x01, 0)
    port.pause_count[0] = 0xFFFE
    port.receive_frame(m.pfc_frame(0x01, [0xFFFF] + [0] * 7))
    block.advance(4 * m.WATCHDOG_UNIT)
    assert port.pause_count[0] == 0xFFFF


def test_history_keeps_last_eight():
    history = m.History()
    for duration in range(1, 11):
        history.record(2, 5, duration)
    assert history.total(2, 5) == sum(range(3, 11))
    history.record(0, 0, 7)
    assert history.total(0, 0) == 7
    assert history.total(0, 1) == 0


def test_victim_largest_sum_then_lowest_number():
    assert m.choose_victim([3, 41, 12], {3: 10, 41: 30, 12: 30}) == 12
    assert m.choose_victim([9, 2], {9: 0, 2: 0}) == 2
    assert m.choose_victim([], {}) is None


# Drain and reclaim

def storm_setup(block, port_number, queue):
    block.write(port_number + 1, 0x01, 1)
    block.ports[port_number].receive_frame(m.pfc_frame(1 << queue, [0xFFFF if i == queue else 0
                                                                     for i in range(m.QUEUES)]))


def test_reclaim_outcome_at_packet_granularity():
    block = m.Block()
    block.write(0, 0x01, 0)
    port = block.ports[2]
    for length in (64, 100, 33 * 32):
        port.host_packet(5, length)
    storm_setup(block, 2, 5)
    port.host_begin(5, 128)
    port.host_beat()
    port.host_beat()
    block.advance(2 * m.WATCHDOG_UNIT)
    assert port.storm[5] and block.read(0, 0x03) == 0

    block.write(0, 0x01, 0x0005)
    cells = 2 + 4 + 33 + 2
    assert block.read(0, 0x03) == 1
    assert block.read(0, 0x04) == 0x8000 | 2 << 3 | 5
    assert block.read(0, 0x05) == cells
    assert block.read(0, 0x06) == 3
    assert block.read(0, 0x02) & 0x2 and block.host_irq()
    assert block.read(3, 0x11) >> 8 == 0x20

    assert port.host_beat() and port.host_beat()
    assert block.read(0, 0x1A) == 2
    assert block.read(0, 0x12) == m.CELLS and block.conserved(2)

    block.write(0, 0x02, 0x2)
    assert not block.read(0, 0x02) & 0x2


def test_granted_packets_are_sent_not_reclaimed():
    block = m.Block()
    port = block.ports[0]
    block.write(1, 0x01, 1)
    first = port.host_packet(3, 64)
    second = port.host_packet(3, 64)
    third = port.host_packet(3, 64)
    port.grant()
    port.grant()
    port.receive_frame(m.pfc_frame(0x08, [0, 0, 0, 0xFFFF, 0, 0, 0, 0]))
    block.advance(2 * m.WATCHDOG_UNIT)
    assert block.read(0, 0x05) == 2 and block.read(0, 0x06) == 1
    sent = [s.ident for s in port.transmit()]
    assert sent == [first.ident, second.ident]
    assert third.ident not in sent


def test_draining_queue_discards_and_reopens_at_next_packet():
    block = m.Block()
    port = block.ports[0]
    storm_setup(block, 0, 1)
    block.advance(2 * m.WATCHDOG_UNIT)
    assert port.draining[1]
    assert port.host_packet(1, 96) is not None
    assert block.read(0, 0x18) == 3 and port.depth[1] == 0

    port.host_begin(1, 128)
    port.host_beat()
    end_pause(block, 0, 1)
    assert not port.draining[1] and not block.mask[1]
    while port.discarding is not None:
        port.host_beat()
    assert block.read(0, 0x18) == 7

    packet = port.host_packet(1, 64)
    assert [s.ident for s in port.transmit()] == [packet.ident]


def test_reclaim_disabled_leaves_storm_alone():
    block = m.Block()
    block.write(0, 0x01, 0x0000)
    storm_setup(block, 4, 0)
    block.ports[4].host_packet(0, 64)
    block.advance(3 * m.WATCHDOG_UNIT)
    assert block.storm_pending() and block.read(0, 0x03) == 0
    assert block.ports[4].depth[0] == 2


def test_two_storms_lower_number_first_on_equal_history():
    block = m.Block()
    block.write(0, 0x01, 0x0000)
    storm_setup(block, 5, 1)
    storm_setup(block, 0, 3)
    block.advance(2 * m.WATCHDOG_UNIT)
    block.write(0, 0x01, 0x0001)
    assert block.read(0, 0x03) == 2
    assert block.read(0, 0x04) == 0x8000 | 5 << 3 | 1


def test_victim_with_larger_history_first():
    block = m.Block()
    block.history.record(0, 3, 40)
    block.history.record(5, 1, 10)
    block.write(0, 0x01, 0x0000)
    storm_setup(block, 0, 3)
    storm_setup(block, 5, 1)
    block.advance(2 * m.WATCHDOG_UNIT)
    block.write(0, 0x01, 0x0001)
    assert block.read(0, 0x04) == 0x8000 | 5 << 3 | 1
    assert block.mask[3] and block.mask[41]


# Generated cases

def test_generated_cases_format(tmp_path):
    gen_cases.write(tmp_path)
    frames = (tmp_path / "pfc_frames.memh").read_text().splitlines()
    expected = (tmp_path / "pfc_expected.memh").read_text().splitlines()
    times = (tmp_path / "pfc_times.memh").read_text().splitlines()
    assert frames[0].startswith("// generated by model/gen_cases.py")
    words = [line for line in frames if not line.startswith("//")]
    assert words[-1] == "F" * 42
    assert all(len(word) == 42 for word in words)
    count = len(gen_cases.cases())
    assert len([line for line in expected if not line.startswith("//")]) == count
    assert len([line for line in times if not line.startswith("//")]) == count


def test_generated_cases_cover_every_kind(tmp_path):
    gen_cases.write(tmp_path)
    words = [int(line, 16) for line in (tmp_path / "pfc_expected.memh").read_text().splitlines()
             if not line.startswith("//")]
    kinds = {(w >> 55 & 1, w >> 54 & 1) for w in words}
    assert kinds == {(0, 0), (1, 0), (1, 1)}
    lengths = [len(m.beats_frame(beats)) for _, beats in gen_cases.cases()]
    assert min(length for length in lengths if length >= 64) == 64
    assert max(lengths) == 128


def test_generated_beats_round_trip(tmp_path):
    gen_cases.write(tmp_path)
    words = [int(line, 16) for line in (tmp_path / "pfc_frames.memh").read_text().splitlines()
             if not line.startswith("//")][:-1]
    for index, (_, beats) in enumerate(gen_cases.cases()):
        mine = [w for w in words if w >> 160 == index]
        assert len(mine) == len(beats)
        for word, beat in zip(mine, beats):
            assert word >> 159 & 1 == beat.eop and word >> 158 & 1 == beat.sop
            assert word >> 157 & 1 == beat.err and word >> 141 & 0xFFFF == beat.bv
            assert word >> 128 & 0x1FFF == 0
            assert word & (1 << 128) - 1 == beat.word()


def test_committed_cases_are_current(tmp_path):
    gen_cases.write(tmp_path)
    for name in ("pfc_frames.memh", "pfc_expected.memh", "pfc_times.memh"):
        committed = ROOT / "tests" / "cases" / name
        assert committed.read_text() == (tmp_path / name).read_text(), name
