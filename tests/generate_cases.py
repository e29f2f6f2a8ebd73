#!/usr/bin/env python3
# Bench case generator

import argparse
import shutil
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import SLOW, beam  # noqa: E402
from tests.case_builder import ADC_HALF_PS, EXTREME, RAMP, TOGGLE, CaseBuilder, CaseError  # noqa: E402

CASES_DIR = Path(__file__).resolve().parent / "cases"
GENERATOR = "tests/generate_cases.py"
US = 1_000_000
NS = 1_000
SET_PS = 4 * ADC_HALF_PS
WORKLOAD_CYCLE_LIMIT = 20_000


# Table contents

def channel_table(table_set, channel, initial_delay, threshold, weight, entries):
    """Table write packets of one channel: its header and its list words."""
    packets = [beam.table_write(table_set, channel, 0, beam.header_word(initial_delay, threshold, weight))]
    for word, value in enumerate(beam.list_words(entries), start=1):
        packets.append(beam.table_write(table_set, channel, word, value))
    return packets


def steps(depths):
    """Entries at `depths` with alternating flags, raising first."""
    return [beam.entry(depth, i % 2) for i, depth in enumerate(depths)]


def weights_spread():
    return [1023 - 41 * c for c in range(beam.CHANNELS)]


def tables(table_set, delays, weights=None, thresholds=None, lists=None):
    packets = []
    for c in range(beam.CHANNELS):
        weight = weights[c] if weights else weights_spread()[c]
        threshold = thresholds[c] if thresholds else 0
        entries = (list(lists[c]) if lists else []) + [beam.end_marker()]
        packets += channel_table(table_set, c, delays[c], threshold, weight, entries)
    return packets


def registers(length, mask=0xFFFF):
    return [beam.register_write(beam.LINE_LENGTH_ADDRESS, length),
            beam.register_write(beam.CHANNEL_MASK_ADDRESS, mask)]


def length_write(length):
    return beam.register_write(beam.LINE_LENGTH_ADDRESS, length)


def edge_at(case, t):
    """First cmd_clk edge at which a packet may begin after time t."""
    return max(case.cmd_edge_after(t), case.cmd_free + 1, case.first_open_edge())


def cycle_at(case, t):
    return max(case.adc_cycle_after(t), case.adc_free)


def short_tables(table_set=0, largest=8):
    """Tables whose delays stay within `largest`, with one step up and one down."""
    delays = [(3 * c) % (largest - 1) for c in range(beam.CHANNELS)]
    lists = [steps([1 + c % 3, 4 + c % 4]) for c in range(beam.CHANNELS)]
    thresholds = [c % 3 for c in range(beam.CHANNELS)]
    return tables(table_set, delays, thresholds=thresholds, lists=lists)


def settle_sync(case, t):
    t = case.settle(t)
    case.sync(t)
    return t


# Power virus

