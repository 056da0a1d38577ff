# ==============================================================================
# utilization.py : cell area over core area less macros and halos
# ==============================================================================

import argparse
import math
import os
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
import targets  # noqa: E402

PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
FILL_AND_DECAP = ("FILLER", "DECAP")


def box_of(inst, halo):
    box = inst.getBBox()
    keep_out = inst.getHalo()
    if keep_out is not None:
        return (box.xMin() - keep_out.xMin(), box.yMin() - keep_out.yMin(),
                box.xMax() + keep_out.xMax(), box.yMax() + keep_out.yMax())
    return (box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)


def union_area(boxes, core):
    clipped = []
    for x0, y0, x1, y1 in boxes:
        x0, y0 = max(x0, core.xMin()), max(y0, core.yMin())
        x1, y1 = min(x1, core.xMax()), min(y1, core.yMax())
        if x1 > x0 and y1 > y0:
            clipped.append((x0, y0, x1, y1))
    xs = sorted({x for box in clipped for x in (box[0], box[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in clipped if box[0] <= left and box[2] >= right)
        covered, top = 0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def is_counted(master):
    if master.isBlock() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP"):
        return False
    return not master.getName().startswith(PHYSICAL_ONLY)


# Taps stay in the area, since only fill and decap give their rows back to logic
def takes_area(master):
    if master.isBlock() or master.getType() == "CORE_SPACER":
        return False
    return not master.getName().startswith(FILL_AND_DECAP)


def is_routed(block):
    return any(net.getWire() is not None for net in block.getNets()
               if net.getSigType() not in ("POWER", "GROUND"))


def measure(block, halo_um):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    halo = int(round(halo_um * dbu))
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    cells = [inst for inst in block.getInsts() if is_counted(inst.getMaster())]
    area_cells = [inst for inst in block.getInsts() if takes_area(inst.getMaster())]

    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in area_cells)
    core_area = core.dx() * core.dy()
    blocked = union_area([box_of(inst, halo) for inst in macros], core)
    square = dbu * dbu
    return {
        "cells": len(cells),
        "cell_area_um2": cell_area / square,
        "core_area_um2": core_area / square,
        "macro_halo_area_um2": blocked / square,
        "utilization": cell_area / (core_area - blocked),
    }


def outline_at(block, figures, share):
    """Core and die that give the share, the core scaled at its own aspect ratio."""
    dbu = block.getDbUnitsPerMicron()
    core, die = block.getCoreArea(), block.getDieArea()
    needed = figures["cell_area_um2"] / share + figures["macro_halo_area_um2"]
    scale = math.sqrt(needed / figures["core_area_um2"])
    width, height = core.dx() / dbu * scale, core.dy() / dbu * scale
    margin_x, margin_y = (die.dx() - core.dx()) / dbu, (die.dy() - core.dy()) / dbu
    return width, height, width + margin_x, height + margin_y


def main():
    parser = argparse.ArgumentParser(description="Cell area over core area less macros and halos")
    parser.add_argument("database", nargs="?", default=os.environ.get("CHECK_ODB"))
    parser.add_argument("--halo", type=float, default=float(os.environ.get("MACRO_HALO", "1.0")),
                        help="halo in um where a macro has none in the database")
    parser.add_argument("--target", action="store_true",
                        help="judge the figure against the partition target and exit 1 on a miss")
    parser.add_argument("--limit", type=float, default=targets.PARTITION_UTILIZATION_PCT,
                        help="target in percent")
    parser.add_argument("--band", type=float, default=targets.PARTITION_UTILIZATION_BAND_PCT,
                        help="largest distance from the target in percentage points")
    args = parser.parse_args()
    if not args.database:
        targets.cannot_run("utilization", "name a database")
    if not os.path.isfile(args.database):
        targets.cannot_run("utilization", f"{args.database} does not exist")

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    try:
        figures = measure(block, args.halo)
    except ZeroDivisionError:
        targets.cannot_run("utilization", f"{args.database} has no free core area")
    if figures["cell_area_um2"] <= 0:
        targets.cannot_run("utilization", f"{args.database} has no cells")
    print(f"cells {figures['cells']}  cell area {figures['cell_area_um2']:.1f} um2  "
          f"core {figures['core_area_um2']:.1f} um2  macros and halos {figures['macro_halo_area_um2']:.1f} um2")
    print(f"utilization {100 * figures['utilization']:.2f}%")
    if not args.target:
        return

    stage = "routed" if is_routed(block) else "placed"
    core, die = block.getCoreArea(), block.getDieArea()
    dbu = block.getDbUnitsPerMicron()
    width, height, die_width, die_height = outline_at(block, figures, args.limit / 100)
    print(f"outline now: core {core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um, "
          f"die {die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um")
    print(f"outline at {args.limit:g}%: core {width:.2f} x {height:.2f} um, die {die_width:.2f} x {die_height:.2f} um")
    passed = targets.band(f"{block.getName()}/utilization_{stage}_pct", 100 * figures["utilization"],
                          args.limit, args.band)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
