# Beam arithmetic and table tests

import pytest

from model import beam
from model.beam import ChannelList, ModelError


def single_channel(x, weight=1):
    samples = [x & 0xFFF] + [0] * 15
    weights = [weight] + [0] * 15
    return beam.beam_sample(samples, weights, [0] * 16, 0x0001, 0)


@pytest.mark.parametrize("x, y", [(32, 1), (31, 0), (-32, 0), (-33, -1), (96, 2), (-96, -1), (0, 0)])
def test_rounding_adds_half_and_floors(x, y):
    assert single_channel(x) == y


def test_full_scale_sums_fit_without_saturation():
    low = beam.beam_sample([0x800] * 16, [1023] * 16, [0] * 16, 0xFFFF, 0)
    high = beam.beam_sample([0x7FF] * 16, [1023] * 16, [0] * 16, 0xFFFF, 0)
    assert low == -523776
    assert high == 523520


def test_mask_and_threshold_gate_channels():
    samples = [100] * 16
    weights = [1] * 16
    thresholds = [0] * 16
    thresholds[5] = 7
    mask = 0xFFFF & ~(1 << 3)

    # Channel 3 is masked, channel 5 opens at depth 7
    assert beam.beam_sample(samples, weights, thresholds, mask, 6) == (1400 + 32) // 64
    assert beam.beam_sample(samples, weights, thresholds, mask, 7) == (1500 + 32) // 64


def test_frame_halves_split_the_twenty_bits():
    assert beam.frame_halves(0x12345) == (0x345, 0x48)
    assert beam.frame_halves(-1) == (0x3FF, 0x3FF)


def test_header_and_entry_fields():
    word = beam.header_word(495, 8191, 1023)
    assert word == (495 << 23) | (8191 << 10) | 1023
    assert beam.decode_header(word) == (495, 8191, 1023)
    assert beam.entry(300, 1) == (300 << 3) | 4
    assert beam.decode_entry(beam.entry(300, 1) | 3) == (300, 1)


def test_table_location_follows_the_sram_map():
    assert beam.table_location(1, 13, 63) == (3, 256 + 64 + 63)
    assert beam.table_location(0, 4, 0) == (1, 0)


def test_packets_carry_fields_in_order():
    assert beam.line_start(1, 300, 0xABCD) == bytes([0x03, 0x81, 0x2C, 0xAB, 0xCD])
    assert beam.register_write(0x01, 0xBEEF) == bytes([0x01, 0x01, 0xBE, 0xEF])
    assert beam.table_write(1, 13, 63, 0x01020304) == bytes([0x02, 0x07, 0x7F, 0x01, 0x02, 0x03, 0x04])


def test_list_words_pack_first_entry_low():
    words = beam.list_words([beam.entry(1, 0), beam.entry(2, 1), beam.entry(3, 0)])
    assert words == [beam.entry(1, 0) | (beam.entry(2, 1) << 16), beam.entry(3, 0) | (beam.end_marker() << 16)]
    with pytest.raises(ModelError):
        beam.list_words([beam.entry(1, 0)] * 127)


def test_one_step_per_depth_and_end_at_line_length():
    header = beam.header_word(10, 0, 1)
    entries = [beam.entry(0, 0), beam.entry(3, 0), beam.entry(3, 1), beam.entry(8, 0), beam.entry(1, 0)]
    channel = ChannelList(header, entries, line_length=8)
    assert [channel.step(d) for d in range(8)] == [11, 11, 11, 12, 11, 11, 11, 11]


def test_delay_wraps_modulo_512():
    channel = ChannelList(beam.header_word(0, 0, 1), [beam.entry(0, 1)], line_length=4)
    assert channel.step(0) == 511
