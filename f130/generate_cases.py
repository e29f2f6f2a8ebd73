#!/usr/bin/env python3
# Bench cases of the 130 MHz grade

import argparse
import dataclasses
import importlib
import shutil
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES_DIR = ROOT / "f130" / "cases"
SOURCE_DIR = ROOT / "build" / "f130" / "src"
GENERATOR = "f130/generate_cases.py"
US = 1_000_000
NS = 1_000

# Half periods of core_clk (7.692 ns) and adc_clk (18.518 ns), in ps
CORE_HALF_PS = 3846
ADC_HALF_PS = 9259

CASE_NAMES = ["workload", "mbist"]

# Command FIFO: 8 entries behind 4-bit Gray pointers. The workload's stall
# begins at a read count of 11, whose Gray code has its top bit set and at
# which a lost top bit of the synchronized read pointer would read one packet
# in flight as a full FIFO.
FIFO_POINTER_RANGE = 16
STALL_READ_COUNT = 11
KEPT_FILES = {"README.rst"}


def release_generator(source):
    """The copy's case generator, with the grade's clocks set in it and its builder."""
    source = source.resolve()
    if not (source / "tests" / "generate_cases.py").is_file():
        raise SystemExit(f"generate: {source} holds no tests/generate_cases.py; run make f130-source first")
    sys.path.insert(0, str(source))
    builder = importlib.import_module("tests.case_builder")
    generator = importlib.import_module("tests.generate_cases")
    for module in (builder, generator, importlib.import_module("model")):
        if not Path(module.__file__).resolve().is_relative_to(source):
            raise SystemExit(f"generate: {module.__name__} was read from {module.__file__}, not from {source}")

    # The builder reads the half periods when a case starts, the generator
    # derived its set period from them when it was imported.
    builder.CORE_HALF_PS = CORE_HALF_PS
    builder.ADC_HALF_PS = ADC_HALF_PS
    generator.ADC_HALF_PS = ADC_HALF_PS
    generator.SET_PS = 4 * ADC_HALF_PS
    return builder, generator


