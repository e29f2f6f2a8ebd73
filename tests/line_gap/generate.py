#!/usr/bin/env python3
# Line boundary case generator

import argparse
import shutil
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import TIMINGS, Chip, beam  # noqa: E402
from tests.case_builder import ADC_HALF_PS, CLOCK, CaseBuilder, CaseError  # noqa: E402

CASE_DIR = Path(__file__).resolve().parent
GENERATOR = "tests/line_gap/generate.py"
NAME = "line_gap"
US = 1_000_000
SET_PS = 4 * ADC_HALF_PS

# Lines
LENGTH = 64
LARGEST = 63
INITIAL_DELAY = 31
SWING = 16
LAG = 300
SETS_BEFORE = 700
STRETCH_LINES = 20
STRETCH_LINES_MAX = 60
READBACK_LARGEST = 40

# Line starts and single writes, in core cycles
START_LEAD_MIN = 160

# Send each line start as late as the rule allows, with a small margin. A chip
# that loses frames then falls about 20 frames behind the model before a start
# finds the line before it still pending and is dropped.
START_LEAD = 165
OUTPUT_CYCLES = 9
OFFSETS = range(0, 41)
FOCUS = range(13, 22)
SWEEP_LINES_MAX = 80
WRITE_CHANNEL = 1
WRITE_WORD = 28
FULL_RATE_EDGES = 8


# Tables

def channel_table(table_set, channel, header, entries):
    words = [header] + beam.list_words(entries)
    return [beam.table_write(table_set, channel, word, value) for word, value in enumerate(words)]


