# Bench case builder

import sys
from dataclasses import dataclass
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import TIMINGS, Chip, Clock, ModelError, Reset, Stimulus  # noqa: E402
from model.beam import CHANNELS, to_unsigned  # noqa: E402
from model.ports import set_cycles  # noqa: E402

CORE_HALF_PS = 4348
ADC_HALF_PS = 10417
CMD_HALF_PS = 20000
SYNC_MARGIN_CYCLES = 240
RESET_MIN_PS = 80_000
POWER_ON_PS = 1_000
CASE_START_PS = 400_000
BIST_BOUND_CYCLES = 20_600

# Bench opcodes
CLOCK, RESET, ADC, PACKET, CORE_CLOCK, SYNC, CUT, MARK, BIST_CHECK, END = range(1, 11)

# Expected frame kinds
SAMPLE, MARKER, SEGMENT_END, REPEAT = 1, 2, 3, 5

# Sample patterns
RANDOM, TOGGLE, EXTREME, RAMP = 0, 1, 2, 3

FIGURES = {"virus_start_ns": 1, "virus_end_ns": 2}


def mix32(x):
    """Integer hash that the bench repeats bit for bit."""
    x &= 0xFFFFFFFF
    x ^= x >> 16
    x = (x * 0x7FEB352D) & 0xFFFFFFFF
    x ^= x >> 15
    x = (x * 0x846CA68B) & 0xFFFFFFFF
    x ^= x >> 16
    return x


def sample(pattern, index, channel):
    if pattern == RANDOM:
        return mix32((index << 4) | channel) & 0xFFF
    if pattern == TOGGLE:
        value = mix32(((index & ~1) << 4) | channel) & 0xFFF
        return value ^ 0xFFF if index & 1 else value
    if pattern == EXTREME:
        if index % 4 < 2:
            return 0x800 if index % 4 == 0 else 0x7FF
        return 0x800 if mix32((index << 4) | channel) & 1 else 0x7FF
    if pattern == RAMP:
        return ((index & 0x7F) - 64 + 256 * channel) & 0xFFF
    raise ValueError(f"unknown pattern {pattern}")


class CaseError(Exception):
    """A case whose frames depend on a latency that the chip may choose."""


@dataclass
class Boundary:
    time: int
    kind: str


