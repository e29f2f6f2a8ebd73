# Timed model of the chip

from dataclasses import dataclass, field

from . import beam
from .beam import (BUFFER_SETS, CHANNELS, END_DEPTH, LARGEST_DELAY_LIMIT, LIST_WORDS, SET_MODULUS,
                   TABLE_SRAM_WORDS, TABLE_SRAMS, WINDOW_LAG_LIMIT, ModelError)
from .ports import Clock, assemble_sets, frame_packets

FRAME_CYCLES = 4
OWED_MARKER_LIMIT = 255


@dataclass(frozen=True)
class Timing:
    """Latencies that the specification leaves open, in core cycles unless named.

    A case is valid only when its frames come out the same under every timing,
    so the bench never depends on a latency that the chip may choose.
    """
    name: str
    set_delay: int
    packet_delay: int
    prefetch: int
    port_ready_edge: int
    core_ready_edge: int
    late_core_edges: int


FAST = Timing("fast", set_delay=0, packet_delay=1, prefetch=1,
              port_ready_edge=3, core_ready_edge=2, late_core_edges=0)
SLOW = Timing("slow", set_delay=12, packet_delay=20, prefetch=120,
              port_ready_edge=5, core_ready_edge=3, late_core_edges=3)
TIMINGS = (FAST, SLOW)


@dataclass
class Reset:
    fall: int
    rise: int
    bist: bool = False


@dataclass
class Stimulus:
    core: Clock
    adc: Clock
    cmd: Clock
    adc_cycles: dict = field(default_factory=dict)
    cmd_bytes: dict = field(default_factory=dict)
    resets: list = field(default_factory=list)
    end: int = 0


@dataclass
class Frame:
    time: int
    kind: str
    y: int = 0
    line: int = -1
    depth: int = -1


@dataclass
class Line:
    number: int
    table_set: int
    largest_delay: int
    base: int
    length: int
    mask: int
    ready: int
    owed: int = 0
    depth: int = 0
    channels: list = None


