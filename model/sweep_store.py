#!/usr/bin/env python3
# ============================================================================
# sweep_store.py : elastic store fill over start-ups at ODUC5 frames
# ============================================================================

import argparse
import random
import sys
from multiprocessing import Pool
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from fct_model import framer, mapping, system, traffic      # noqa: E402

# ODUC5 frames: four of 1,235 cycles and one of 1,236, each with 1,190
# payload words and its overhead at the start of each of four rows
FRAME_LENGTHS = (1235, 1235, 1235, 1235, 1236)
PAYLOAD_WORDS = 1190
ROWS          = 4

SPACINGS = (13, 64, 4096)
MARKS    = ((8, 40), (16, 48), (20, 52), (9, 63), (35, 37))
SLOTS    = (21, 24)
PHASES   = 11
FIRST    = 100
FRAMES   = 14

# client without deletable fill
GAP_WORDS = (1, 3)


def oduc5_timing(cycles, place=4):
    """ODUC5 frame timing with the long frame at the given place of five."""
    lengths = FRAME_LENGTHS[4 - place:] + FRAME_LENGTHS[:4 - place]
    overheads = tuple(length - PAYLOAD_WORDS for length in lengths)
    return system.framer_timing(cycles, lengths, overheads, rows=ROWS)


def run(case):
    """One start-up: the port's fill at its frame starts and its events."""
    spacing, (low, high), slots, rise, latency, place, frames = case
    rng = random.Random(rise * 7919 + slots)
    cycles = rise + frames * FRAME_LENGTHS[0]
    stream, blocks = traffic.client_blocks(rng, cycles // 2, gap_words=GAP_WORDS)
    timed = [item for item in system.line_rate_blocks(blocks, spacing, rise, latency=latency) if item[0] < cycles]
    port = system.PortModel(timed, [(rise, float("inf"))], low, high)
    calendar = framer.interleaved_calendar(slots, ports=(0,))
    top = system.run_top([port, None, None, None], calendar, oduc5_timing(cycles, place))

    mapper = port.mapper
    fills = [fill[0] for fill in top.fill_trace]

    # F3 opens the first carried frame of the last start-up
    starts = [cycle for cycle, word in enumerate(top.framer_words) if word.fs]
    carried = starts[starts.index(mapper.first_frame_start) + 2:]
    later = carried[3:]
    inside = fills[later[0]:] if later else []
    return {
        "starts":   mapper.start_ups,
        "f3":       fills[carried[0]] if carried else None,
        "f4":       fills[carried[1]] if len(carried) > 1 else None,
        "later":    [fills[cycle] for cycle in later],
        "inside":   (min(inside), max(inside)) if inside else None,
        "peak":     mapper.max_fill,
        "events":   mapper.events,
        "dropped":  mapper.dropped_blocks,
    }


def span(values):
    values = [value for value in values if value is not None]
    return "%d to %d" % (min(values), max(values)) if values else "-"


def summary(results):
    events = [result["events"] for result in results]
    underflow = sum(1 for value in events if value >> mapping.EVENT_UNDERFLOW & 1)
    overflow = sum(1 for value in events if value >> mapping.EVENT_OVERFLOW & 1)
    return {
        "runs":     len(results),
        "starts":   sum(result["starts"] for result in results),
        "later":    span([fill for result in results for fill in result["later"]]),
        "f3":       span([result["f3"] for result in results]),
        "f4":       span([result["f4"] for result in results]),
        "inside":   span([value for result in results if result["inside"] for value in result["inside"]]),
        "peak":     max(result["peak"] for result in results),
        "event2":   underflow,
        "event3":   overflow,
        "dropped":  sum(result["dropped"] for result in results),
    }


# ============================================================================
# Sweeps
# ============================================================================

def mark_cases():
    """Rises at 11 phases of the frame for each spacing, marks and slots."""
    groups = {}
    for spacing in SPACINGS:
        for marks in MARKS:
            cases = []
            for slots in SLOTS:
                for phase in range(PHASES):
                    rise = FIRST + phase * sum(FRAME_LENGTHS) // (len(FRAME_LENGTHS) * PHASES)
                    cases.append((spacing, marks, slots, rise, system.DECODE_LATENCY, 4, FRAMES))
            groups[(spacing, marks)] = cases
    return groups


def lead_cases():
    """Rises 0 to 200 cycles ahead of a frame start, at K = 4096 and the
    reset marks, for both decoder latencies and each place of the long
    frame, through the start of the second carried frame."""
    groups = {}
    for latency in (system.DECODE_LATENCY, 140):
        for place in range(len(FRAME_LENGTHS)):
            cases = []
            starts = [cycle for cycle, (fs, _) in enumerate(oduc5_timing(3 * FRAME_LENGTHS[0], place)) if fs]
            for slots in SLOTS:
                for lead in range(201):
                    rise = starts[2] - lead
                    cases.append((4096, (16, 48), slots, rise, latency, place, 6))
            groups[(latency, place)] = cases
    return groups


def main():
    parser = argparse.ArgumentParser(description="Elastic store fill over start-ups at ODUC5 frames.")
    parser.add_argument("--leads", action="store_true", help="rises 0 to 200 cycles ahead of a frame start")
    parser.add_argument("--jobs", type=int, default=4, help="worker processes (default 4)")
    options = parser.parse_args()

    groups = lead_cases() if options.leads else mark_cases()
    cases = [case for group in groups.values() for case in group]
    with Pool(options.jobs) as pool:
        results = pool.map(run, cases, chunksize=4)

    rows = []
    index = 0
    for key, group in groups.items():
        rows.append((key, summary(results[index:index + len(group)])))
        index += len(group)

    if options.leads:
        print("%-7s  %-5s  %6s  %-8s  %-8s  %-5s  %6s  %6s" %
              ("latency", "place", "starts", "F3", "F4", "peak", "ev[2]", "ev[3]"))
        for (latency, place), row in rows:
            print("%-7d  %-5d  %6d  %-8s  %-8s  %-5d  %6d  %6d" %
                  (latency, place, row["starts"], row["f3"], row["f4"], row["peak"], row["event2"], row["event3"]))
        total = summary(results)
        print("%-7s  %-5s  %6d  %-8s  %-8s  %-5d  %6d  %6d" %
              ("all", "", total["starts"], total["f3"], total["f4"], total["peak"], total["event2"],
               total["event3"]))
        return

    print("%-5s  %-6s  %-3s  %6s  %-10s  %-8s  %-8s  %-10s  %-5s  %6s  %6s  %7s" %
          ("K", "marks", "M", "starts", "from F6", "F3", "F4", "in frames", "peak", "ev[2]", "ev[3]", "dropped"))
    for (spacing, (low, high)), row in rows:
        print("%-5d  %-6s  %-3d  %6d  %-10s  %-8s  %-8s  %-10s  %-5d  %6d  %6d  %7d" %
              (spacing, "%d/%d" % (low, high), (low + high) // 2, row["starts"], row["later"], row["f3"],
               row["f4"], row["inside"], row["peak"], row["event2"], row["event3"], row["dropped"]))


if __name__ == "__main__":
    main()
