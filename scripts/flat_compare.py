#!/usr/bin/env python3
# ============================================================================
# flat_compare.py : flat slack beside the top's sign-off slack
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

FLAT_LINE = re.compile(r"FLAT (\S+) (\S+) (-?\d+\.\d+) (-?\d+\.\d+) (-?\d+\.\d+) (-?\d+\.\d+)")
VIOLATING_LINE = re.compile(r"VIOLATING (\S+) (\S+) (\d+) (\d+)")
SIGNOFF_FIGURE = re.compile(r"(setup|hold)_slack_(\w+?)_(\w+)_ns")


def read_flat(path):
    flat = {}
    violating = {}
    for line in path.read_text().splitlines():
        if match := FLAT_LINE.fullmatch(line):
            mode, corner, *values = match.groups()
            flat[mode, corner] = [float(value) for value in values]
        elif match := VIOLATING_LINE.fullmatch(line):
            violating[match[1], match[2]] = (int(match[3]), int(match[4]))
    return flat, violating


# Per-mode and per-corner slack figures, wherever the report holds them
def read_signoff(path):
    report = json.loads(path.read_text())
    groups = [report.get("figures", {})]
    groups += [check.get("figures", {}) for check in report.get("checks", {}).values()]
    slack = {}
    for figures in groups:
        for name, figure in figures.items():
            if match := SIGNOFF_FIGURE.fullmatch(name):
                value = figure.get("value") if isinstance(figure, dict) else figure
                slack[match[1], match[2], match[3]] = float(value)
    return report.get("verdict", "?"), slack


def cell(value):
    return "-" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description="Flat slack beside the top's sign-off slack")
    parser.add_argument("--summary", type=Path, default=Path("build/flat-timing/summary.txt"))
    parser.add_argument("--report", type=Path, default=Path("build/signoff/fct_top/report.json"))
    arguments = parser.parse_args()

    if not arguments.summary.is_file():
        sys.exit(f"flat_compare: no flat summary at {arguments.summary}")
    flat, violating = read_flat(arguments.summary)
    if not flat:
        sys.exit(f"flat_compare: no FLAT line in {arguments.summary}")

    verdict, signoff = "missing", {}
    if arguments.report.is_file():
        verdict, signoff = read_signoff(arguments.report)
    complete = bool(signoff)

    # Table
    header = ("mode", "corner", "setup flat", "setup top", "diff", "hold flat", "hold top", "diff",
              "setup TNS", "hold TNS", "violating")
    rows = []
    for (mode, corner), (setup, setup_total, hold, hold_total) in flat.items():
        setup_top = signoff.get(("setup", mode, corner))
        hold_top = signoff.get(("hold", mode, corner))
        complete &= setup_top is not None and hold_top is not None
        ends = violating.get((mode, corner))
        rows.append((mode, corner, cell(setup), cell(setup_top),
                     cell(None if setup_top is None else setup - setup_top),
                     cell(hold), cell(hold_top), cell(None if hold_top is None else hold - hold_top),
                     cell(setup_total), cell(hold_total), "-" if ends is None else f"{ends[0]}/{ends[1]}"))
    widths = [max(len(row[column]) for row in [header, *rows]) for column in range(len(header))]
    for row in [header, *rows]:
        print("  ".join(text.ljust(width) if column < 2 else text.rjust(width)
                        for column, (text, width) in enumerate(zip(row, widths))))

    print(f"\nWorst slack in ns. Flat: {arguments.summary}. Top: {arguments.report} (verdict {verdict}), "
          "which times the partitions by their Liberty views.")
    if not arguments.report.is_file():
        print(f"flat_compare: no sign-off report at {arguments.report}", file=sys.stderr)
        return 1
    if not complete:
        print("flat_compare: the sign-off report lacks some of these figures", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
