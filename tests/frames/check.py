#!/usr/bin/env python3
# ============================================================================
# check.py : judge and tabulate the frame sweep's runs
# ============================================================================

import re
import sys
from pathlib import Path

START_EVENTS = {0: "000000", 1: "001000", 2: "000000", 3: "000000"}
SHORT, LONG = 1235, 1236

PHASE_LINE = re.compile(r"^(PHASE|HEADROOM) port (\d): (\d+) slots, rise (-?\d+) cycles ahead of a frame start, "
                        r"frames of (\d+) and (\d+), first carried C (\d+), (.*), events ([01]{6})$")
FILLS = re.compile(r"fill (\d+) at F3\+(\d+) and (\d+) at F4\+(\d+)")
LOST = re.compile(r"^HEADROOM port (\d): (\d+) slots, .*, (\d+) words lost, event \[3\] (set|clear)$")
FRAMES = re.compile(r"^FRAMES (\d+) ODUC5 frames, (\d+) of them")


def bench_passed(lines):
    body = [line for line in lines if line and not line.startswith("- ")]
    return bool(body) and body[-1] == "BENCH PASS" and not any(
        "BENCH FAIL" in line or "%Error" in line for line in lines)


def read_run(path):
    lines = path.read_text(errors="replace").splitlines() if path.exists() else []
    ports = {}
    lost = {}
    frames = None
    for line in lines:
        match = PHASE_LINE.match(line)
        if match:
            ports.setdefault(match.group(1), {})[int(match.group(2))] = match
        match = LOST.match(line)
        if match:
            lost[int(match.group(1))] = (int(match.group(2)), int(match.group(3)), match.group(4) == "set")
        match = FRAMES.match(line)
        if match:
            frames = (int(match.group(1)), int(match.group(2)))
    errors = [line for line in lines if line.startswith("ERROR")]
    return bench_passed(lines), ports, lost, frames, errors


def frame_problem(frames):
    """The long frames must be one in five, to within one frame."""
    if frames is None:
        return "no FRAMES line"
    total, long_count = frames
    if abs(5 * long_count - total) > 5:
        return f"{long_count} long frames in {total}"
    return ""


def wanted_lengths(long_frame):
    return {0: (SHORT, SHORT), 1: (LONG, SHORT), 2: (SHORT, LONG)}[long_frame]


def main():
    runs = [line.split() for line in Path(sys.argv[1]).read_text().splitlines() if line.strip()]
    logs = Path(sys.argv[2])
    failed = 0
    other_frames = 0
    fills = []

    # Start-up at each phase
    print("Start-up, ports 0 to 3 with 24, 18, 21 and 21 slots")
    print(f"{'phase':>5} {'long':>4} {'frames':>9}  {'fill at F3 (+k)':<22} {'fill at F4 (+k)':<22} "
          f"{'events':<27} result")
    for run in runs:
        name, args = run[0], run[1:]
        if not name.startswith("startup-"):
            continue
        _, phase, long_frame = name.split("-")
        phase, long_frame = int(phase), int(long_frame)
        passed, ports, _, frames, errors = read_run(logs / f"{name}.log")
        problems = [] if passed else ["bench failed"] + errors[:2]
        problem = frame_problem(frames)
        if problem:
            problems.append(problem)
        lines = ports.get("PHASE", {})
        if sorted(lines) != [0, 1, 2, 3]:
            problems.append("PHASE lines missing")
        third = []
        fourth = []
        events = []
        lengths = ""
        for port in sorted(lines):
            match = lines[port]
            placed = int(match.group(4))
            if not phase <= placed <= phase + 2:
                problems.append(f"port {port} placed at {placed}")
            if match.group(9) != START_EVENTS[port]:
                problems.append(f"port {port} events {match.group(9)}, {START_EVENTS[port]} expected")
            fill = FILLS.search(match.group(8))
            third.append(f"{fill.group(1)}+{fill.group(2)}" if fill else "-")
            fourth.append(f"{fill.group(3)}+{fill.group(4)}" if fill else "-")
            if fill and port != 1:
                fills.append((int(fill.group(1)), int(fill.group(3)), phase, long_frame, port))
            events.append(match.group(9))
            pair = (int(match.group(5)), int(match.group(6)))
            if port == 0:
                lengths = f"{pair[0]}/{pair[1]}"
                if pair != wanted_lengths(long_frame):
                    other_frames += 1
        result = "PASS" if not problems else "FAIL " + "; ".join(problems)
        failed += bool(problems)
        print(f"{phase:>5} {long_frame:>4} {lengths:>9}  {' '.join(third):<22} {' '.join(fourth):<22} "
              f"{' '.join(events):<27} {result}")

    if fills:
        print(f"fill at F3 {min(f[0] for f in fills)} to {max(f[0] for f in fills)}, "
              f"at F4 {min(f[1] for f in fills)} to {max(f[1] for f in fills)} entries (ports 0, 2 and 3)")
    if other_frames:
        print(f"{other_frames} runs had other start-up frame lengths than asked, as listed")

    # Store headroom at K = 13
    overflow = {}
    print()
    print("Store headroom at K = 13, clients without deletable fill, reset marks")
    print(f"{'phase':>5} {'port':>4} {'slots':>5} {'words lost':>11}  event [3]  result")
    for run in runs:
        name = run[0]
        if not name.startswith("headroom-"):
            continue
        phase = int(name.split("-")[1])
        passed, ports, lost, frames, errors = read_run(logs / f"{name}.log")
        problems = [] if passed else ["bench failed"] + errors[:2]
        problem = frame_problem(frames)
        if problem:
            problems.append(problem)
        if sorted(lost) != [0, 1, 2, 3]:
            problems.append("HEADROOM lines missing")
        result = "PASS" if not problems else "FAIL " + "; ".join(problems)
        failed += bool(problems)
        for port in sorted(lost):
            slots, blocks, event = lost[port]
            overflow.setdefault(slots, []).append(event)
            print(f"{phase:>5} {port:>4} {slots:>5} {blocks:>11}  {'set' if event else 'clear':<9}  {result}")
        if not lost:
            print(f"{phase:>5}    -     -           -  -          {result}")
    for slots in sorted(overflow):
        print(f"{slots} slots: event [3] in {sum(overflow[slots])} of {len(overflow[slots])} runs")

    total = sum(1 for run in runs)
    if failed:
        print(f"FAIL frame-sweep: {failed} of {total} runs failed")
        return 1
    print(f"PASS frame-sweep: {total} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