def command_stall(case, generator, t):
    """Append the workload's command stall after time t and return its end.

    Packets are padded until the command FIFO's read count is 11 (modulo 16),
    then core_clk stops while a length write and a line start arrive, so
    that the line start is pushed with one packet in flight. The line reads
    sets that the stream has already written. Release 1.4's cases never push
    with a packet in flight (the chip testbench notes, section Mutant
    survivors, mutant 17)."""
    beam = generator.beam
    length, largest, lag = 16, 40, 60
    edge = generator.edge_at(case, t)
    for _ in range((STALL_READ_COUNT - len(case.packet_ops)) % FIFO_POINTER_RANGE):
        edge = case.packet(edge, generator.length_write(length))
    stop = case.cmd.slot_time(edge) + 2 * US
    case.stop_core(stop)
    edge = generator.edge_at(case, stop + 100_000)
    edge = case.packet(edge, generator.length_write(length))
    (_, _, first_cycle, count, _, _), = case.adc_ops
    first_done = case.adc.slot_time(first_cycle + 2)
    written = min((case.cmd.slot_time(edge) - first_done) // generator.SET_PS + 1, count)
    edge = case.packet(edge, beam.line_start(1, largest, (written - 1 - lag) % beam.SET_MODULUS))
    start = case.cmd.slot_time(edge) + 1 * US
    case.start_core(start)
    return case.settle(start, horizon=20 * US)


def line_starts(case, beam):
    """Line starts sent so far, which is the number the model gives the next one."""
    return sum(1 for op in case.packet_ops if op[4] >> 56 == beam.LINE_START)


def table_write_burst(case, generator, t):
    """Append the copy's table write burst behind a pending line after time t and return its end.

    After a reset, line A runs on short lists of set 0 with line B pending
    behind it. Once B's reads are due and A has passed its lists, 16 table
    writes to set 1 arrive at the port's full rate, and line C reads every
    word of them after B. The item, its sizes and its values are those of the
    copy's output_shift case."""
    beam = generator.beam
    edge_at = generator.edge_at
    length_write = generator.length_write

    def after_begin(edge, line):
        runs = case.run_models(case.cmd.slot_time(edge) + 40 * US)
        begin = max(min(f.time for f in frames if f.line == line) for frames in runs.values())
        return max(edge, edge_at(case, begin))

    # Reset, then load set 0 and start A with B behind it
    case.sync(t)
    rise = case.reset(t + 100 * NS, t + 300 * NS)
    case.adc_sets(case.adc_free, generator.HOLD_SETS)
    load = generator.short_tables(0) + [length_write(generator.HOLD_LONG_LENGTH)]
    edge = case.packets(edge_at(case, rise), load)
    long_line = line_starts(case, beam)
    edge = case.packet(edge, beam.line_start(0, 8, 0))
    edge = case.packet(edge, length_write(generator.HOLD_PENDING_LENGTH))
    pending_line = line_starts(case, beam)
    edge = case.packet(after_begin(edge, long_line), beam.line_start(0, 8, 40))

    # Write C's registers ahead of the burst, so that only table writes can be lost
    check_mask = sum(1 << channel for channel in generator.HOLD_CHANNELS)
    edge = case.packets(edge, [length_write(generator.HOLD_CHECK_LENGTH), generator.mask_write(check_mask)])

    # Send the burst once B's reads are due under the slow timing and A is
    # past its lists, a header to each table SRAM first. Every new step
    # raises the delay, because a lowering one would take the old header's
    # delay of 0 below zero when the header write is lost.
    chips = case.run_chips(case.cmd.slot_time(edge) + 40 * US)
    quiet = max(max(chip.lines[pending_line].ready,
                    next(f.time for f in chip.frames
                         if f.line == long_line and f.depth == generator.HOLD_LIST_DEPTHS))
                for chip in chips.values())
    headers = [(channel, 0, beam.header_word(3 + 2 * i, i, 200 + 97 * i))
               for i, channel in enumerate(generator.HOLD_CHANNELS)]
    first_words = [(channel, 1, beam.list_words([beam.entry(5 + 3 * i, 0)])[0])
                   for i, channel in enumerate(generator.HOLD_CHANNELS)]
    burst = []
    edge = edge_at(case, quiet)
    for channel, word, value in headers + first_words:
        burst.append((edge, channel, word))
        edge = case.packet(edge, beam.table_write(1, channel, word, value))

    # Start C on the written channels of set 1 after B
    check_line = line_starts(case, beam)
    edge = case.packet(after_begin(edge, pending_line), beam.line_start(1, 20, 100))
    case.checks.append(lambda segments: burst_coverage(case, generator, burst, long_line, check_line))
    return case.settle(case.cmd.slot_time(edge))


def burst_coverage(case, generator, burst, long_line, check_line):
    """Check that the burst meets an idle port behind the pending line and that
    C changes when any one of its writes is lost."""
    beam = generator.beam
    pending_line = long_line + 1
    chips = case.run_chips(case.end_time)
    period = case.core.period
    write_bytes = beam.PACKET_BYTES[beam.TABLE_WRITE]
    sent = [case.cmd.slot_time(first + write_bytes - 1) for first, _, _ in burst]
    srams = [beam.table_location(1, channel, word)[0] for _, channel, word in burst]
    round_end = max(srams.index(sram) for sram in range(beam.TABLE_SRAMS)) + 1
    failures = []

    def us(time):
        return f"{time / US:.3f} us"

    # Time the burst against A and B under each timing
    for name, chip in chips.items():
        long_frames = [f for f in chip.frames if f.line == long_line]
        waiting = chip.lines[pending_line]
        taken = waiting.ready - chip.timing.prefetch * period
        spent = next(f.time for f in long_frames if f.depth == generator.HOLD_LIST_DEPTHS)
        last = long_frames[-1].time
        following = sum(1 for time in sent[round_end:] if time < last)
        done = [time + chip.timing.packet_delay * period for time in sent]
        print(f"generate: workload: write burst, {name} timing: line {long_line} runs from "
              f"{us(long_frames[0].time)} to {us(last)}, depth {generator.HOLD_LIST_DEPTHS} at {us(spent)}, "
              f"line {pending_line} is taken at {us(taken)}, has its reads due by {us(waiting.ready)} "
              f"and begins at {us(waiting.decided)}")
        print(f"generate: workload: write burst, {name} timing: {len(sent)} writes sent from "
              f"{us(sent[0])} to {us(sent[-1])}, the last taken {us(last - done[-1])} before line "
              f"{long_line}'s last sample, {following} sent after the first {round_end} and before it")
        if (sent[0] <= max(waiting.ready, spent) or done[-1] >= last
                or following < generator.HOLD_FOLLOWING_WRITES):
            failures.append(f"a burst that meets an idle port while line {pending_line} is pending "
                            f"under {name} timing")
        reader = [f for f in chip.frames if f.line == check_line and f.kind == "sample"]
        if len(reader) != generator.HOLD_CHECK_LENGTH:
            failures.append(f"line {check_line} of {generator.HOLD_CHECK_LENGTH} samples under {name} timing")

    # Drop each write in turn and compare C under the fast timing
    def check_samples(stimulus):
        try:
            frames = generator.Chip(stimulus, generator.FAST).run()
        except beam.ModelError as error:
            return str(error)
        return [f.y for f in frames if f.line == check_line]

    expected = check_samples(case.stimulus)
    unchanged = []
    for first, channel, word in burst:
        kept = {e: value for e, value in case.stimulus.cmd_bytes.items() if not first <= e < first + write_bytes}
        result = check_samples(dataclasses.replace(case.stimulus, cmd_bytes=kept))
        if isinstance(result, str):
            unchanged.append(f"channel {channel} word {word} ({result})")
        elif result == expected:
            unchanged.append(f"channel {channel} word {word} (same samples)")
    first_srams = ", ".join(str(sram) for sram in srams[:round_end])
    print(f"generate: workload: write burst: {len(burst)} writes to set 1, the first {round_end} to table "
          f"SRAMs {first_srams}, line {check_line} changes without any one of them: "
          f"{'no, ' + ', '.join(unchanged) if unchanged else 'yes'}")
    if round_end != beam.TABLE_SRAMS:
        failures.append("a first write to each table SRAM")
    if unchanged:
        failures.append(f"a line {check_line} that reads every written word")
    if failures:
        raise generator.CaseError("workload: the case misses " + "; ".join(failures))


def write_case(builder, generator, name, out):
    """Build one case, write its files to `out` and run its own checks."""
    if name == "workload":
        release_end = builder.CaseBuilder.end

        def end_after_stall(case, t):
            t = command_stall(case, generator, t)
            release_end(case, table_write_burst(case, generator, t))

        builder.CaseBuilder.end = end_after_stall
        try:
            case = generator.CASES[name]()
        finally:
            builder.CaseBuilder.end = release_end
    else:
        case = generator.CASES[name]()
    frames = case.write(out, GENERATOR)
    for check in case.checks:
        check(case.segments)
    if (case.core.half, case.adc.half) != (CORE_HALF_PS, ADC_HALF_PS):
        raise builder.CaseError(f"{name}: built with half periods of {case.core.half} and {case.adc.half} ps")
    return case, frames


def compare(name, out):
    """Names of the files of `name` that differ from the committed ones."""
    differing = []
    for suffix in (".ops", ".expect"):
        committed = CASES_DIR / f"{name}{suffix}"
        if not committed.is_file() or committed.read_text() != (out / f"{name}{suffix}").read_text():
            differing.append(committed.relative_to(ROOT).as_posix())
    return differing


def main():
    parser = argparse.ArgumentParser(description="Write the grade's bench cases at its clocks.")
    parser.add_argument("names", nargs="*", help=f"cases to write (default: {', '.join(CASE_NAMES)})")
    parser.add_argument("--source", type=Path, default=SOURCE_DIR, help="the grade's copy of the sources")
    parser.add_argument("--check", action="store_true", help="regenerate into a temporary folder and compare")
    arguments = parser.parse_args()
    names = arguments.names or CASE_NAMES
    unknown = [name for name in names if name not in CASE_NAMES]
    if unknown:
        print(f"generate: no grade case {', '.join(unknown)}; the grade has {', '.join(CASE_NAMES)}")
        return 2

    builder, generator = release_generator(arguments.source)
    print(f"generate: cases of {arguments.source} at core_clk half {CORE_HALF_PS} ps, "
          f"adc_clk half {ADC_HALF_PS} ps", flush=True)
    out = Path(tempfile.mkdtemp(prefix="f130_cases_")) if arguments.check else CASES_DIR
    failed = set()
    for name in names:
        print(f"generate: {name}", flush=True)
        try:
            case, frames = write_case(builder, generator, name, out)
        except builder.CaseError as error:
            print(f"generate: {name} FAILED: {error}", flush=True)
            failed.add(name)
            continue
        print(f"generate: {name}: {frames} expected frames, ends at {case.end_time / US:.1f} us", flush=True)

        # Compare with the committed files
        if arguments.check:
            for path in compare(name, out):
                print(f"generate: {name} FAILED: {path} differs from the generated file", flush=True)
                failed.add(name)

    # Files in the folder that no case writes are stale
    if arguments.check and not arguments.names:
        written = {f"{name}{suffix}" for name in CASE_NAMES for suffix in (".ops", ".expect")}
        for path in sorted(CASES_DIR.iterdir()):
            if path.name not in written | KEPT_FILES:
                print(f"generate: FAILED: {path.relative_to(ROOT)} is written by no case", flush=True)
                failed.add(path.name)
    if arguments.check:
        shutil.rmtree(out)
        print(f"generate: {len(names) - len(failed & set(names))} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
