#!/usr/bin/env python3
# Bench cases of the 130 MHz grade

import argparse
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


def write_case(builder, generator, name, out):
    """Build one case, write its files to `out` and run its own checks."""
    if name == "workload":
        release_end = builder.CaseBuilder.end

        def end_after_stall(case, t):
            release_end(case, command_stall(case, generator, t))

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
