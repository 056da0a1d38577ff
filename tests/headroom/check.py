#!/usr/bin/env python3
# ============================================================================
# check.py : judge and tabulate the store headroom runs
# ============================================================================

import re
import sys
from pathlib import Path

PORTS = 4
STARTUPS = 4

STARTUP_LINE = re.compile(
    r"^STARTUP port (\d) number (\d+): F3 at cycle (-?\d+), C (\d+), fill (-|\d+) at F3(?:\+(\d+))?, "
    r"fill (-|\d+) at F4(?:\+(\d+))?, lost (\d+) words in (\d+) blocks, insertions (\d+), deletions (\d+), "
    r"events ([01]{6}), (PASS|FAIL.*)$")
TOTAL_LINE = re.compile(r"^STORE HEADROOM .*: (\d+) start-ups, (\d+) failed, ")
PORT_LINE = re.compile(r"^port (\d): .*, fill insertions (\d+) \(closest (-?\d+) blocks apart\)")
FRAMES = re.compile(r"^FRAMES (\d+) ODUC5 frames, (\d+) of them")


def bench_passed(lines):
    body = [line for line in lines if line and not line.startswith("- ")]
    return bool(body) and body[-1] == "BENCH PASS" and not any(
        "BENCH FAIL" in line or "%Error" in line for line in lines)


def read_run(path, startups_wanted):
    """Start-up lines, closest insertions, frame counts and problems of one log."""
    lines = path.read_text(errors="replace").splitlines() if path.exists() else []
    startups = {}
    closest = []
    frames = None
    totals = None
    for line in lines:
        match = STARTUP_LINE.match(line)
        if match:
            startups[(int(match.group(1)), int(match.group(2)))] = match
        elif line.startswith("STARTUP"):
            startups.setdefault("unparsed", line)
        match = PORT_LINE.match(line)
        if match and int(match.group(3)) >= 0:
            closest.append(int(match.group(3)))
        match = FRAMES.match(line)
        if match:
            frames = (int(match.group(1)), int(match.group(2)))
        match = TOTAL_LINE.match(line)
        if match:
            totals = (int(match.group(1)), int(match.group(2)))

    problems = []
    if not lines:
        problems.append("no log")
    elif not bench_passed(lines):
        errors = [line for line in lines if line.startswith("ERROR") or "BENCH FAIL" in line]
        problems.append("bench failed" + (": " + errors[0] if errors else ", no verdict (timeout?)"))
    if "unparsed" in startups:
        problems.append("unparsed line: " + startups.pop("unparsed"))
    wanted = {(port, number) for port in range(PORTS) for number in range(1, startups_wanted + 1)}
    if set(startups) != wanted:
        problems.append(f"{len(wanted - set(startups))} of {len(wanted)} STARTUP lines missing")
    if totals is None or totals[0] != len(wanted):
        problems.append("no STORE HEADROOM line for every start-up")
    if frames is None:
        problems.append("no FRAMES line")
    elif abs(5 * frames[1] - frames[0]) > 5:
        problems.append(f"{frames[1]} long frames in {frames[0]}")
    return startups, closest, problems


def main():
    runs = [line.split() for line in Path(sys.argv[1]).read_text().splitlines() if line.strip()]
    logs = Path(sys.argv[2])
    configurations = {}
    failed = 0

    # Runs
    print("Failed runs")
    for run in runs:
        name = run[0]
        configuration = name.rsplit("-", 1)[0]
        count = STARTUPS
        for arg in run[2:]:
            if arg.startswith("+startups="):
                count = int(arg.split("=", 1)[1])
        startups, closest, problems = read_run(logs / f"{name}.log", count)
        summary = configurations.setdefault(configuration, {
            "runs": 0, "failed": 0, "startups": 0, "overflow": 0, "underflow": 0,
            "lost_words": 0, "lost_blocks": 0, "third": [], "fourth": [], "insertions": 0, "closest": []})
        summary["runs"] += 1
        summary["closest"] += closest
        for match in startups.values():
            events = match.group(13)
            summary["startups"] += 1
            summary["overflow"] += events[2] == "1"
            summary["underflow"] += events[3] == "1"
            summary["lost_words"] += int(match.group(9))
            summary["lost_blocks"] += int(match.group(10))
            summary["insertions"] += int(match.group(11))
            if match.group(5) != "-":
                summary["third"].append(int(match.group(5)))
            if match.group(7) != "-":
                summary["fourth"].append(int(match.group(7)))
            if match.group(14) != "PASS":
                problems.append(f"port {match.group(1)} start-up {match.group(2)}: {match.group(14)}")
        if problems:
            failed += 1
            summary["failed"] += 1
            print(f"  {name}: {problems[0]}" + (f" (and {len(problems) - 1} more)" if len(problems) > 1 else ""))
    if not failed:
        print("  none")

    # Configurations
    def span(values):
        return f"{min(values)} to {max(values)}" if values else "-"

    print()
    print(f"{'configuration':<21} {'runs':>4} {'start-ups':>9} {'event [3]':>9} {'event [2]':>9} "
          f"{'blocks lost':>11} {'words lost':>10} {'fill at F3':>10} {'fill at F4':>10} "
          f"{'insertions':>10} {'closest':>7}  result")
    for configuration, summary in configurations.items():
        result = "PASS" if summary["failed"] == 0 else f"FAIL ({summary['failed']} runs)"
        closest = min(summary["closest"]) if summary["closest"] else "-"
        print(f"{configuration:<21} {summary['runs']:>4} {summary['startups']:>9} {summary['overflow']:>9} "
              f"{summary['underflow']:>9} {summary['lost_blocks']:>11} {summary['lost_words']:>10} "
              f"{span(summary['third']):>10} {span(summary['fourth']):>10} {summary['insertions']:>10} "
              f"{closest:>7}  {result}")
    print("Closest is the fewest delivered blocks seen between two insertions of one start-up.")

    if failed:
        print(f"FAIL store-headroom: {failed} of {len(runs)} runs failed")
        return 1
    print(f"PASS store-headroom: {len(runs)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
