# ==============================================================================
# utilization.py : cell area over core area less macros and halos
# ==============================================================================

import argparse
import os
import sys

import odb

PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")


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


def measure(block, halo_um):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    halo = int(round(halo_um * dbu))
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    cells = [inst for inst in block.getInsts() if is_counted(inst.getMaster())]

    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells)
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


def main():
    parser = argparse.ArgumentParser(description="Cell area over core area less macros and halos")
    parser.add_argument("database", nargs="?", default=os.environ.get("CHECK_ODB"))
    parser.add_argument("--halo", type=float, default=float(os.environ.get("MACRO_HALO", "1.0")),
                        help="halo in um where a macro has none in the database")
    args = parser.parse_args()
    if not args.database:
        sys.exit("utilization: name a database")

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    figures = measure(db.getChip().getBlock(), args.halo)
    print(f"cells {figures['cells']}  cell area {figures['cell_area_um2']:.1f} um2  "
          f"core {figures['core_area_um2']:.1f} um2  macros and halos {figures['macro_halo_area_um2']:.1f} um2")
    print(f"utilization {100 * figures['utilization']:.1f}%")


if __name__ == "__main__":
    main()