def swing_entries():
    """A step at every depth, SWING up and SWING down in turn, then the end."""
    entries = [beam.entry(depth, depth // SWING % 2) for depth in range(LENGTH)]
    return entries + [beam.entry(LENGTH, 0)]


def running_tables():
    packets = []
    for channel in range(beam.CHANNELS):
        header = beam.header_word(INITIAL_DELAY, 0, 1023 - 41 * channel)
        packets += channel_table(0, channel, header, swing_entries())
    return packets


def readback_tables():
    """Set 1, one table SRAM after the other so that every SRAM sees writes."""
    words = []
    for channel in range(beam.CHANNELS):
        header = beam.header_word((5 * channel) % 30, channel % 5, 400 + 37 * channel)
        entries = [beam.entry(2 * i + channel % 2, i % 2) for i in range(10)] + [beam.end_marker()]
        words.append(channel_table(1, channel, header, entries))
    return [words[4 * sram + slot][word] for word in range(len(words[0]))
            for slot in range(4) for sram in range(4)]


def filler(number):
    data = (0xA5A5A5A5 if number % 2 else 0x5A5A5A5A) ^ number
    return beam.table_write(1, 4 * (number % 4) + number // 4 % 4, 40 + number % 20, data)


def registers():
    return [beam.register_write(beam.LINE_LENGTH_ADDRESS, LENGTH),
            beam.register_write(beam.CHANNEL_MASK_ADDRESS, 0xFFFF)]


# Case

class Builder(CaseBuilder):
    def op_lines(self):
        """Operations with each clock's start in hex, as the bench reads it.

        The bench reads the clock starts as hex while the builder writes them
        in decimal, which would start core_clk at 12.288 ns instead of 3 ns
        and shift the packets against the lines.
        """
        lines = super().op_lines()
        clocks = (self.core, self.adc, self.cmd)
        lines[:3] = [f"{CLOCK} 0 {number} {clock.half} {clock.start:x} 0" for number, clock in enumerate(clocks)]
        return lines


class LineGapCase:
    def __init__(self):
        self.case = Builder(NAME)
        self.period = self.case.core.period
        self.frame = 4 * self.period
        self.line_period = LENGTH * self.frame
        self.starts = {}
        self.writes = {}
        self.stretch = {}
        self.fillers = 0

    def written_at(self, t):
        return (t - self.first_done) // SET_PS + 1

    def take_edge(self, effect, timing):
        """Core edge at which the core takes a packet whose last byte is sampled at `effect`."""
        core = self.case.core
        return core.slot_time(core.first_slot_after(effect + timing.packet_delay * self.period - 1))

    # Times of the lines behind the anchor, which run back to back

    def first_sample(self, line, name):
        return self.anchor_last[name] + (line - 1) * self.line_period + self.frame

    def leave(self, line, name):
        """When the first half of `line`'s last sample leaves the chip, OUTPUT_CYCLES after its frame."""
        return self.anchor_last[name] + line * self.line_period + OUTPUT_CYCLES * self.period

    def leads(self, line, effect):
        """Core cycles from the last byte of a line start to the leave of the running line."""
        return {t.name: (self.leave(line - 1, t.name) - effect) // self.period for t in TIMINGS}

    def offsets(self, line, effect):
        """Core cycles from the take of a write to the leave of `line`'s last sample."""
        return {t.name: (self.leave(line, t.name) - self.take_edge(effect, t)) // self.period for t in TIMINGS}

    # Packets

    def start_edge(self, line):
        """First edge of the latest line start that keeps START_LEAD under every timing."""
        case = self.case
        latest = min(self.leave(line - 1, t.name) for t in TIMINGS) - START_LEAD * self.period
        edge = case.cmd.first_slot_after(latest) - 1 - 4
        effect = case.cmd.slot_time(edge + 4)
        if line > 1 and any(self.take_edge(effect, t) <= self.first_sample(line - 1, t.name) for t in TIMINGS):
            raise CaseError(f"the start of line {line} comes before line {line - 1} begins")
        return edge

    def send_start(self, line, table_set=0, largest=LARGEST):
        case = self.case
        edge = self.start_edge(line)
        base = self.written_at(max(self.first_sample(line, t.name) for t in TIMINGS)) - 1 - LAG
        case.packet(edge, beam.line_start(table_set, largest, base % beam.SET_MODULUS))
        self.starts[line] = self.leads(line, case.cmd.slot_time(edge + 4))

    def send_write(self, line, wanted):
        """One write to set 1, taken at the wanted offsets before line's last sample leaves."""
        case = self.case

        def rank(edge):
            offsets = self.offsets(line, case.cmd.slot_time(edge + 6))
            gained = sum(item in wanted for item in offsets.items())
            distance = min((abs(offset - other) for name, offset in offsets.items()
                            for (wanted_name, other) in wanted if wanted_name == name), default=0)
            return gained, -distance, offsets["fast"]

        # Try every edge from the line start on to past the end of the line
        candidates = []
        edge = case.cmd_free + 1
        while min(self.offsets(line, case.cmd.slot_time(edge + 6)).values()) >= min(OFFSETS) - 8:
            candidates.append(edge)
            edge += 1
        edge = max(candidates, key=rank)
        offsets = self.offsets(line, case.cmd.slot_time(edge + 6))
        case.packet(edge, beam.table_write(1, WRITE_CHANNEL, WRITE_WORD, 0x0F0F0000 | line))
        wanted -= set(offsets.items())
        self.writes[line] = offsets
        print(f"generate: boundary {line}-{line + 1}: write taken {offsets['fast']} (fast) and "
              f"{offsets['slow']} (slow) core cycles before line {line}'s last sample leaves", flush=True)

    def train_gain(self, line, gap, wanted):
        """Wanted offsets that a train of writes put off by `gap` edges covers."""
        edge = self.case.cmd_free + 1 + gap
        covered = set()
        while True:
            offsets = self.offsets(line, self.case.cmd.slot_time(edge + 6))
            if max(offsets.values()) < min(OFFSETS):
                return len(covered & wanted)
            covered |= set(offsets.items())
            edge += FULL_RATE_EDGES

    def build(self):
        case = self.case

        # Load set 0 and the registers
        edge = case.packets(case.first_open_edge(), running_tables() + registers())
        loaded = case.cmd.slot_time(edge)

        # Stream sets from the first allowed cycle to past the end
        first_cycle = case.adc_free
        self.first_done = case.adc.slot_time(first_cycle + 2)
        stream_end = loaded + (SWEEP_LINES_MAX + STRETCH_LINES_MAX + 4) * self.line_period + 20 * US
        case.adc_sets(first_cycle, (stream_end - case.adc.slot_time(first_cycle)) // SET_PS)
        if self.written_at(loaded) <= SETS_BEFORE:
            raise CaseError(f"only {self.written_at(loaded)} sets are written when the tables are loaded")

        # Anchor line, which waits for its set at every depth. The lines
        # behind it then run at the same frames under every timing, but for
        # the set pointer's latency.
        effect = case.cmd.slot_time(edge + 4)
        anchor_base = self.written_at(effect) - 1 - 4
        case.packet(edge, beam.line_start(0, LARGEST, anchor_base % beam.SET_MODULUS))
        runs = case.run_models(effect + 20 * US)
        self.anchor_last = {}
        for timing in TIMINGS:
            anchor = [f for f in runs[timing.name] if f.line == 0 and f.kind == "sample"]
            for sample in anchor:
                needed = anchor_base + sample.depth + LARGEST
                visible = self.first_done + needed * SET_PS + timing.set_delay * self.period
                if not visible <= sample.time < visible + self.frame:
                    raise CaseError(f"the anchor line does not wait for set {needed} under {timing.name} timing")
            self.anchor_last[timing.name] = anchor[-1].time
        print(f"generate: anchor line ends at {self.anchor_last['fast'] / US:.3f} us (fast) and "
              f"{self.anchor_last['slow'] / US:.3f} us (slow)", flush=True)

        # Sweep one write over the end of each line
        wanted = {(t.name, offset) for t in TIMINGS for offset in OFFSETS}
        self.send_start(1)
        line = 1
        while wanted:
            if line > SWEEP_LINES_MAX:
                raise CaseError(f"{len(wanted)} offsets still lack a write after {SWEEP_LINES_MAX} lines")
            self.send_start(line + 1)
            self.send_write(line, wanted)
            line += 1

        # Stream writes at the port's full rate over the next lines. Each
        # train starts up to seven edges behind its line start, chosen so
        # that the trains cross the line ends at every offset.
        stream = readback_tables()
        wanted = {("fast", offset) for offset in OFFSETS}
        while wanted or len(self.stretch) < STRETCH_LINES:
            if len(self.stretch) == STRETCH_LINES_MAX:
                raise CaseError(f"{len(wanted)} offsets still lack a write after {STRETCH_LINES_MAX} lines")
            self.send_start(line + 1)
            gap = max(range(FULL_RATE_EDGES), key=lambda gap: (self.train_gain(line, gap, wanted), -gap))
            following = self.start_edge(line + 2)
            edge = case.cmd_free + 1 + gap
            train = []
            while edge + FULL_RATE_EDGES <= following:
                if stream:
                    packet = stream.pop(0)
                else:
                    packet = filler(self.fillers)
                    self.fillers += 1
                train.append(edge)
                edge = case.packet(edge, packet)
            near = [o for o in (self.offsets(line, case.cmd.slot_time(e + 6)) for e in train)
                    if min(OFFSETS) <= max(o.values()) and min(o.values()) <= max(OFFSETS)]
            for offsets in near:
                wanted -= set(offsets.items())
            self.stretch[line] = (train, near)
            taken = ", ".join(f"{o['fast']} (fast) and {o['slow']} (slow)" for o in near)
            print(f"generate: boundary {line}-{line + 1}: {len(train)} writes at the full rate from {gap} edges "
                  f"after the line start, taken {taken} core cycles before line {line}'s last sample leaves",
                  flush=True)
            line += 1
        if stream:
            raise CaseError(f"{len(stream)} writes of set 1 do not fit the stretch")
        self.last = line

        # Read set 1 back through one line behind the last measured one
        self.send_start(self.last + 1, table_set=1, largest=READBACK_LARGEST)
        case.measure(1, self.last)
        end = case.settle(self.leave(self.last + 1, "slow"), horizon=20 * US)
        case.end(end)
        return case

    # Items

    def verify(self):
        """Stop unless the case holds every item under every timing."""
        case = self.case
        lines = range(1, self.last + 1)

        # Every channel of set 0 steps at every depth
        words = {}
        for packet in running_tables():
            address = (packet[1] << 8) | packet[2]
            words.setdefault(address >> 6 & 0xF, []).append(int.from_bytes(packet[3:7], "big"))
        for channel in range(beam.CHANNELS):
            halves = [half for value in words[channel][1:] for half in (value & 0xFFFF, value >> 16)]
            depths = [beam.decode_entry(half)[0] for half in halves]
            if depths[:LENGTH + 1] != list(range(LENGTH + 1)) or len(halves) != LENGTH + 2:
                raise CaseError(f"channel {channel} of set 0 does not step at every depth")
        print(f"generate: item steps: every channel of set 0 steps at each of the {LENGTH} depths, "
              f"the end alone in list word {len(words[0]) - 1}")

        # Back to back under every timing, nothing dropped
        for timing in TIMINGS:
            chip = Chip(case.stimulus, timing)
            frames = chip.run()
            measured = [f for f in frames if f.line in lines]
            expected = [(self.first_sample(line, timing.name) + depth * self.frame, line, depth)
                        for line in lines for depth in range(LENGTH)]
            if [(f.time, f.line, f.depth) for f in measured] != expected:
                raise CaseError(f"lines 1 to {self.last} are not back to back under {timing.name} timing")
            readback = [f for f in frames if f.line == self.last + 1 and f.kind == "sample"]
            if len(readback) != LENGTH:
                raise CaseError(f"the set 1 line gives {len(readback)} samples under {timing.name} timing")
            drops = [message for _, message in chip.log if "dropped" in message]
            if drops:
                raise CaseError(f"{drops[0]} under {timing.name} timing")
        print(f"generate: item back to back: lines 1 to {self.last} give {len(lines) * LENGTH} samples "
              f"without an idle frame under both timings, and the set 1 line reads {LENGTH} depths")

        # Line starts early
        leads = {t.name: [self.starts[line][t.name] for line in range(1, self.last + 2)] for t in TIMINGS}
        if min(min(values) for values in leads.values()) < START_LEAD_MIN:
            raise CaseError(f"a line start ends less than {START_LEAD_MIN} core cycles before the running "
                            "line's last sample leaves")
        print(f"generate: item starts: each line start ends {min(leads['fast'])} to {max(leads['fast'])} "
              f"(fast) and {min(leads['slow'])} to {max(leads['slow'])} (slow) core cycles before the "
              "running line's last sample leaves")

        # Single writes at every offset
        for timing in TIMINGS:
            taken = {offsets[timing.name] for offsets in self.writes.values()}
            missing = sorted(set(OFFSETS) - taken)
            if missing:
                raise CaseError(f"no single write is taken {missing[0]} core cycles before a line's last "
                                f"sample leaves under {timing.name} timing")
        focus = sorted(line for line, offsets in self.writes.items()
                       if any(offset in FOCUS for offset in offsets.values()))
        print(f"generate: item single writes: over {len(self.writes)} boundaries, taken at every offset "
              f"from {max(OFFSETS)} to {min(OFFSETS)} core cycles under both timings, "
              f"{min(FOCUS)} to {max(FOCUS)} at {len(focus)} of them")

        # Writes at the full rate across the stretch's boundaries
        for line, (train, near) in self.stretch.items():
            if not near or any(b - a != FULL_RATE_EDGES for a, b in zip(train, train[1:])):
                raise CaseError(f"the writes over the end of line {line} are not at the full rate")
        taken = {o["fast"] for _, near in self.stretch.values() for o in near}
        if not set(OFFSETS) <= taken:
            raise CaseError("the full-rate writes miss an offset under the fast timing")
        writes = sum(len(train) for train, _ in self.stretch.values())
        print(f"generate: item full rate: {writes} writes over {len(self.stretch)} boundaries, one every "
              f"{FULL_RATE_EDGES} cmd_clk cycles between line starts, taken at every offset from "
              f"{max(OFFSETS)} to {min(OFFSETS)} core cycles under the fast timing")


def main():
    parser = argparse.ArgumentParser(description="Write the line boundary case and its expected frames.")
    parser.add_argument("--out", type=Path, default=CASE_DIR)
    parser.add_argument("--check", action="store_true", help="compare with the committed case instead")
    arguments = parser.parse_args()
    out = Path(tempfile.mkdtemp()) if arguments.check else arguments.out

    # Build and write the case
    try:
        generated = LineGapCase()
        case = generated.build()
        frames = case.write(out, GENERATOR)
        generated.verify()
    except CaseError as error:
        print(f"generate: {NAME} FAILED: {error}")
        return 1
    print(f"generate: {NAME}: {frames} expected frames, {len(case.packet_ops)} packets, ends at "
          f"{case.end_time / US:.1f} us")
    if not arguments.check:
        return 0

    # Compare with the committed files
    failed = False
    for suffix in (".ops", ".expect"):
        committed = CASE_DIR / f"{NAME}{suffix}"
        if not committed.is_file() or committed.read_text() != (out / f"{NAME}{suffix}").read_text():
            print(f"generate: {NAME}{suffix} FAILED: differs from {committed}")
            failed = True
        else:
            print(f"generate: {NAME}{suffix} matches the committed file")
    shutil.rmtree(out)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
