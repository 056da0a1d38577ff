#!/usr/bin/env python3
# ==============================================================================
# pll_rail_drop.py : static drop on the PLL rails from sign-off's voltages
# ==============================================================================

import argparse
import csv
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import targets  # noqa: E402

RAILS  = {"VDD_PLL": "power", "VSS_PLL": "ground"}
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def nominal_volts(liberty):
    match = re.search(r"\bnom_voltage\s*:\s*\"?([\d.]+)", liberty.read_text())
    if not match:
        targets.cannot_run("pll_rail_drop", f"{liberty} states no nom_voltage")
    return float(match.group(1))


def worst_drop(path, kind, supply):
    """The largest drop on one rail in volts, with the row where it lies."""
    if not path.is_file():
        targets.cannot_run("pll_rail_drop", f"{path} does not exist")
    with open(path, newline="") as stream:
        rows = list(csv.reader(stream))
    if not rows or [field.strip() for field in rows[0]] != HEADER:
        targets.cannot_run("pll_rail_drop", f"{path} does not begin with the header {','.join(HEADER)}")

    worst = None
    for number, row in enumerate(rows[1:], start=2):
        if not row:
            continue
        try:
            if len(row) != len(HEADER):
                raise ValueError
            x, y, volts = (float(field) for field in row[3:6])
        except ValueError:
            targets.cannot_run("pll_rail_drop", f"{path} line {number} cannot be read: {','.join(row)}")
        if not all(math.isfinite(value) for value in (x, y, volts)):
            targets.cannot_run("pll_rail_drop", f"{path} line {number} holds no finite value")
        drop = abs(volts - (supply if kind == "power" else 0.0))
        if worst is None or drop > worst[0]:
            worst = (drop, row)
    if worst is None:
        targets.cannot_run("pll_rail_drop", f"{path} holds no voltage")
    return worst


def main():
    parser = argparse.ArgumentParser(description="Static drop on the PLL rails from sign-off's voltage files")
    parser.add_argument("--ir-dir", type=Path, required=True, help="sign-off's ir folder of the top")
    parser.add_argument("--liberty", type=Path, required=True, help="PLL Liberty of sign-off's power corner")
    parser.add_argument("--limit", type=float, default=targets.PLL_RAIL_DROP_PCT, help="ceiling in percent")
    args = parser.parse_args()
    if not args.liberty.is_file():
        targets.cannot_run("pll_rail_drop", f"{args.liberty} does not exist")

    # Sign-off holds power rails at the corner's supply and ground rails at 0 V
    supply = nominal_volts(args.liberty)
    passed = True
    for rail, kind in RAILS.items():
        drop, row = worst_drop(args.ir_dir / f"{rail}.voltage.csv", kind, supply)
        print(f"{rail}: {1e3 * drop:.2f} mV of {supply:g} V at {row[0]}/{row[1]} ({row[3]}, {row[4]})")
        passed &= targets.target(f"fct_top/ir_drop_{rail}_pct", 100 * drop / supply, args.limit, digits=2)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
