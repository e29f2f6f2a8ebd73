# ADC and command port framing

from dataclasses import dataclass, field

from .beam import CHANNELS, LANES, PACKET_BYTES, SAMPLE_BITS, ModelError

ADC_QUIET_CYCLES = 4


@dataclass
class Clock:
    """Rising edge k at start + k * period, with the clock held low in the stops."""
    start: int
    half: int
    stops: list = field(default_factory=list)

    @property
    def period(self):
        return 2 * self.half

    def slot_time(self, k):
        return self.start + k * self.period

    def runs(self, k):
        t = self.slot_time(k)
        return not any(stop <= t < restart for stop, restart in self.stops)

    def first_slot_after(self, t):
        """Index of the first slot strictly after time t."""
        if t < self.start:
            return 0
        return (t - self.start) // self.period + 1

    def edges_after(self, t, count):
        """Indices of the first `count` running edges strictly after time t."""
        found = []
        k = self.first_slot_after(t)
        while len(found) < count:
            if self.runs(k):
                found.append(k)
            k += 1
        return found


def pack_lanes(samples):
    word = 0
    for lane, sample in enumerate(samples):
        word |= (sample & ((1 << SAMPLE_BITS) - 1)) << (SAMPLE_BITS * lane)
    return word


def unpack_lanes(word):
    return [(word >> (SAMPLE_BITS * lane)) & ((1 << SAMPLE_BITS) - 1) for lane in range(LANES)]


def set_cycles(samples):
    """The two adc_clk cycles of one set, as (rise word, fall word) pairs."""
    words = [pack_lanes(samples[4 * i:4 * i + 4]) for i in range(4)]
    return (words[0], words[1]), (words[2], words[3])


@dataclass
class WrittenSet:
    number: int
    done: int
    samples: list


def assemble_sets(adc_clock, cycles, resets):
    """Sets written by the ADC port.

    `cycles` maps a cycle index to (frame, rise word, fall word); missing cycles
    carry no frame. `resets` is a sorted list of (fall, rise) times.
    """
    written = []
    count = 0
    last_start = None
    reset_index = -1
    quiet = []
    for fall, rise in resets:
        first = adc_clock.first_slot_after(rise)
        quiet.append((fall, rise, first + ADC_QUIET_CYCLES))
    for k in sorted(cycles):
        frame, _, _ = cycles[k]
        if not frame:
            continue
        t = adc_clock.slot_time(k)

        # Find the reset that governs this cycle
        while reset_index + 1 < len(quiet) and quiet[reset_index + 1][0] <= t:
            reset_index += 1
            count = 0
            last_start = None
        if reset_index < 0:
            raise ModelError(f"adc_frame high at cycle {k} before the first reset")
        fall, rise, first_allowed = quiet[reset_index]
        if last_start is not None and k == last_start + 1:
            continue
        if t < rise or k < first_allowed:
            raise ModelError(f"adc_frame high at cycle {k}, inside the quiet time after reset")
        if k + 1 not in cycles:
            raise ModelError(f"set at cycle {k} has no second cycle")
        done = adc_clock.slot_time(k + 2)
        if reset_index + 1 < len(quiet) and quiet[reset_index + 1][0] < done:
            raise ModelError(f"set at cycle {k} runs into the next reset")
        last_start = k
        samples = []
        for cycle in (k, k + 1):
            _, rise_word, fall_word = cycles[cycle]
            samples += unpack_lanes(rise_word) + unpack_lanes(fall_word)
        assert len(samples) == CHANNELS
        written.append(WrittenSet(count, done, samples))
        count += 1
    return written


@dataclass
class Packet:
    data: bytes
    effect: int
    first_edge: int


def frame_packets(cmd_clock, valid_bytes, ready_edges):
    """Packets that the command port accepts.

    `valid_bytes` maps a cmd_clk edge index to the byte sampled there with
    cmd_valid high. `ready_edges` is a sorted list of (fall edge, ready edge)
    per reset, where the port has sampled cmd_valid low at `ready edge` at the
    earliest and takes a packet whose first byte comes after it.
    """
    accepted = []
    edges = sorted(valid_bytes)
    i = 0
    while i < len(edges):
        start = edges[i]
        j = i
        while j + 1 < len(edges) and edges[j + 1] == edges[j] + 1:
            j += 1
        run = [valid_bytes[e] for e in edges[i:j + 1]]
        i = j + 1

        # Find the reset before this packet
        governing = None
        for fall_edge, ready_edge in ready_edges:
            if fall_edge <= start:
                governing = (fall_edge, ready_edge)
        if governing is None:
            continue
        _, ready_edge = governing
        if start - 1 < ready_edge:
            continue
        needed = PACKET_BYTES.get(run[0])
        if needed is None or len(run) < needed:
            continue
        last = start + needed - 1
        if any(start <= fall_edge <= last for fall_edge, _ in ready_edges):
            continue
        accepted.append(Packet(bytes(run[:needed]), cmd_clock.slot_time(last), start))
    return accepted