class CaseBuilder:
    def __init__(self, name, core_start=3_000, adc_start=5_000, cmd_start=11_000, reset_ps=200_000,
                 bist=False):
        self.name = name
        self.core = Clock(core_start, CORE_HALF_PS)
        self.adc = Clock(adc_start, ADC_HALF_PS)
        self.cmd = Clock(cmd_start, CMD_HALF_PS)
        self.stimulus = Stimulus(self.core, self.adc, self.cmd)
        self.control = []
        self.adc_ops = []
        self.packet_ops = []
        self.boundaries = []
        self.bist_periods = []
        self.measure_lines = None
        self.checks = []
        self.stream_index = 0
        self.adc_free = 0
        self.cmd_free = 0
        self.core_stopped_at = None

        # Pulse the reset once before the case so that every internal reset
        # net falls at its first reset even from a random start state
        self.reset(POWER_ON_PS, POWER_ON_PS + RESET_MIN_PS, cut=False, power_on=True)
        self.reset(CASE_START_PS, CASE_START_PS + reset_ps, bist=bist, cut=False)

    # Clock arithmetic

    def adc_cycle_after(self, t):
        return self.adc.first_slot_after(t)

    def cmd_edge_after(self, t):
        return self.cmd.first_slot_after(t)

    def core_cycles(self, count):
        return count * self.core.period

    # Stimulus

    def reset(self, fall, rise, bist=False, cut=True, power_on=False):
        if rise - fall < RESET_MIN_PS:
            raise CaseError(f"reset of {rise - fall} ps is below the minimum")
        if self.stimulus.resets:
            self.boundaries.append(Boundary(fall, "cut" if cut else "sync"))
        self.stimulus.resets.append(Reset(fall, rise, bist))
        self.control.append((fall, RESET, rise, int(bist) | (int(power_on) << 1), 0, 0))
        if bist:
            self.bist_periods.append(len(self.stimulus.resets) - 1)
        self.adc_free = max(self.adc_free, self.adc_cycle_after(rise) + 4)
        self.cmd_free = max(self.cmd_free, self.cmd_edge_after(fall))
        return rise

    def adc_sets(self, first, count, gap=0, pattern=RANDOM, second_frame=False):
        if first < self.adc_free:
            raise CaseError(f"ADC sets at cycle {first} overlap the previous ones at {self.adc_free}")
        self.adc_ops.append((self.adc.slot_time(first), ADC, first, count, gap,
                             self.stream_index | (pattern << 32) | (int(second_frame) << 40)))
        cycle = first
        for _ in range(count):
            values = [sample(pattern, self.stream_index, c) for c in range(CHANNELS)]
            (rise0, fall0), (rise1, fall1) = set_cycles(values)
            self.stimulus.adc_cycles[cycle] = (1, rise0, fall0)
            self.stimulus.adc_cycles[cycle + 1] = (int(second_frame), rise1, fall1)
            self.stream_index += 1
            cycle += 2 + gap
        self.adc_free = cycle - gap
        return self.adc_free

    def packet(self, first, data):
        """Send `data` with its first byte sampled at cmd_clk edge `first`."""
        if first - 1 < self.cmd_free:
            raise CaseError(f"packet at edge {first} overlaps the previous one ending at {self.cmd_free}")
        if not 1 <= len(data) <= 16:
            raise CaseError("a packet op carries 1 to 16 bytes")
        padded = bytes(data) + bytes(16 - len(data))
        self.packet_ops.append((self.cmd.slot_time(first), PACKET, first, len(data),
                                int.from_bytes(padded[:8], "big"), int.from_bytes(padded[8:], "big")))
        for i, value in enumerate(data):
            self.stimulus.cmd_bytes[first + i] = value
        self.cmd_free = first + len(data)
        return self.cmd_free + 1

    def packets(self, first, packet_list):
        """Send packets back to back, one low cycle apart."""
        edge = first
        for data in packet_list:
            edge = self.packet(edge, data)
        return edge

    def stop_core(self, t):
        self.control.append((t, CORE_CLOCK, 0, 0, 0, 0))
        self.core_stopped_at = t

    def start_core(self, t):
        self.control.append((t, CORE_CLOCK, 1, 0, 0, 0))
        self.core.stops.append((self.core_stopped_at, t))
        self.core_stopped_at = None

    def sync(self, t):
        self.boundaries.append(Boundary(t, "sync"))

    def mark(self, t, figure):
        self.control.append((t, MARK, FIGURES[figure], 0, 0, 0))

    def bist_check(self, t):
        rise = self.stimulus.resets[-1].rise
        self.control.append((t, BIST_CHECK, rise, BIST_BOUND_CYCLES, 0, 0))

    def measure(self, first_line, last_line):
        self.measure_lines = (first_line, last_line)

    def first_open_edge(self):
        """First cmd_clk edge at which a packet can begin after the last reset."""
        return self.cmd_edge_after(self.stimulus.resets[-1].rise) + 5

    def run_models(self, end):
        saved = self.stimulus.end, list(self.core.stops)
        self.stimulus.end = end
        if self.core_stopped_at is not None:
            self.core.stops.append((self.core_stopped_at, 1 << 62))
        try:
            return {timing.name: Chip(self.stimulus, timing).run() for timing in TIMINGS}
        except ModelError as error:
            raise CaseError(f"{self.name}: {error}") from error
        finally:
            self.stimulus.end, self.core.stops = saved[0], saved[1]

    def settle(self, after, horizon=200_000_000):
        """A time after `after` by which every frame owed so far has come out."""
        runs = self.run_models(after + horizon)
        last = max((f.time for frames in runs.values() for f in frames), default=0)
        return max(after, last + self.core_cycles(SYNC_MARGIN_CYCLES))

    def frames_so_far(self, horizon):
        return self.run_models(horizon)["fast"]

    def end(self, t):
        self.boundaries.append(Boundary(t, "sync"))
        self.stimulus.end = t
        self.end_time = t

    # Expected frames

    def build(self):
        if self.core_stopped_at is not None:
            self.core.stops.append((self.core_stopped_at, 1 << 62))
        runs = {}
        for timing in TIMINGS:
            try:
                runs[timing.name] = Chip(self.stimulus, timing).run()
            except ModelError as error:
                raise CaseError(f"{self.name}: {error} (under {timing.name} timing)") from error
        reference = runs["fast"]
        slow = runs["slow"]
        margin = self.core_cycles(SYNC_MARGIN_CYCLES)
        resets = self.stimulus.resets
        segments = []
        start = 0
        for number, boundary in enumerate(self.boundaries):
            fast_frames = [f for f in reference if start <= f.time < boundary.time]
            slow_frames = [f for f in slow if start <= f.time < boundary.time]
            keys_fast = [(f.kind, f.y, f.depth) for f in fast_frames]
            keys_slow = [(f.kind, f.y, f.depth) for f in slow_frames]
            if boundary.kind == "sync":
                if keys_fast != keys_slow:
                    raise CaseError(f"{self.name}: segment {number} differs between timings "
                                    f"({len(keys_fast)} against {len(keys_slow)} frames)")
                late = [f for f in slow_frames if f.time > boundary.time - margin]
                if late:
                    raise CaseError(f"{self.name}: segment {number} still has frames near its sync at "
                                    f"{boundary.time} ps (last at {late[-1].time} ps)")
            elif keys_slow != keys_fast[:len(keys_slow)]:
                raise CaseError(f"{self.name}: segment {number} is not cut cleanly by its reset")
            bist = [i for i in self.bist_periods if start <= resets[i].fall < boundary.time]
            segments.append((boundary, fast_frames, bool(bist)))
            start = boundary.time
        self.segments = segments
        return segments

    def expect_lines(self):
        lines = []
        measure_first = measure_last = None
        if self.measure_lines:
            samples = [f for _, frames, _ in self.segments for f in frames if f.kind == "sample"]
            first_line, last_line = self.measure_lines
            measure_first = next(f for f in samples if f.line == first_line)
            measure_last = [f for f in samples if f.line == last_line][-1]
        for number, (boundary, frames, bist) in enumerate(self.segments):
            if bist:
                lines.append(f"{REPEAT} {1 << 12:05x} {number} -1 -1 0")
            for f in frames:
                flags = (1 if f is measure_first else 0) | (2 if f is measure_last else 0)
                if f.kind == "sample":
                    lines.append(f"{SAMPLE} {to_unsigned(f.y, 20):05x} {number} {f.line} {f.depth} {flags}")
                else:
                    lines.append(f"{MARKER} 00000 {number} {f.line} -1 {flags}")
            lines.append(f"{SEGMENT_END} 00000 {number} -1 -1 {1 if boundary.kind == 'cut' else 0}")
        return lines

    def op_lines(self):
        lines = [f"{CLOCK} 0 0 {self.core.half} {self.core.start} 0",
                 f"{CLOCK} 0 1 {self.adc.half} {self.adc.start} 0",
                 f"{CLOCK} 0 2 {self.cmd.half} {self.cmd.start} 0"]
        control = list(self.control)
        for number, boundary in enumerate(self.boundaries[:-1]):
            kind = CUT if boundary.kind == "cut" else SYNC
            control.append((boundary.time - 1, kind, number, 0, 0, 0))
        control.append((self.end_time, END, len(self.boundaries) - 1, 0, 0, 0))
        ops = sorted(control, key=lambda op: op[0]) + self.adc_ops + self.packet_ops
        for time, code, a, b, c, d in ops:
            lines.append(f"{code} {time} {a} {b} {c:x} {d:x}")
        return lines

    def write(self, directory, generator):
        self.build()
        directory = Path(directory)
        directory.mkdir(parents=True, exist_ok=True)
        header = f"// Generated by {generator} from the reference model; do not edit."
        ops = directory / f"{self.name}.ops"
        ops.write_text("\n".join([header, "// opcode time_ps a b c d"] + self.op_lines()) + "\n")
        expect = directory / f"{self.name}.expect"
        expect.write_text("\n".join([header, "// kind value segment line depth flags"]
                                    + self.expect_lines()) + "\n")
        frames = sum(len(f) for _, f, _ in self.segments)
        return frames
