# Port and line order tests

import pytest

from model import FAST, SLOW, Chip, Clock, ModelError, Reset, Stimulus, beam
from model.chip import Line
from model.ports import assemble_sets, frame_packets, set_cycles

CORE = Clock(3_000, 4_348)
ADC = Clock(5_000, 10_417)
CMD = Clock(11_000, 20_000)


class Bench:
    """Builds a stimulus cycle by cycle, as the testbench drives it."""

    def __init__(self):
        self.stimulus = Stimulus(CORE, ADC, CMD, resets=[Reset(1_000, 200_000)], end=200_000_000)
        self.adc_cycle = ADC.first_slot_after(200_000) + 4
        self.cmd_edge = CMD.first_slot_after(200_000) + 5

    def sets(self, values_per_set, gap=0):
        for values in values_per_set:
            (rise0, fall0), (rise1, fall1) = set_cycles(values)
            self.stimulus.adc_cycles[self.adc_cycle] = (1, rise0, fall0)
            self.stimulus.adc_cycles[self.adc_cycle + 1] = (0, rise1, fall1)
            self.adc_cycle += 2 + gap

    def sets_after_packets(self, nanoseconds):
        """Hold the ADC stream until `nanoseconds` after the last packet."""
        self.adc_cycle = ADC.first_slot_after(CMD.slot_time(self.cmd_edge) + nanoseconds * 1000)

    def send(self, *packets, gap=1):
        for data in packets:
            for i, value in enumerate(data):
                self.stimulus.cmd_bytes[self.cmd_edge + i] = value
            self.cmd_edge += len(data) + gap

    def wait(self, nanoseconds):
        self.cmd_edge = CMD.first_slot_after(CMD.slot_time(self.cmd_edge) + nanoseconds * 1000)

    def frames(self, timing=FAST):
        return [(f.kind, f.y) for f in Chip(self.stimulus, timing).run()]


def channel_zero_tables(table_set=0, delay=0, weight=1):
    packets = []
    for c in range(16):
        header = beam.header_word(delay if c == 0 else 0, 0, weight if c == 0 else 0)
        packets.append(beam.table_write(table_set, c, 0, header))
        packets.append(beam.table_write(table_set, c, 1, beam.end_marker() * 0x10001))
    return packets


def test_line_output_matches_hand_computed_samples():
    bench = Bench()
    bench.send(*channel_zero_tables(), beam.register_write(0, 3), beam.register_write(1, 0x0001))
    bench.sets([[100] + [7] * 15, [200] + [7] * 15, [-300 & 0xFFF] + [7] * 15])
    bench.wait(2_000)
    bench.send(beam.line_start(0, 0, 0))

    # floor((x + 32) / 64) of 100, 200 and -300
    assert bench.frames() == [("sample", 2), ("sample", 3), ("sample", -5)]


def test_line_start_behind_a_pending_line_leaves_a_marker_after_it():
    bench = Bench()
    bench.send(*channel_zero_tables(), beam.register_write(0, 2))
    bench.sets([[64 * n] + [0] * 15 for n in range(4)])
    bench.wait(2_000)

    # A waits for set 5, B is pending, C is dropped
    bench.send(beam.line_start(0, 4, 1))
    bench.wait(2_000)
    bench.send(beam.line_start(0, 0, 2), beam.line_start(0, 0, 0))
    bench.sets_after_packets(3_000)
    bench.sets([[64 * n] + [0] * 15 for n in range(4, 8)])
    expected = [("sample", 1), ("sample", 2), ("sample", 2), ("sample", 3), ("marker", 0)]
    assert bench.frames(FAST) == expected
    assert bench.frames(SLOW) == expected


@pytest.mark.parametrize("written, base, largest, dropped", [
    (100, 0, 4, False),
    (100, 0xFFFF, 4, True),
    (100, 99, 495, False),
    (100, 99, 496, True),
    (700, 699 - 495, 4, False),
    (700, 699 - 496, 4, True),
    (700, (699 - 32767) % 65536, 4, True),
    (700, (699 - 32768) % 65536, 4, False),
])
def test_window_rule(written, base, largest, dropped):
    chip = Chip(Stimulus(CORE, ADC, CMD), FAST)
    chip.written = written
    chip.written_total = written
    assert chip.window_drops(Line(0, 0, largest, base, 8, 0xFFFF, 0)) is dropped


def test_packet_framing_rules():
    ready = [(0, 10)]
    bytes_at = {}

    # Too short, extra bytes, unknown type, before the port opens
    for edge, value in enumerate([0x01, 0x00, 0x05], start=20):
        bytes_at[edge] = value
    for edge, value in enumerate([0x01, 0x00, 0x00, 0x09, 0xEE, 0xEE], start=30):
        bytes_at[edge] = value
    for edge, value in enumerate([0x07, 0x00, 0x00, 0x09], start=40):
        bytes_at[edge] = value
    for edge, value in enumerate([0x01, 0x01, 0x00, 0x01], start=8):
        bytes_at[edge] = value
    packets = frame_packets(CMD, bytes_at, ready)
    assert [p.data for p in packets] == [bytes([0x01, 0x00, 0x00, 0x09])]
    assert packets[0].effect == CMD.slot_time(33)


def test_frame_in_the_second_cycle_starts_no_set():
    cycles = {}
    first = ADC.first_slot_after(200_000) + 4
    for k in range(first, first + 5):
        cycles[k] = (1, k, k)
    cycles[first + 5] = (0, 0, 0)
    written = assemble_sets(ADC, cycles, [(0, 200_000)])
    assert [s.number for s in written] == [0, 1, 2]
    assert [s.samples[0] for s in written] == [first, first + 2, first + 4]


def test_frame_inside_the_quiet_time_is_refused():
    first = ADC.first_slot_after(200_000) + 3
    with pytest.raises(ModelError):
        assemble_sets(ADC, {first: (1, 0, 0), first + 1: (0, 0, 0)}, [(0, 200_000)])


def test_pending_line_follows_without_an_idle_frame():
    bench = Bench()
    bench.send(*channel_zero_tables(), beam.register_write(0, 60))
    bench.sets([[n] + [0] * 15 for n in range(200)])
    bench.wait(2_000)

    # B arrives while A runs, early enough for its tables
    bench.send(beam.line_start(0, 0, 10))
    bench.wait(1_400)
    bench.send(beam.line_start(0, 0, 100))
    for timing in (FAST, SLOW):
        frames = Chip(bench.stimulus, timing).run()
        assert [f.line for f in frames] == [0] * 60 + [1] * 60
        assert {b.time - a.time for a, b in zip(frames, frames[1:])} == {4 * CORE.period}
