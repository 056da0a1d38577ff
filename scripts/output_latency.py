# ==============================================================================
# output_latency.py : register stages from each partition to the framer
# ==============================================================================

import argparse
import os
import re
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
import targets  # noqa: E402

PARTITION = "fct_port"
INSTANCES = [f"u_port{number}" for number in range(4)]
STREAM    = re.compile(r"odu_data\[\d+\]|odu_valid")
FRAMER    = re.compile(r"frm_data\[\d+\]|frm_dv\[\d+\]")
DATA_PIN  = "D"

# Stages past this count are not followed, so that a loop ends the search
STAGE_CAP = 16


# ASAP7 abstracts mark the clock pin of every flop, latch and clock gate
def is_register(master):
    return any(mterm.getSigType() == "CLOCK" and mterm.getIoType() == "INPUT" for mterm in master.getMTerms())


def outputs_of(inst):
    return [iterm.getNet() for iterm in inst.getITerms()
            if iterm.isOutputSignal() and iterm.getNet() is not None]


def stages_to_framer(start_nets):
    """Register counts at which the nets reach a framer port: {port: {count}}."""
    reached = {}
    seen = set()
    pending = [(net, 0) for net in start_nets]
    while pending:
        net, count = pending.pop()
        if (net.getId(), count) in seen:
            continue
        seen.add((net.getId(), count))

        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and FRAMER.fullmatch(bterm.getName()):
                reached.setdefault(bterm.getName(), set()).add(count)

        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if master.isBlock():
                continue
            if is_register(master):
                # Only the data pin carries the word. Scan, enable and reset pins end the path.
                if iterm.getMTerm().getName() != DATA_PIN or count >= STAGE_CAP:
                    continue
                pending += [(out, count + 1) for out in outputs_of(inst)]
            else:
                pending += [(out, count) for out in outputs_of(inst)]
    return reached


def main():
    parser = argparse.ArgumentParser(description="Register stages from each partition's stream outputs to the framer")
    parser.add_argument("database")
    parser.add_argument("--limit", type=int, default=targets.OUTPUT_LATENCY_CYCLES, help="most core cycles")
    args = parser.parse_args()
    if not os.path.isfile(args.database):
        targets.cannot_run("output_latency", f"{args.database} does not exist")

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()

    passed = True
    for name in INSTANCES:
        inst = block.findInst(name)
        if inst is None or inst.getMaster().getName() != PARTITION:
            targets.cannot_run("output_latency", f"no {PARTITION} instance {name}")
        sources = [iterm for iterm in inst.getITerms()
                   if iterm.isOutputSignal() and STREAM.fullmatch(iterm.getMTerm().getName())]
        if not sources:
            targets.cannot_run("output_latency", f"{name} has no stream output pins")

        # Every stream bit must reach the framer, or the count says nothing
        counts = set()
        for iterm in sources:
            if iterm.getNet() is None:
                targets.cannot_run("output_latency", f"{name}/{iterm.getMTerm().getName()} is unconnected")
            reached = stages_to_framer([iterm.getNet()])
            if not reached:
                targets.cannot_run("output_latency", f"{name}/{iterm.getMTerm().getName()} reaches no framer port")
            counts |= set().union(*reached.values())

        print(f"{name}: {len(sources)} stream pins, {min(counts)} to {max(counts)} register stages to the framer pins"
              + (f" (search stopped at {STAGE_CAP})" if max(counts) >= STAGE_CAP else ""))
        passed &= targets.target(f"fct_top/{name}_latency_cycles", max(counts), args.limit, digits=0)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
