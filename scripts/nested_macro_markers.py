# ==============================================================================
# nested_macro_markers.py : top DRC markers over the partitions' register files
# ==============================================================================

# Sign-off's drc of the top takes only the top's own black boxes as their LEF
# pins, not the register files inside each partition, which have no layout.
# The supply vias that land on those files' M4 pins then stand alone in the
# top's GDS. This check passes when every marker of the named rules lies over
# a register file of some partition instance, where the file's own pins would
# join them, as they do in the partition's own drc.

import argparse
import os
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
import targets  # noqa: E402


def read_block(path):
    if not os.path.isfile(path):
        targets.cannot_run("nested_macro_markers", f"{path} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def main():
    parser = argparse.ArgumentParser(description="top DRC markers over nested register files")
    parser.add_argument("violations", help="sign-off's drc/violations.txt of the top")
    parser.add_argument("top", help="the top's final database")
    parser.add_argument("partition", help="the partition's final database")
    parser.add_argument("--rule", action="append", required=True, help="rule whose markers are judged")
    args = parser.parse_args()
    if not os.path.isfile(args.violations):
        targets.cannot_run("nested_macro_markers", f"{args.violations} does not exist")

    top = read_block(args.top)
    partition = read_block(args.partition)
    dbu = top.getDbUnitsPerMicron()

    # Register files of the partition, in each instance's frame on the top
    files = [inst.getBBox() for inst in partition.getInsts() if inst.getMaster().isBlock()]
    if not files:
        targets.cannot_run("nested_macro_markers", f"{args.partition} holds no register file")
    die = partition.getDieArea()
    width, height = die.xMax() - die.xMin(), die.yMax() - die.yMin()
    boxes = []
    instances = [inst for inst in top.getInsts() if inst.getMaster().getName() == partition.getName()]
    if not instances:
        targets.cannot_run("nested_macro_markers", f"{args.top} holds no {partition.getName()}")
    for inst in instances:
        orient = inst.getOrient()
        if orient not in ("R0", "MX", "MY", "R180"):
            targets.cannot_run("nested_macro_markers", f"{inst.getName()} has orientation {orient}")
        origin = inst.getBBox()
        for box in files:
            x0, x1 = box.xMin() - die.xMin(), box.xMax() - die.xMin()
            y0, y1 = box.yMin() - die.yMin(), box.yMax() - die.yMin()
            if orient in ("MY", "R180"):
                x0, x1 = width - x1, width - x0
            if orient in ("MX", "R180"):
                y0, y1 = height - y1, height - y0
            boxes.append((origin.xMin() + x0, origin.yMin() + y0, origin.xMin() + x1, origin.yMin() + y1))

    # Markers as sign-off lists them: rule, then the corners of an edge in um
    judged = 0
    outside = []
    with open(args.violations) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields or fields[0] not in args.rule:
                continue
            try:
                x0, y0, x1, y1 = (round(float(value) * dbu) for value in fields[1:5])
            except ValueError:
                targets.cannot_run("nested_macro_markers", f"line {number} is not a marker: {line.strip()}")
            judged += 1
            x, y = (x0 + x1) // 2, (y0 + y1) // 2
            if not any(left <= x <= right and bottom <= y <= top_edge for left, bottom, right, top_edge in boxes):
                outside.append((x / dbu, y / dbu))

    print(f"{judged} markers of {', '.join(args.rule)}, {judged - len(outside)} over the register files "
          f"of {len(instances)} partitions")
    for x, y in outside[:10]:
        print(f"  outside at ({x:.3f}, {y:.3f})")
    passed = targets.target("fct_top/drc_markers_off_register_files", len(outside), 0, digits=0)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
