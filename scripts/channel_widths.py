# ==============================================================================
# channel_widths.py : channels and lane strips around the partitions
# ==============================================================================

import argparse
import os
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_top_floorplan as floorplan  # noqa: E402
import targets  # noqa: E402

PARTITION = "fct_port"


def main():
    parser = argparse.ArgumentParser(description="Channels between stacked partitions and lane strips")
    parser.add_argument("database")
    parser.add_argument("--channel-max", type=float, default=floorplan.CHANNEL_MAX, help="widest channel, um")
    args = parser.parse_args()
    if not os.path.isfile(args.database):
        targets.cannot_run("channel_widths", f"{args.database} does not exist")

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = floorplan.box_um(block.getDieArea(), dbu)
    middle = (die[0] + die[2]) / 2

    columns = {"left": [], "right": []}
    for inst in block.getInsts():
        if inst.getMaster().getName() == PARTITION:
            box = floorplan.box_um(inst.getBBox(), dbu)
            columns["left" if (box[0] + box[2]) / 2 < middle else "right"].append((box, inst.getName()))
    if any(len(column) != 2 for column in columns.values()):
        targets.cannot_run("channel_widths", "two stacked partitions are needed on each side, found "
                           + ", ".join(f"{len(column)} {side}" for side, column in columns.items()))

    passed = True
    for side, column in columns.items():
        (lower, lower_name), (upper, upper_name) = sorted(column, key=lambda entry: entry[0][1])
        channel = upper[1] - lower[3]
        print(f"{side} channel between {lower_name} and {upper_name}: {channel:.3f} um")
        passed &= targets.target(f"fct_top/channel_{side}_um", channel, args.channel_max, digits=3, positive=True)

        # Lane input buffers sit in the strip between the die edge and the partition
        for box, name in column:
            strip = box[0] - die[0] if side == "left" else die[2] - box[2]
            passed &= targets.target(f"fct_top/{name}_lane_strip_um", strip, floorplan.EDGE_STRIP_MIN,
                                     at_most=False, digits=3)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