class Chip:
    """Frames of the output bus for one stimulus under one timing."""

    def __init__(self, stimulus, timing):
        self.stimulus = stimulus
        self.timing = timing
        self.tables = [[None] * TABLE_SRAM_WORDS for _ in range(TABLE_SRAMS)]
        self.ring = [None] * BUFFER_SETS
        self.generation = 0
        self.frames = []
        self.line_count = 0
        self.log = []

    # Port timing

    def ready_edges(self):
        cmd = self.stimulus.cmd
        core = self.stimulus.core
        ready = []
        for reset in self.stimulus.resets:
            fall_edge = cmd.first_slot_after(reset.fall - 1)
            first = cmd.first_slot_after(reset.rise)
            core_edges = core.edges_after(reset.rise, self.timing.core_ready_edge)
            core_ready = core.slot_time(core_edges[-1])
            edge = first + self.timing.port_ready_edge - 1
            edge = max(edge, cmd.first_slot_after(core_ready - 1) + self.timing.late_core_edges)
            if reset.bist:
                edge = 1 << 60
            ready.append((fall_edge, edge))
        return ready

    # Whole run

    def run(self):
        stimulus = self.stimulus
        resets = stimulus.resets
        first_edge = min(stimulus.core.start, stimulus.adc.start, stimulus.cmd.start)
        if not resets or resets[0].fall >= first_edge:
            raise ModelError("a case must begin with a reset before the first clock edge")
        sets = assemble_sets(stimulus.adc, stimulus.adc_cycles, [(r.fall, r.rise) for r in resets])
        packets = frame_packets(stimulus.cmd, stimulus.cmd_bytes, self.ready_edges())
        for i, reset in enumerate(resets):
            end = resets[i + 1].fall if i + 1 < len(resets) else stimulus.end
            own_sets = [s for s in sets if reset.rise < s.done <= end]
            own_packets = [p for p in packets if reset.rise < p.effect < end]
            self.generation += 1
            if reset.bist:
                self.tables = [[None] * TABLE_SRAM_WORDS for _ in range(TABLE_SRAMS)]
                self.ring = [None] * BUFFER_SETS
                continue
            self.run_period(reset, end, own_sets, own_packets)
        return self.frames

    def run_period(self, reset, end, sets, packets):
        core = self.stimulus.core
        period = core.period
        self.line_length = beam.LINE_LENGTH_RESET
        self.channel_mask = beam.CHANNEL_MASK_RESET
        self.written = 0
        self.written_total = 0
        self.running = None
        self.pending = None
        self.markers = 0

        # Schedule the core's view of sets and packets
        active = core.slot_time(core.edges_after(reset.rise, 2)[1])
        visible = [(s.done + self.timing.set_delay * period, s) for s in sets]
        takes = []
        previous = active
        for packet in packets:
            take = max(packet.effect + self.timing.packet_delay * period, previous + period)
            takes.append((take, packet))
            previous = take

        # Step frame by frame
        set_index = 0
        packet_index = 0
        k = core.edges_after(reset.rise, 2)[1]
        running_edges = 0
        while core.slot_time(k) < end:
            if not core.runs(k):
                k += 1
                continue
            t = core.slot_time(k)
            k += 1
            running_edges += 1
            if (running_edges - 1) % FRAME_CYCLES:
                continue
            while packet_index < len(takes) and takes[packet_index][0] <= t:
                self.take(takes[packet_index][1].data, t)
                packet_index += 1
            while set_index < len(visible) and visible[set_index][0] <= t:
                self.write_set(visible[set_index][1])
                set_index += 1
            self.frame(t)

    # Echo buffer

    def write_set(self, written_set):
        self.ring[written_set.number % BUFFER_SETS] = (self.generation, written_set.number, written_set.samples)
        self.written = (self.written + 1) % SET_MODULUS
        self.written_total += 1

    def read_set(self, number):
        slot = self.ring[number % BUFFER_SETS]
        if slot is None or slot[0] != self.generation or slot[1] % SET_MODULUS != number:
            raise ModelError(f"a line reads set {number}, which the buffer does not hold")
        return slot[2]

    def is_written(self, number):
        return self.written_total > 0 and (self.written - 1 - number) % SET_MODULUS < SET_MODULUS // 2

    # Packets

    def take(self, data, t):
        kind = data[0]
        if kind == beam.REGISTER_WRITE:
            address, value = data[1], (data[2] << 8) | data[3]
            if address == beam.LINE_LENGTH_ADDRESS:
                self.line_length = value & 0x1FFF
            elif address == beam.CHANNEL_MASK_ADDRESS:
                self.channel_mask = value
        elif kind == beam.TABLE_WRITE:
            address = (data[1] << 8) | data[2]
            value = int.from_bytes(data[3:7], "big")
            table_set = (address >> 10) & 1
            busy = [line.table_set for line in (self.running, self.pending) if line is not None]
            if table_set in busy:
                self.log.append((t, "table write dropped"))
                return
            sram, location = beam.table_location(table_set, (address >> 6) & 0xF, address & 0x3F)
            self.tables[sram][location] = value
        elif kind == beam.LINE_START:
            table_set = data[1] >> 7
            largest_delay = ((data[1] & 1) << 8) | data[2]
            base = (data[3] << 8) | data[4]
            number = self.line_count
            self.line_count += 1
            if self.pending is not None:
                self.pending.owed = min(OWED_MARKER_LIMIT, self.pending.owed + 1)
                self.log.append((t, f"line {number} dropped behind pending line {self.pending.number}"))
                return
            ready = t + self.timing.prefetch * self.stimulus.core.period
            self.pending = Line(number, table_set, largest_delay, base, self.line_length,
                                self.channel_mask, ready)

    # Line engine

    def frame(self, t):
        line = self.running
        if line is not None and line.depth >= line.length:
            self.markers += line.owed
            self.running = line = None
        if line is None:
            if self.markers:
                self.markers -= 1
                self.frames.append(Frame(t, "marker"))
                return
            line = self.pending
            if line is None or line.ready > t:
                return
            self.pending = None
            if self.window_drops(line):
                self.log.append((t, f"line {line.number} dropped by the window"))
                self.frames.append(Frame(t, "marker", line=line.number))
                self.markers += line.owed
                return

            # Begin the pending line and read its first depth in the same frame
            self.begin(line)
            self.running = line
        if line.depth < line.length:
            needed = (line.base + line.depth + line.largest_delay) % SET_MODULUS
            if self.is_written(needed):
                self.emit_sample(line, t)

    def window_drops(self, line):
        written = self.written
        lag = (written - 1 - line.base) % SET_MODULUS
        if line.largest_delay > LARGEST_DELAY_LIMIT:
            return True
        if WINDOW_LAG_LIMIT < lag < SET_MODULUS // 2:
            return True
        return self.written_total < BUFFER_SETS and lag >= written

    def table_word(self, table_set, channel, word):
        sram, location = beam.table_location(table_set, channel, word)
        value = self.tables[sram][location]
        if value is None:
            raise ModelError(f"line uses table set {table_set} channel {channel} word {word}, never written")
        return value

    def begin(self, line):
        line.channels = []
        for c in range(CHANNELS):
            header = self.table_word(line.table_set, c, 0)
            entries = []
            for word in range(1, LIST_WORDS + 1):
                value = self.table_word(line.table_set, c, word)
                halves = [value & 0xFFFF, value >> 16]
                entries += halves
                depths = [beam.decode_entry(h)[0] for h in halves]
                if any(depth == END_DEPTH or depth >= line.length for depth in depths):
                    break
            line.channels.append(beam.ChannelList(header, entries, line.length))

    def emit_sample(self, line, t):
        samples = []
        for c, channel in enumerate(line.channels):
            delay = channel.step(line.depth)
            samples.append(self.read_set((line.base + line.depth + delay) % SET_MODULUS)[c])
        weights = [channel.weight for channel in line.channels]
        thresholds = [channel.threshold for channel in line.channels]
        y = beam.beam_sample(samples, weights, thresholds, line.mask, line.depth)
        self.frames.append(Frame(t, "sample", y, line.number, line.depth))
        line.depth += 1
