# ==============================================================================
# slvt_share.py : SLVT share of a level's own cells
# ==============================================================================

import argparse
import collections
import os
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
import targets  # noqa: E402
import utilization  # noqa: E402

THRESHOLDS = {"_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT"}


def threshold_of(name):
    for suffix, threshold in THRESHOLDS.items():
        if name.endswith(suffix):
            return threshold
    return None


def main():
    parser = argparse.ArgumentParser(description="SLVT share of a level's own cells")
    parser.add_argument("database")
    parser.add_argument("--limit", type=float, default=targets.SLVT_SHARE_PCT, help="ceiling in percent")
    args = parser.parse_args()
    if not os.path.isfile(args.database):
        targets.cannot_run("slvt_share", f"{args.database} does not exist")

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()

    # Macros (partitions, PLL, register files), taps, fill and decap are not cells of the level
    counts = collections.Counter()
    unknown = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        if not utilization.is_counted(master):
            continue
        threshold = threshold_of(master.getName())
        if threshold is None:
            unknown.add(master.getName())
        counts[threshold] += 1
    if unknown:
        targets.cannot_run("slvt_share", f"cells of no known threshold: {sorted(unknown)[:5]}")
    total = sum(counts.values())
    if total == 0:
        targets.cannot_run("slvt_share", f"{args.database} has no cells")

    print(f"{block.getName()}: {total} cells, " + ", ".join(
        f"{threshold} {counts[threshold]} ({100 * counts[threshold] / total:.1f}%)"
        for threshold in ("LVT", "RVT", "SLVT")))
    passed = targets.target(f"{block.getName()}/slvt_share_pct", 100 * counts["SLVT"] / total, args.limit)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
