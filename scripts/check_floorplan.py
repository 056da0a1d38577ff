# ==============================================================================
# check_floorplan.py : placed partition against floorplan and scan targets
# ==============================================================================

import argparse
import fnmatch
import json
import os
import re
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
import utilization  # noqa: E402

UTILIZATION_RANGE = (0.44, 0.52)
SLVT_LIMIT = 0.32
TOP_LAYER = "M6"
SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL")
SCAN_READY_FLOPS = ("DFFHQN", "SDFH")
TOLERANCE_UM = 0.1


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, item, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {item:22s} {detail}")
        if not passed:
            self.failures += 1


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else 99


def overlap(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def box(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def pin_side(inst):
    # Signal pins of a register file all sit on one vertical edge
    bbox = inst.getBBox()
    middle = (bbox.xMin() + bbox.xMax()) / 2
    sides = set()
    for iterm in inst.getITerms():
        if iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getBBox()
        sides.add("west" if (pin.xMin() + pin.xMax()) / 2 < middle else "east")
    return sides.pop() if len(sides) == 1 else "mixed"


def is_routed(block):
    return any(net.getWire() is not None for net in block.getNets()
               if net.getSigType() not in ("POWER", "GROUND"))


def check_utilization(report, block, plan):
    # Before routing the window holds the projection by the growth still to come
    # from the clock tree, hold cells and repair, as the outline was sized
    figures = utilization.measure(block, plan["halo"])
    growth = 1.0 if is_routed(block) else plan["routed_growth"] / plan["placed_growth"]
    projected = figures["utilization"] * growth
    low, high = UTILIZATION_RANGE
    report.check("utilization", low <= projected <= high,
                 f"{100 * figures['utilization']:.1f}% (cells {figures['cell_area_um2']:.0f} um2 over "
                 f"{figures['core_area_um2'] - figures['macro_halo_area_um2']:.0f} um2), "
                 f"{100 * projected:.1f}% at routing, target {100 * low:.0f} to {100 * high:.0f}%")


def find_stacks(block, plan):
    taken = set()
    stacks = []
    for stack in plan["stacks"]:
        found = sorted((inst for inst in block.getInsts()
                        if inst.getMaster().getName() == stack["master"]
                        and fnmatch.fnmatchcase(inst.getName(), stack["path"])
                        and inst.getName() not in taken),
                       key=lambda inst: natural_key(inst.getName()))[:stack["count"]]
        taken.update(inst.getName() for inst in found)
        stacks.append((stack, found))
    return stacks, taken


def check_macros(report, block, plan, dbu):
    core = block.getCoreArea()
    tolerance = TOLERANCE_UM * dbu
    stacks, taken = find_stacks(block, plan)
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    stray = [inst.getName() for inst in macros if inst.getName() not in taken]
    report.check("macro stacks", not stray and all(len(found) == 2 for _, found in stacks),
                 f"{len(stacks)} stacks of two, {len(macros)} macros"
                 + (f", outside any stack: {stray}" if stray else ""))

    for stack, found in stacks:
        if len(found) != 2:
            report.check(f"stack {stack['name']}", False, f"{len(found)} macros found, two expected")
            continue
        lower, upper = sorted(found, key=lambda inst: inst.getBBox().yMin())
        low_box, high_box = lower.getBBox(), upper.getBBox()
        flush = abs(low_box.yMin() - core.yMin()) <= tolerance
        stacked = (abs(high_box.yMin() - low_box.yMax()) <= tolerance and low_box.xMin() == high_box.xMin())
        report.check(f"stack {stack['name']}", flush and stacked,
                     f"south edge {'flush' if flush else 'off by %.3f um' % ((low_box.yMin() - core.yMin()) / dbu)}, "
                     f"{'stacked' if stacked else 'not stacked'} at x {low_box.xMin() / dbu:.3f}")
        sides = {pin_side(inst) for inst in found}
        orients = {inst.getOrient() for inst in found}
        report.check(f"orientation {stack['name']}", sides == {stack["pins"]},
                     f"{'/'.join(sorted(orients))}, pins face {'/'.join(sorted(sides))}, {stack['pins']} planned")

    placed = [(stack, found) for stack, found in stacks if found]
    order = [stack["name"] for stack, found in sorted(placed, key=lambda item: item[1][0].getBBox().xMin())]
    report.check("stack order", order == [stack["name"] for stack, _ in placed],
                 "west to east: " + ", ".join(order))
    if placed:
        west = min(found[0].getBBox().xMin() for _, found in placed)
        east = max(found[0].getBBox().xMax() for _, found in placed)
        report.check("stack ends", west == core.xMin() and east == core.xMax(),
                     f"west stack at core edge {'yes' if west == core.xMin() else 'no'}, "
                     f"east stack at core edge {'yes' if east == core.xMax() else 'no'}")
    return placed


def check_halos(report, block, plan, dbu):
    halo = int(round(plan["halo"] * dbu))
    keep_outs = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            x0, y0, x1, y1 = box(inst.getBBox())
            keep_outs.append((inst.getName(), (x0 - halo, y0 - halo, x1 + halo, y1 + halo)))
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        cell = box(inst.getBBox())
        for name, keep_out in keep_outs:
            if overlap(cell, keep_out):
                intruders.append(f"{inst.getName()} in {name}")
    report.check("halos", not intruders,
                 f"{plan['halo']:.1f} um around {len(keep_outs)} macros, {len(intruders)} cells inside"
                 + (f": {intruders[:3]}" if intruders else ""))


def check_channels(report, block, placed, plan, dbu):
    minimum = plan["min_channel"] * dbu
    cells = [box(inst.getBBox()) for inst in block.getInsts()
             if not inst.getMaster().isBlock() and inst.isPlaced()]
    ordered = sorted(placed, key=lambda item: item[1][0].getBBox().xMin())
    for (west, west_found), (east, east_found) in zip(ordered, ordered[1:]):
        facing = pin_side(west_found[0]) == "east" or pin_side(east_found[0]) == "west"
        left = max(inst.getBBox().xMax() for inst in west_found)
        right = min(inst.getBBox().xMin() for inst in east_found)
        bottom = min(inst.getBBox().yMin() for inst in west_found + east_found)
        top = min(max(inst.getBBox().yMax() for inst in west_found), max(inst.getBBox().yMax() for inst in east_found))
        inside = sum(1 for cell in cells if overlap(cell, (left, bottom, right, top)))
        width = right - left
        passed = not facing or width >= minimum or inside == 0
        report.check(f"channel {west['name']}", passed,
                     f"to {east['name']}: {width / dbu:.2f} um, {inside} cells"
                     + (", facing pin edges" if facing else ""))


def check_pins(report, block, plan, dbu):
    die = block.getDieArea()
    pins = plan["pins"]
    tolerance = TOLERANCE_UM * dbu
    edges = {}
    for bterm in block.getBTerms():
        if bterm.getNet().getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                x = (shape.xMin() + shape.xMax()) / 2
                y = (shape.yMin() + shape.yMax()) / 2
                side = ("west" if shape.xMin() <= die.xMin() else "east" if shape.xMax() >= die.xMax()
                        else "south" if shape.yMin() <= die.yMin() else "north" if shape.yMax() >= die.yMax()
                        else "inside")
                edges[bterm.getName()] = (side, x / dbu, y / dbu, shape.getTechLayer().getName())

    for side in ("west", "east"):
        window = pins[side]
        names = [name for name in edges if any(fnmatch.fnmatchcase(name, pattern) for pattern in window["names"])]
        wrong = [name for name in names
                 if edges[name][0] != side or not window["low"] - TOLERANCE_UM <= edges[name][2] <= window["high"]]
        report.check(f"pins {side}", names and not wrong,
                     f"{len(names)} pins on the {side} edge between {window['low']:.1f} and {window['high']:.1f} um"
                     + (f", misplaced: {wrong[:4]}" if wrong else ""))

    clock = pins["clock"]["name"]
    if clock not in edges:
        report.check("clock pin", False, f"{clock} has no placed pin")
    else:
        side, _, y, _ = edges[clock]
        highest = max(entry[2] for name, entry in edges.items() if entry[0] == "east")
        report.check("clock pin", side == "east" and y >= highest - tolerance / dbu,
                     f"{clock} on the {side} edge at {y:.2f} um, highest east pin at {highest:.2f} um")

    unplaced = [bterm.getName() for bterm in block.getBTerms() if bterm.getName() not in edges
                and bterm.getNet().getSigType() not in ("POWER", "GROUND")]
    report.check("pins placed", not unplaced, f"{len(edges)} signal pins" +
                 (f", unplaced: {unplaced[:4]}" if unplaced else ""))
    return edges


def check_layers(report, block, edges):
    top = layer_number(TOP_LAYER)
    setting = os.environ.get("MAX_ROUTING_LAYER")
    report.check("routing layer setting", setting == TOP_LAYER,
                 f"MAX_ROUTING_LAYER {setting or '(not set: run through the flow)'}, {TOP_LAYER} expected")

    high_pins = [name for name, entry in edges.items() if layer_number(entry[3]) > top]
    high_wires = set()
    supply_top = 0
    supply_pins = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for shape in swire.getWires():
                    if not shape.isVia():
                        supply_top = max(supply_top, layer_number(shape.getTechLayer().getName()))
            for bterm in net.getBTerms():
                for bpin in bterm.getBPins():
                    for shape in bpin.getBoxes():
                        supply_pins.add(shape.getTechLayer().getName())
            continue
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while (operation := decoder.next()) != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer_number(layer.getName()) > top:
                high_wires.add(net.getName())
                break
    report.check("signal layers", not high_pins and not high_wires,
                 f"signal pins and wires on M1 to {TOP_LAYER}"
                 + (f", above: {sorted(high_pins)[:3]} {sorted(high_wires)[:3]}" if high_pins or high_wires else ""))
    report.check("supply layers", supply_top == top and supply_pins == {TOP_LAYER},
                 f"grid up to M{supply_top}, supply pins on {'/'.join(sorted(supply_pins)) or 'none'}")


def check_cells(report, block):
    masters = [inst.getMaster() for inst in block.getInsts()
               if utilization.is_counted(inst.getMaster())]
    flops = [master.getName() for master in masters if master.getName().startswith(SEQUENTIAL)]
    not_ready = sorted({name for name in flops if not name.startswith(SCAN_READY_FLOPS)})
    report.check("scan-ready flops", flops and not not_ready,
                 f"{len(flops)} flops" + (f", without a scan twin: {not_ready}" if not_ready else
                                          ", all DFFHQN or SDFH"))
    dont_use = os.environ.get("DONT_USE_CELLS", "")
    report.check("scan setting", "DFFHQx4" in dont_use,
                 "DFFHQx4 in DONT_USE_CELLS" if "DFFHQx4" in dont_use else
                 "DONT_USE_CELLS lacks DFFHQx4 (or the check ran outside the flow)")

    slvt = sum(1 for master in masters if master.getName().endswith("_SL"))
    share = slvt / len(masters) if masters else 1.0
    report.check("SLVT share", share <= SLVT_LIMIT,
                 f"{100 * share:.1f}% of {len(masters)} cells, at most {100 * SLVT_LIMIT:.0f}%")


def main():
    parser = argparse.ArgumentParser(description="Placed partition against floorplan and scan targets")
    parser.add_argument("database", nargs="?", default=os.environ.get("CHECK_ODB"))
    parser.add_argument("--floorplan", default=os.environ.get("CHECK_FLOORPLAN"),
                        help="floorplan.json written by the floorplan generator")
    args = parser.parse_args()
    if not args.database or not args.floorplan:
        sys.exit("check_floorplan: name a database and the floorplan record")

    plan = json.loads(Path(args.floorplan).read_text())
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    report = Report()
    check_utilization(report, block, plan)
    check_halos(report, block, plan, dbu)
    placed = check_macros(report, block, plan, dbu)
    check_channels(report, block, placed, plan, dbu)
    edges = check_pins(report, block, plan, dbu)
    check_layers(report, block, edges)
    check_cells(report, block)

    print(f"{report.failures} failed" if report.failures else "floorplan and scan targets met")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
