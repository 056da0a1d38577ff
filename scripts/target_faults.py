# ==============================================================================
# target_faults.py : faulty database copies for the target self-test
# ==============================================================================

import argparse
import os
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
import output_latency  # noqa: E402
import slvt_share  # noqa: E402
import targets  # noqa: E402
import utilization  # noqa: E402

EXTRA_REGISTER = "DFFHQNx1_ASAP7_75t_L"
FRAMER_PORT    = "frm_dv[0]"
CHANNEL_MOVE   = 8.0   # um, raising the upper left partition


# ==============================================================================
# Faults
# ==============================================================================

def slvt_everywhere(db, block):
    """Every RVT cell becomes its SLVT twin."""
    swapped = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not utilization.is_counted(master) or slvt_share.threshold_of(master.getName()) != "RVT":
            continue
        twin = db.findMaster(master.getName()[:-1] + "SL")
        if twin is not None and inst.swapMaster(twin):
            swapped += 1
    return f"{swapped} RVT cells swapped to SLVT"


def clock_net_of(net):
    """The clock of the register behind a net, through the buffers that the flow added."""
    for _ in range(8):
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        if output_latency.is_register(inst.getMaster()):
            clocks = [iterm.getNet() for iterm in inst.getITerms() if iterm.getMTerm().getSigType() == "CLOCK"]
            return clocks[0] if clocks else None
        inputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet()]
        if len(inputs) != 1:
            return None
        net = inputs[0]
    return None


def two_more_stages(db, block):
    """Two registers between the framer output register and one framer port."""
    port = block.findBTerm(FRAMER_PORT)
    master = db.findMaster(EXTRA_REGISTER)
    if port is None or master is None or port.getNet() is None:
        targets.cannot_run("target_faults", f"no port {FRAMER_PORT} or no master {EXTRA_REGISTER}")
    net = port.getNet()
    clock = clock_net_of(net)
    if clock is None:
        targets.cannot_run("target_faults", f"no register drives {FRAMER_PORT}")

    for stage in (1, 2):
        register = odb.dbInst_create(block, master, f"selftest_stage{stage}")
        register.findITerm("CLK").connect(clock)
        register.findITerm("D").connect(net)
        net = odb.dbNet_create(block, f"selftest_stage{stage}")
        register.findITerm("QN").connect(net)
    port.disconnect()
    port.connect(net)
    return f"two registers inserted before {FRAMER_PORT} on clock net {clock.getName()}"


def wider_channel(db, block):
    """The upper left partition moves up, widening its channel."""
    dbu = block.getDbUnitsPerMicron()
    partitions = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fct_port"]
    left = sorted((inst for inst in partitions if inst.getBBox().xMin() < block.getDieArea().xMax() / 2),
                  key=lambda inst: inst.getBBox().yMin())
    if len(left) != 2:
        targets.cannot_run("target_faults", f"{len(left)} partitions on the left, two expected")
    upper = left[1]
    x, y = upper.getLocation()
    upper.setPlacementStatus("PLACED")
    upper.setLocation(x, y + int(round(CHANNEL_MOVE * dbu)))
    return f"{upper.getName()} raised by {CHANNEL_MOVE:g} um"


FAULTS = {"slvt": slvt_everywhere, "latency": two_more_stages, "channel": wider_channel}


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser(description="Write a database copy with one planted fault")
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("database")
    parser.add_argument("copy")
    args = parser.parse_args()
    if not os.path.isfile(args.database):
        targets.cannot_run("target_faults", f"{args.database} does not exist")

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    print(f"{args.fault}: {FAULTS[args.fault](db, db.getChip().getBlock())}")
    odb.write_db(db, args.copy)


if __name__ == "__main__":
    main()
