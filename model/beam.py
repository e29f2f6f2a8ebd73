# Beam arithmetic and delay tables

CHANNELS = 16
LANES = 4
SAMPLE_BITS = 12
SET_MODULUS = 1 << 16
DELAY_MODULUS = 512
BUFFER_SETS = 512
LARGEST_DELAY_LIMIT = 495
WINDOW_LAG_LIMIT = 495
LIST_WORDS = 63
LIST_ENTRIES = 2 * LIST_WORDS
END_DEPTH = 8191
TABLE_SRAMS = 4
TABLE_SRAM_WORDS = 512
SUM_BITS = 26
BEAM_BITS = 20
HALF_BITS = 10

LINE_LENGTH_ADDRESS = 0x00
CHANNEL_MASK_ADDRESS = 0x01
LINE_LENGTH_RESET = 0
CHANNEL_MASK_RESET = 0xFFFF

REGISTER_WRITE = 0x01
TABLE_WRITE = 0x02
LINE_START = 0x03
PACKET_BYTES = {REGISTER_WRITE: 4, TABLE_WRITE: 7, LINE_START: 5}


class ModelError(Exception):
    """Stimulus that the specification leaves undefined, or a broken case."""


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


# Table words

def header_word(initial_delay, threshold, weight):
    if not 0 <= initial_delay < 512:
        raise ModelError(f"initial delay {initial_delay} does not fit 9 bits")
    if not 0 <= threshold < 8192:
        raise ModelError(f"threshold {threshold} does not fit 13 bits")
    if not 0 <= weight < 1024:
        raise ModelError(f"weight {weight} does not fit 10 bits")
    return (initial_delay << 23) | (threshold << 10) | weight


def decode_header(word):
    return (word >> 23) & 0x1FF, (word >> 10) & 0x1FFF, word & 0x3FF


def entry(depth, decrement, reserved=0):
    if not 0 <= depth <= END_DEPTH:
        raise ModelError(f"entry depth {depth} does not fit 13 bits")
    return (depth << 3) | (int(bool(decrement)) << 2) | (reserved & 3)


def decode_entry(value):
    return (value >> 3) & 0x1FFF, (value >> 2) & 1


def end_marker():
    return entry(END_DEPTH, 0)


def list_words(entries):
    """Pack 16-bit entries into list words 1 to 63, first entry in bits 15:0."""
    if len(entries) > LIST_ENTRIES:
        raise ModelError(f"{len(entries)} entries do not fit {LIST_ENTRIES} slots")
    padded = list(entries)
    if len(padded) % 2:
        padded.append(end_marker())
    return [padded[i] | (padded[i + 1] << 16) for i in range(0, len(padded), 2)]


def table_location(table_set, channel, word):
    """SRAM index and address of word `word` of `channel` in `table_set`."""
    return channel // 4, 256 * table_set + 64 * (channel % 4) + word


# Packets

def register_write(address, value):
    return bytes([REGISTER_WRITE, address & 0xFF, (value >> 8) & 0xFF, value & 0xFF])


def table_write(table_set, channel, word, data):
    address = (table_set << 10) | (channel << 6) | word
    return bytes([TABLE_WRITE, address >> 8, address & 0xFF,
                  (data >> 24) & 0xFF, (data >> 16) & 0xFF, (data >> 8) & 0xFF, data & 0xFF])


def line_start(table_set, largest_delay, base):
    flags = (table_set << 7) | ((largest_delay >> 8) & 1)
    return bytes([LINE_START, flags, largest_delay & 0xFF, (base >> 8) & 0xFF, base & 0xFF])


# Beam sum

def beam_sample(samples, weights, thresholds, mask, depth):
    """Rounded beam sample y of one depth, as a signed integer."""
    total = 0
    for c in range(CHANNELS):
        if (mask >> c) & 1 and depth >= thresholds[c]:
            total += to_signed(samples[c], SAMPLE_BITS) * weights[c]
    if to_signed(total, SUM_BITS) != total:
        raise ModelError(f"sum {total} overflows {SUM_BITS} bits")
    y = (total + 32) >> 6
    if to_signed(y, BEAM_BITS) != y:
        raise ModelError(f"beam sample {y} overflows {BEAM_BITS} bits")
    return y


def frame_halves(y):
    """out_data on the rising and on the falling out_clk edge of a sample frame."""
    word = to_unsigned(y, BEAM_BITS)
    return word & 0x3FF, word >> HALF_BITS


# Delay decompression

class ChannelList:
    """One channel's delay and list pointer while a line runs."""

    def __init__(self, header, entries, line_length):
        self.delay, self.threshold, self.weight = decode_header(header)
        self.entries = []
        for value in entries:
            depth, decrement = decode_entry(value)
            if depth == END_DEPTH or depth >= line_length:
                break
            self.entries.append((depth, decrement))
        self.next_entry = 0

    def step(self, depth):
        """Apply at most one entry at `depth` and return the delay in use."""
        if self.next_entry < len(self.entries):
            entry_depth, decrement = self.entries[self.next_entry]
            if entry_depth <= depth:
                change = -1 if decrement else 1
                self.delay = (self.delay + change) % DELAY_MODULUS
                self.next_entry += 1
        return self.delay