def case_workload():
    case = CaseBuilder("workload")
    lines = 32
    length = 39
    largest = 64
    lag = 200
    frame = 4 * case.core.period
    period = length * frame

    # Load set 0 with lists that raise every delay at every depth
    delays = [(7 * c) % 23 for c in range(beam.CHANNELS)]
    lists = [[beam.entry(depth, 0) for depth in range(length)] for _ in range(beam.CHANNELS)]
    load = tables(0, delays, weights=weights_spread(), lists=lists) + registers(length)
    edge = case.packets(case.first_open_edge(), load)

    # Stream toggling sets from the first allowed cycle to the end of the run
    first_cycle = case.adc_free
    stream_end = case.core_cycles(WORKLOAD_CYCLE_LIMIT)
    case.adc_sets(first_cycle, (stream_end - case.adc.slot_time(first_cycle)) // SET_PS, pattern=TOGGLE)
    first_done = case.adc.slot_time(first_cycle + 2)

    def base_at(t, lag):
        written = (t - first_done) // SET_PS + 1
        return (written - 1 - lag) % beam.SET_MODULUS

    # Send the first line and find where it begins under both timings
    edge = case.packet(edge + 2, beam.line_start(0, largest, base_at(case.cmd.slot_time(edge + 2), lag)))
    horizon = case.cmd.slot_time(edge) + 10 * US
    begins = {name: min(f.time for f in frames if f.line == 0)
              for name, frames in case.run_models(horizon).items()}

    # Send each later line start after the line before it has begun under
    # the slow timing, and early enough for its tables to be read in time
    line_edges = []
    for k in range(1, lines):
        fast_begin = begins["fast"] + (k - 1) * period
        slow_begin = begins["slow"] + (k - 1) * period
        line_edge = case.cmd_edge_after(slow_begin + frame - SLOW.packet_delay * case.core.period) - 4
        effect = case.cmd.slot_time(line_edge + 4)
        ready = effect + (SLOW.packet_delay + SLOW.prefetch) * case.core.period
        if ready > slow_begin + period - frame or effect + 2 * case.core.period > fast_begin + period:
            raise CaseError(f"workload: line {k} cannot arrive inside its window")
        line_edges.append(line_edge)

    # Fill the gaps with writes to set 1, one table SRAM after the other
    final_length = 16
    final_largest = 40
    final_delays = [(5 * c) % 30 for c in range(beam.CHANNELS)]
    final_lists = [steps([2 * i + c % 2 for i in range(7)]) for c in range(beam.CHANNELS)]
    set_one = tables(1, final_delays, weights=weights_spread()[::-1], lists=final_lists)
    words = len(set_one) // beam.CHANNELS
    streamed = [set_one[words * (4 * sram + slot) + word]
                for word in range(words) for slot in range(4) for sram in range(4)]
    gaps = [(line_edges[k] - (line_edges[k - 1] + 6 if k else edge)) // 8 for k in range(len(line_edges))]
    while len(streamed) < sum(gaps):
        n = len(streamed)
        data = (0xA5A5A5A5 if n % 2 else 0x5A5A5A5A) ^ n
        streamed.append(beam.table_write(1, 4 * (n % 4) + n // 4 % 4, 40 + n % 20, data))
    streamed_index = 0
    for line_edge in line_edges:
        while edge + 8 <= line_edge and streamed_index < len(streamed):
            edge = case.packet(edge, streamed[streamed_index])
            streamed_index += 1
        edge = case.packet(line_edge, beam.line_start(0, largest, base_at(case.cmd.slot_time(line_edge), lag)))

    # Mark the window in which every line runs back to back under either timing
    case.mark(begins["slow"] + period, "virus_start_ns")
    case.mark(begins["fast"] + lines * period, "virus_end_ns")
    case.measure(1, lines - 1)

    # Read the streamed set 1 back through one line
    edge = max(edge, edge_at(case, begins["slow"] + (lines - 1) * period + frame))
    while streamed_index < len(streamed):
        edge = case.packet(edge, streamed[streamed_index])
        streamed_index += 1
    edge = case.packet(edge, length_write(final_length))
    base = base_at(case.cmd.slot_time(edge), 60)
    edge = case.packet(edge, beam.line_start(1, final_largest, base))
    end = case.settle(case.cmd.slot_time(edge), horizon=20 * US)
    cycles = case.core.first_slot_after(end)
    if end >= stream_end:
        raise CaseError(f"workload: ends after {cycles} core cycles, the limit is {WORKLOAD_CYCLE_LIMIT}")
    case.end(end)

    # Check that the window lines are whole and back to back
    def back_to_back(segments):
        samples = [f for _, frames, _ in segments for f in frames if f.kind == "sample"]
        for name, frames in case.run_models(end).items():
            window = [f for f in frames if 1 <= f.line < lines]
            steps_ok = all(b.time - a.time == frame for a, b in zip(window, window[1:]))
            if len(window) != (lines - 1) * length or not steps_ok:
                raise CaseError(f"workload: the window lines are not back to back under {name} timing")
        print(f"generate: workload: {len(samples)} samples, {len(streamed)} table writes to set 1, "
              f"ends after {cycles} core cycles")
    case.checks.append(back_to_back)
    return case


# Memory self-test

def case_mbist():
    case = CaseBuilder("mbist", bist=True)

    # Drive both ports while the self-test runs
    rise = case.stimulus.resets[-1].rise
    case.adc_sets(case.adc_free + 3, 40, gap=2)
    edge = case.packets(case.first_open_edge(), short_tables() + registers(8))
    for base in range(4):
        edge = case.packet(edge, beam.line_start(0, 8, base))
    done = rise + 20_602 * case.core.period
    case.bist_check(done + 2 * US)

    # Return to normal operation and run one line
    fall = done + 4 * US
    case.reset(fall, fall + 200 * NS)
    case.adc_sets(case.adc_free, 40)
    edge = case.packets(case.first_open_edge(), short_tables() + registers(12))
    edge = case.packet(edge, beam.line_start(0, 8, 2))
    case.end(case.settle(case.cmd.slot_time(edge)))
    return case


# Resets

def verify_line(case, t, length=8, largest=12, lead_sets=10):
    """After a reset: a line that starts before its sets are written and waits for them."""
    cycle = cycle_at(case, t)
    case.adc_sets(cycle, lead_sets)
    edge = case.packets(edge_at(case, t), [length_write(length)])
    t_sets = case.adc.slot_time(case.adc_free)
    edge = case.packet(edge_at(case, t_sets), beam.line_start(0, largest, 0))
    t_line = case.cmd.slot_time(edge) + 1 * US
    case.adc_sets(cycle_at(case, t_line), length + largest + 8)
    return settle_sync(case, case.adc.slot_time(case.adc_free))


def case_reset_traffic():
    case = CaseBuilder("reset_traffic", reset_ps=80 * NS)

    # Access each port at its first allowed cycle after the minimum reset
    case.adc_sets(case.adc_free, 200)
    edge = case.packets(case.first_open_edge(), short_tables() + registers(24, mask=0x7FFF))
    edge = case.packet(edge, beam.line_start(0, 8, 0))
    t = settle_sync(case, case.cmd.slot_time(edge))

    # Reset while a line, a packet and the ADC stream are busy
    cycle = cycle_at(case, t)
    case.adc_sets(cycle, 60, gap=0)
    stream_end = case.adc.slot_time(case.adc_free)
    edge = case.packet(edge_at(case, stream_end - 300 * NS), beam.line_start(0, 8, 20))
    edge = case.packet(edge, beam.table_write(1, 3, 5, 0x12345678))
    frames = case.frames_so_far(stream_end + 40 * US)
    fall = [f for f in frames if f.line == 1][10].time + 3 * NS
    case.packet(max(case.cmd_edge_after(fall - 100 * NS), case.cmd_free + 1), beam.line_start(0, 8, 1))
    case.reset(fall, fall + 80 * NS)

    # Use each port at its first allowed cycle after that reset
    case.adc_sets(case.adc_free, 60)
    edge = case.packets(case.first_open_edge(), [length_write(16), beam.line_start(0, 8, 0)])
    t = settle_sync(case, case.cmd.slot_time(edge))

    # Reset an idle chip for the minimum time
    fall = t + 1 * US
    case.reset(fall, fall + 80 * NS, cut=False)
    t = verify_line(case, fall + 80 * NS)

    # Send a packet that begins inside a minimum reset and spans its release
    fall = t + 1 * US
    rise = fall + 80 * NS
    case.packet(case.cmd_edge_after(fall), beam.line_start(0, 4, 0))
    case.reset(fall, rise, cut=False)
    t = verify_line(case, rise, length=10)
    case.end(t + 1 * US)
    return case


def case_reset_crossing():
    case = CaseBuilder("reset_crossing")
    dense = tables(1, [2 + c % 5 for c in range(beam.CHANNELS)],
                   lists=[steps(range(1, 17)) for _ in range(beam.CHANNELS)])
    edge = case.packets(case.first_open_edge(), short_tables(largest=12) + dense)
    t = case.cmd.slot_time(edge)

    # Reset in each core cycle around a packet crossing into the core
    for offset in range(-9, 16):
        t = verify_line(case, t)
        cycle = cycle_at(case, t)
        case.adc_sets(cycle, 16)
        edge = case.packet(edge_at(case, case.adc.slot_time(case.adc_free)), beam.line_start(0, 12, 2))
        last_byte = case.cmd.slot_time(edge - 2)
        fall = last_byte + offset * case.core.period + 1300
        case.reset(fall, fall + 100 * NS)
        t = fall + 100 * NS

    # Reset in each core cycle of a line that refills its lists at every depth
    for offset in range(8):
        t = verify_line(case, t)
        case.adc_sets(cycle_at(case, t), 40)
        t = case.adc.slot_time(case.adc_free)
        edge = case.packets(edge_at(case, t), [length_write(20), beam.line_start(1, 8, 40)])
        frames = case.frames_so_far(case.cmd.slot_time(edge) + 20 * US)
        middle = [f for f in frames if f.time > case.cmd.slot_time(edge)][8].time
        fall = middle + offset * case.core.period + 700
        case.reset(fall, fall + 100 * NS)
        t = fall + 100 * NS

    # Reset in each core cycle after a set is written
    for offset in range(12):
        t = verify_line(case, t)
        cycle = cycle_at(case, t)
        case.adc_sets(cycle, 1)
        done = case.adc.slot_time(case.adc_free)
        fall = done + offset * case.core.period + 2100
        case.reset(fall, fall + 100 * NS, cut=False)
        t = fall + 100 * NS
    t = verify_line(case, t)
    case.end(t + 1 * US)
    return case


# Buffer window

def case_window():
    case = CaseBuilder("window")
    edge = case.packets(case.first_open_edge(), short_tables(0, largest=4) + registers(6))

    # Set 1: one channel at the largest delay and one at zero
    far_delays = [0] + [(37 * c) % 496 for c in range(1, beam.CHANNELS - 1)] + [495]
    edge = case.packets(edge, tables(1, far_delays))
    t = case.cmd.slot_time(edge)

    def pause_line(t, sets, line_start):
        """Write `sets` sets, pause, then send one line start."""
        nonlocal edge
        if sets:
            case.adc_sets(cycle_at(case, t), sets)
            t = case.adc.slot_time(case.adc_free) + 1 * US
        edge = case.packet(edge_at(case, t), line_start)
        return settle_sync(case, case.cmd.slot_time(edge))

    # Bases around set 0 with 100 sets written
    t = pause_line(t, 100, beam.line_start(0, 4, 0))
    t = pause_line(t, 0, beam.line_start(0, 4, 0xFFFF))
    t = pause_line(t, 0, beam.line_start(0, 4, 90))
    t = pause_line(t, 0, beam.line_start(0, 4, 99))

    # Lags of 495 and 496 with 700 sets written
    t = pause_line(t, 600, beam.line_start(0, 4, 699 - 496))
    t = pause_line(t, 0, beam.line_start(0, 4, 699 - 495))
    t = pause_line(t, 0, beam.line_start(0, 4, (699 - 32767) % beam.SET_MODULUS))

    # Largest delays of 495 and 496
    t = pause_line(t, 0, beam.line_start(1, 496, 699 - 495))
    t = pause_line(t, 0, beam.line_start(1, 495, 699 - 495))
    case.adc_sets(cycle_at(case, t), 20, gap=3)
    t = settle_sync(case, case.adc.slot_time(case.adc_free))

    # A base ahead of the writer waits for its sets
    written = 700 + 20
    t = pause_line(t, 0, beam.line_start(0, 4, written + 12))
    case.adc_sets(cycle_at(case, t), 40)
    t = settle_sync(case, case.adc.slot_time(case.adc_free))

    # Lags of 495 and 496 once bit 14 of the set count is set
    written += 40
    newest = (1 << 14) + 40
    t = pause_line(t, newest + 1 - written, beam.line_start(0, 4, newest - 496))
    t = pause_line(t, 0, beam.line_start(0, 4, newest - 495))
    case.end(t + 1 * US)
    return case


# Line start phases

def case_phases():
    case = CaseBuilder("phases")
    length = 16
    largest = 20
    edge = case.packets(case.first_open_edge(), short_tables(0, largest=largest) + registers(length))
    first_cycle = cycle_at(case, case.cmd.slot_time(edge) - 10 * US)
    case.adc_sets(first_cycle, 700)
    t = case.cmd.slot_time(edge) + 1 * US
    base = (t - case.adc.slot_time(first_cycle + 2)) // SET_PS - 30

    # Send one line start at ten phases of cmd_clk against the sets
    edge = edge_at(case, t)
    starts = []
    for _ in range(10):
        starts.append(case.cmd.slot_time(edge))
        case.packet(edge, beam.line_start(0, largest, base))
        edge += 41
    t = settle_sync(case, case.cmd.slot_time(edge))
    case.end(t + 1 * US)

    # Check that every line gives the same samples
    def same_lines(segments):
        samples = {}
        for _, frames, _ in segments:
            for f in frames:
                samples.setdefault(f.line, []).append((f.kind, f.y))
        if len(samples) != 10 or len({tuple(v) for v in samples.values()}) != 1:
            raise CaseError("phases: the ten lines differ")
        phases = sorted(((s - first_cycle * case.adc.period - case.adc.start) % SET_PS) / SET_PS
                        for s in starts)
        print(f"generate: phases: line starts at set phases {', '.join(f'{p:.2f}' for p in phases)}")
    case.checks.append(same_lines)
    return case


# Delay tables

def case_tables():
    case = CaseBuilder("tables")
    largest = 70
    length = 180

    # Set 0: a full 125-step list, a list without end marker and assorted ends
    delays = [5 + (c % 4) for c in range(beam.CHANNELS)]
    lists = [steps([1 + c % 3, 8]) for c in range(beam.CHANNELS)]
    full = [beam.entry(i + i // 3, 0 if i < 60 else 1) for i in range(125)]
    lists[0] = full
    unmarked = [beam.entry(1 + i, i % 3 == 0) for i in range(126)]
    lists[5] = unmarked
    lists[9] = steps([4, 9]) + [beam.entry(length, 0), beam.entry(12, 1), beam.entry(13, 1)]
    lists[13] = steps([2, 6]) + [beam.entry(length + 40, 1), beam.entry(3, 0)]

    # End entries whose depth loses its end if bit 7 is dropped, in either half of a word
    lists[3] = steps([2, 4, 7]) + [beam.entry(200, 0), beam.entry(1, 1), beam.entry(2, 1)]
    lists[10] = steps([3, 6]) + [beam.entry(210, 1), beam.entry(1, 0), beam.entry(2, 0)]
    lists[11] = steps([1]) + [beam.entry(130, 1), beam.entry(1, 0), beam.entry(2, 0), beam.entry(3, 0)]
    lists[12] = steps([4, 5]) + [beam.entry(131, 0), beam.entry(1, 1), beam.entry(2, 1)]
    thresholds = [(11 * c) % 40 for c in range(beam.CHANNELS)]
    weights = weights_spread()

    # Make the next header a step at depth 153 if it were read as list entries
    thresholds[6] = 1
    weights[6] = 200
    packets = []
    for c in range(beam.CHANNELS):
        entries = list(lists[c]) if c == 5 else list(lists[c]) + [beam.end_marker()]
        packets += channel_table(0, c, delays[c], thresholds[c], weights[c], entries)
    edge = case.packets(case.first_open_edge(), packets + registers(length, mask=0xBFFD))
    case.adc_sets(cycle_at(case, case.cmd.slot_time(edge) - 20 * US), 900)
    t = case.cmd.slot_time(edge) + 1 * US
    written = (t - case.adc.slot_time(min(case.stimulus.adc_cycles))) // SET_PS
    edge = case.packet(edge_at(case, t), beam.line_start(0, largest, written - 300))
    t = settle_sync(case, case.cmd.slot_time(edge))

    # Short lines back to back whose lists run past their end
    edge = case.packets(edge_at(case, t), [length_write(10)])
    now = (case.cmd.slot_time(edge) - case.adc.slot_time(min(case.stimulus.adc_cycles))) // SET_PS
    edge = case.packet(edge, beam.line_start(0, largest, now - 3))
    edge = case.packet(edge + 40, beam.line_start(0, largest, now + 60))
    edge = case.packet(edge + 100, beam.line_start(0, largest, now + 100))
    t = settle_sync(case, case.cmd.slot_time(edge))

    # A line of length 0 gives no frame
    edge = case.packets(edge_at(case, t), [length_write(0), beam.line_start(0, largest, written - 150)])
    t = case.cmd.slot_time(edge) + 3 * US
    edge = case.packets(edge_at(case, t), [length_write(5), beam.line_start(0, largest, written - 140)])
    t = settle_sync(case, case.cmd.slot_time(edge))
    case.end(t + 1 * US)
    return case


# Line order

def case_order():
    case = CaseBuilder("order")
    largest = 30
    set_one = tables(1, [(5 * c + 2) % (largest - 1) for c in range(beam.CHANNELS)],
                     weights=[37 + 61 * c for c in range(beam.CHANNELS)],
                     thresholds=[(c + 1) % 4 for c in range(beam.CHANNELS)],
                     lists=[steps([2 + c % 2, 5]) for c in range(beam.CHANNELS)])
    edge = case.packets(case.first_open_edge(), short_tables(0, largest=largest) + set_one + registers(12))
    case.adc_sets(cycle_at(case, case.cmd.slot_time(edge) - 20 * US), 200)
    written = 200
    t = max(case.cmd.slot_time(edge), case.adc.slot_time(case.adc_free)) + 1 * US

    # A runs and waits, B is pending, C and D are dropped behind B
    edge = edge_at(case, t)
    edge = case.packet(edge, beam.line_start(0, largest, written - 10))
    edge = case.packet(edge + 60, beam.line_start(1, largest, written + 15))
    edge = case.packet(edge + 10, beam.line_start(0, largest, 5))
    edge = case.packet(edge + 10, beam.line_start(1, largest, 6))

    # Table writes to the sets of the running and the pending line are dropped
    edge = case.packet(edge + 10, beam.table_write(0, 2, 0, beam.header_word(3, 0, 1)))
    edge = case.packet(edge, beam.table_write(1, 7, 0, beam.header_word(4, 0, 2)))

    # A register write between line starts affects only the later ones
    edge = case.packet(edge + 10, length_write(7))
    t = case.cmd.slot_time(edge) + 1 * US
    case.adc_sets(cycle_at(case, t), 40)
    t = case.adc.slot_time(case.adc_free) + 2 * US

    # A ends, B runs and waits, E is pending and F is dropped behind E
    edge = case.packet(edge_at(case, t), beam.line_start(0, largest, written + 30))
    edge = case.packet(edge + 10, beam.line_start(0, largest, written - 3))
    case.adc_sets(cycle_at(case, case.cmd.slot_time(edge) + 2 * US), 60)
    written += 100
    t = settle_sync(case, case.adc.slot_time(case.adc_free))

    # Writes to addresses one bit away from the registers are ignored
    others = [address for bit in range(1, 8) for address in (1 << bit, (1 << bit) | 1)]
    edge = case.packets(edge_at(case, t), [beam.register_write(address, 0x0003) for address in others])
    edge = case.packet(edge, beam.line_start(1, largest, written - 35))
    t = settle_sync(case, case.cmd.slot_time(edge))

    # Table write done while no line uses the set
    edge = case.packets(edge_at(case, t), [beam.table_write(0, 2, 0, beam.header_word(3, 0, 1)),
                                          beam.line_start(0, largest, written - 40)])
    t = settle_sync(case, case.cmd.slot_time(edge))

    # A pending line dropped by the window takes its owed markers along
    case.adc_sets(cycle_at(case, t), 2)
    written += 2
    t = case.adc.slot_time(case.adc_free) + 1 * US
    edge = case.packet(edge_at(case, t), beam.line_start(0, largest, written - 1))
    edge = case.packet(edge + 40, beam.line_start(0, 496, written - 50))
    edge = case.packet(edge + 10, beam.line_start(0, largest, written - 60))
    case.adc_sets(cycle_at(case, case.cmd.slot_time(edge) + 1 * US), 50)
    written += 50
    t = settle_sync(case, case.adc.slot_time(case.adc_free))

    # More than 255 line starts behind one pending line
    edge = case.packet(edge_at(case, t), beam.line_start(0, largest, written - 1))
    edge = case.packet(edge + 40, beam.line_start(1, largest, written - 40))
    for k in range(262):
        edge = case.packet(edge, beam.line_start(k % 2, largest, written - 30))
    case.adc_sets(cycle_at(case, case.cmd.slot_time(edge) + 1 * US), 50)
    written += 50
    t = settle_sync(case, case.adc.slot_time(case.adc_free))
    case.end(t + 1 * US)
    return case


# Command port opening

def case_port_open():
    case = CaseBuilder("port_open")
    edge = case.packets(case.first_open_edge(), short_tables(0, largest=4))
    t = case.cmd.slot_time(edge) + 1 * US
    harmless = [beam.register_write(0x05, 0x1234), bytes([0x00, 0x03, 0x03, 0x03]),
                beam.register_write(0x7F, 0x0000)]
    broken = {
        "register": beam.register_write(beam.CHANNEL_MASK_ADDRESS, 0x0003),
        "table": bytes([0x02, 0x00, 0x40, 0x03, 0x03, 0x00, 0x40]),
        "line": beam.line_start(0, 3, 0x0301),
    }

    # Release the reset at each byte of a packet in a back-to-back stream
    for kind, packet in broken.items():
        for byte in range(len(packet)):
            fall = t + 1 * US
            first = case.cmd_edge_after(fall + 200 * NS)
            rise = case.cmd.slot_time(first + byte) - 7 * NS
            case.reset(fall, rise, cut=False)
            edge = case.packet(first, packet)
            for extra in harmless * 2:
                edge = case.packet(edge, extra)
            case.adc_sets(case.adc_free, 12)
            edge = case.packets(edge, [length_write(5), beam.line_start(0, 4, 0)])
            t = settle_sync(case, case.cmd.slot_time(edge))

    # Start core_clk late: packets before it are ignored
    fall = t + 1 * US
    rise = fall + 200 * NS
    case.stop_core(fall + 20 * NS)
    case.reset(fall, rise, cut=False)
    edge = case.packets(case.cmd_edge_after(rise) + 6, [length_write(3), beam.line_start(0, 4, 0)])
    case.adc_sets(case.adc_free, 12)
    start = case.cmd.slot_time(edge) + 2 * US + 1300
    case.start_core(start)
    edge = case.packets(case.cmd_edge_after(start + case.core_cycles(3)) + 5,
                        [length_write(6), beam.line_start(0, 4, 1)])
    t = settle_sync(case, case.cmd.slot_time(edge))
    case.end(t + 1 * US)
    return case


# ADC framing and arithmetic

def case_adc_frame():
    case = CaseBuilder("adc_frame")
    edge = case.packets(case.first_open_edge(), short_tables(0, largest=4) + registers(8))

    # First set at the first allowed cycle, then frames held high and pauses
    case.adc_sets(case.adc_free, 6)
    case.adc_sets(case.adc_free, 6, second_frame=True)
    case.adc_sets(case.adc_free + 1, 1, second_frame=True)
    case.adc_sets(case.adc_free, 5, gap=3)
    case.adc_sets(case.adc_free + 7, 6, gap=1, second_frame=True)
    t = max(case.cmd.slot_time(edge), case.adc.slot_time(case.adc_free)) + 1 * US
    edge = case.packet(edge_at(case, t), beam.line_start(0, 4, 0))
    edge = case.packet(edge + 40, beam.line_start(0, 4, 9))
    t = settle_sync(case, case.cmd.slot_time(edge))

    # Sum extremes: every channel at full weight on one set
    extremes = tables(1, [0] * beam.CHANNELS, weights=[1023] * beam.CHANNELS)
    edge = case.packets(edge_at(case, t), extremes + registers(32))
    case.adc_sets(cycle_at(case, t), 40, pattern=EXTREME)
    t = max(case.cmd.slot_time(edge), case.adc.slot_time(case.adc_free)) + 1 * US
    edge = case.packet(edge_at(case, t), beam.line_start(1, 0, 24))
    t = settle_sync(case, case.cmd.slot_time(edge))

    # Rounding: channel 0 alone at weight 1 over a ramp through zero
    ramp = tables(1, [0] * beam.CHANNELS, weights=[1] + [0] * 15)
    edge = case.packets(edge_at(case, t), ramp + registers(128, mask=0x0001))
    case.adc_sets(cycle_at(case, t), 140, pattern=RAMP)
    t = max(case.cmd.slot_time(edge), case.adc.slot_time(case.adc_free)) + 1 * US
    edge = case.packet(edge_at(case, t), beam.line_start(1, 0, 64))
    t = settle_sync(case, case.cmd.slot_time(edge))
    case.end(t + 1 * US)
    return case


CASES = {
    "workload": case_workload,
    "mbist": case_mbist,
    "reset_traffic": case_reset_traffic,
    "reset_crossing": case_reset_crossing,
    "window": case_window,
    "phases": case_phases,
    "tables": case_tables,
    "order": case_order,
    "port_open": case_port_open,
    "adc_frame": case_adc_frame,
}


def main():
    parser = argparse.ArgumentParser(description="Write the bench cases and their expected frames.")
    parser.add_argument("names", nargs="*", help="cases to write (all by default)")
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    parser.add_argument("--check", action="store_true", help="compare with the committed cases instead")
    arguments = parser.parse_args()
    names = arguments.names or list(CASES)
    out = Path(tempfile.mkdtemp()) if arguments.check else arguments.out
    failed = set()
    for name in names:
        print(f"generate: {name}", flush=True)
        try:
            case = CASES[name]()
            frames = case.write(out, GENERATOR)
            for check in case.checks:
                check(case.segments)
        except CaseError as error:
            print(f"generate: {name} FAILED: {error}", flush=True)
            failed.add(name)
            continue
        print(f"generate: {name}: {frames} expected frames, ends at {case.end_time / US:.1f} us", flush=True)

        # Compare with the committed files
        if arguments.check:
            for suffix in (".ops", ".expect"):
                committed = CASES_DIR / f"{name}{suffix}"
                if not committed.is_file() or committed.read_text() != (out / f"{name}{suffix}").read_text():
                    print(f"generate: {name}{suffix} FAILED: differs from {committed}", flush=True)
                    failed.add(name)
    if arguments.check:
        shutil.rmtree(out)
        print(f"generate: {len(names) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
