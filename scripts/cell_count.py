#!/usr/bin/env python3
# ==============================================================================
# cell_count.py : cells and area per unit of a synthesized netlist
# ==============================================================================

import argparse
import gzip
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

MODULE = re.compile(r"^module\s+(\\\S+|[\w$]+)")
INSTANCE = re.compile(r"^\s+(\\\S+|[\w$.]+)\s+(\\\S+|[\w$.\[\]]+)\s*\($")
LIBERTY_CELL = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)')
LIBERTY_AREA = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)")


def clean(name):
    return name[1:] if name.startswith("\\") else name


def read_liberty_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        cell = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = LIBERTY_CELL.match(line)
                if match:
                    cell = match.group(1)
                    continue
                match = LIBERTY_AREA.match(line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
                    cell = None
    return areas


def read_netlist(path):
    modules = defaultdict(list)
    current = None
    with open(path) as stream:
        for line in stream:
            match = MODULE.match(line)
            if match:
                current = clean(match.group(1))
                modules[current]
                continue
            if line.startswith("endmodule"):
                current = None
                continue
            if current is None:
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                modules[current].append((clean(match.group(1)), clean(match.group(2))))
    return modules


class Tally:
    def __init__(self):
        self.cells = 0
        self.area = 0.0
        self.macros = Counter()
        self.masters = Counter()

    def add(self, other, times=1):
        self.cells += other.cells * times
        self.area += other.area * times
        for key, value in other.macros.items():
            self.macros[key] += value * times
        for key, value in other.masters.items():
            self.masters[key] += value * times


def tally_module(name, modules, areas, macros, memo):
    if name in memo:
        return memo[name]
    tally = Tally()
    for master, _ in modules[name]:
        if master in modules:
            tally.add(tally_module(master, modules, areas, macros, memo))
        elif master in macros:
            tally.macros[master] += 1
        else:
            if master not in areas:
                sys.exit(f"cell_count: no Liberty area for {master}")
            tally.cells += 1
            tally.area += areas[master]
            tally.masters[master] += 1
    memo[name] = tally
    return tally


def threshold_share(masters, suffix):
    total = sum(masters.values())
    count = sum(value for key, value in masters.items() if key.endswith(suffix))
    return count / total if total else 0.0


def main():
    parser = argparse.ArgumentParser(description="Cells and area per unit of a synthesized netlist")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", type=Path, nargs="+", required=True)
    parser.add_argument("--macro", nargs="*", default=[], help="masters counted as macros")
    parser.add_argument("--depth", type=int, default=2, help="levels of units listed")
    parser.add_argument("--min-cells", type=int, default=10, help="smaller units count in their parent only")
    parser.add_argument("--json", type=Path, help="also write the figures here")
    args = parser.parse_args()

    modules = read_netlist(args.netlist)
    if args.top not in modules:
        sys.exit(f"cell_count: no module {args.top} in {args.netlist}")
    areas = read_liberty_areas(args.liberty)
    memo = {}

    level = tally_module(args.top, modules, areas, args.macro, memo)
    units = []

    def walk(module, prefix, depth):
        for master, instance in modules[module]:
            if master not in modules:
                continue
            path = f"{prefix}/{instance}" if prefix else instance
            tally = tally_module(master, modules, areas, args.macro, memo)
            if tally.cells < args.min_cells:
                continue
            units.append((path, depth, master.split("$")[0], tally))
            if depth < args.depth:
                walk(master, path, depth + 1)

    walk(args.top, "", 1)

    print(f"{'unit':56s} {'module':24s} {'cells':>8s} {'area_um2':>10s}  macros")
    for path, depth, master, tally in units:
        macro_text = " ".join(f"{count}x{name}" for name, count in sorted(tally.macros.items()))
        label = "  " * (depth - 1) + path.split("/")[-1]
        print(f"{label:56s} {master:24s} {tally.cells:8d} {tally.area:10.1f}  {macro_text}")
    print(f"{'level ' + args.top:81s} {level.cells:8d} {level.area:10.1f}  "
          + " ".join(f"{count}x{name}" for name, count in sorted(level.macros.items())))

    flops = sum(value for key, value in level.masters.items() if key.startswith(("DFF", "SDF", "DHL", "DLL")))
    gates = sum(value for key, value in level.masters.items() if key.startswith("ICG"))
    shares = {suffix: threshold_share(level.masters, suffix) for suffix in ("_SL", "_L", "_R")}
    print(f"flops {flops}  clock gates {gates}  "
          f"SLVT {100 * shares['_SL']:.1f}%  LVT {100 * shares['_L']:.1f}%  RVT {100 * shares['_R']:.1f}%")

    if args.json:
        figures = {
            "top": args.top,
            "cells": level.cells,
            "cell_area_um2": round(level.area, 3),
            "flops": flops,
            "clock_gates": gates,
            "slvt_share": round(shares["_SL"], 4),
            "macros": dict(level.macros),
            "units": {path: {"module": master, "cells": tally.cells, "area_um2": round(tally.area, 3)}
                      for path, _, master, tally in units},
        }
        args.json.write_text(json.dumps(figures, indent=2) + "\n")


if __name__ == "__main__":
    main()
