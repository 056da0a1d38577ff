#!/usr/bin/env python3
# ==============================================================================
# check_top_floorplan.py : fct_top layout against its floorplan targets
# ==============================================================================

import argparse
import json
import os
import re
import sys

import odb

ASPECT             = 1.40    # die width over height
NOTCH_WIDTH        = 0.30    # of the die width
NOTCH_HEIGHT       = 0.25    # of the die height
PROPORTION_TOLERANCE = 0.01  # of the die width or height
EDGE_STRIP_MIN     = 5.0     # lane buffer strip, um
CHANNEL_MAX        = 12.0    # plain channel between stacked partitions, um
PLL_HALO           = 8.0     # keep-out around the PLL, um
PLL_BLOCKED        = [f"M{level}" for level in range(1, 8)]
MESH_LAYERS        = ("M8", "M9")
PLL_STRAPS_MIN     = 3
TOP_ROUTING_LAYER  = "M7"
ORIENTATION        = {"lower left": "R0", "lower right": "MY", "upper left": "MX", "upper right": "R180"}
EXACT              = 0.0015  # um, one database unit and rounding

TOP_EDGE_PORTS   = (r"paddr\[\d+\]", "psel", "penable", "pwrite", r"pwdata\[\d+\]", r"prdata\[\d+\]",
                    "pready", "pslverr", "ref_clk", "test_clk", "pclk", "presetn", "core_rst_n",
                    "scan_en", "scan_mode", r"scan_in\[\d+\]", r"scan_out\[\d+\]")
NOTCH_EDGE_PORTS = (r"frm_.*", "core_clk_out")


class Report:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def check(self, condition, text):
        if condition:
            self.passes += 1
        else:
            self.failures.append(text)
        return condition


def microns(value, dbu):
    return value / dbu


def box_um(box, dbu):
    return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def contains(outer, inner):
    return (outer[0] - EXACT <= inner[0] and outer[1] - EXACT <= inner[1]
            and inner[2] <= outer[2] + EXACT and inner[3] <= outer[3] + EXACT)


def polygon_points(block, dbu):
    points = [(point.x() / dbu, point.y() / dbu) for point in block.getDieAreaPolygon().getPoints()]
    if len(points) > 1 and points[0] == points[-1]:
        points.pop()
    return points


# ==============================================================================
# Outline
# ==============================================================================

def check_outline(block, plan, report, dbu):
    die = box_um(block.getDieArea(), dbu)
    width, height = die[2] - die[0], die[3] - die[1]
    points = polygon_points(block, dbu)
    report.check(len(points) == 8, f"die outline has {len(points)} vertices, not the eight of a notched rectangle")

    notch_left, notch_right = plan["notch"][0], plan["notch"][2]
    notch_top = plan["notch"][3]
    expected = {(0.0, 0.0), (notch_left, 0.0), (notch_left, notch_top), (notch_right, notch_top),
                (notch_right, 0.0), (width, 0.0), (width, height), (0.0, height)}
    found = {(round(x, 3), round(y, 3)) for x, y in points}
    report.check(found == {(round(x, 3), round(y, 3)) for x, y in expected},
                 f"die outline {sorted(found)} is not the planned notched rectangle")

    report.check(abs(width / height - ASPECT) <= ASPECT * PROPORTION_TOLERANCE * 2,
                 f"die aspect {width / height:.3f}, not {ASPECT}")
    notch_width = notch_right - notch_left
    report.check(abs(notch_width - NOTCH_WIDTH * width) <= PROPORTION_TOLERANCE * width,
                 f"notch {notch_width:.3f} um wide, not {NOTCH_WIDTH} of {width:.3f} um")
    report.check(abs(notch_top - NOTCH_HEIGHT * height) <= PROPORTION_TOLERANCE * height,
                 f"notch {notch_top:.3f} um high, not {NOTCH_HEIGHT} of {height:.3f} um")
    report.check(abs((notch_left + notch_right) / 2 - width / 2) <= EXACT,
                 "notch is not centred on the die")
    return die, notch_left, notch_right, notch_top


# ==============================================================================
# Partitions
# ==============================================================================

def driving_port(net, depth=4):
    """The top port behind a net, through the buffers that the flow added."""
    for _ in range(depth):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inputs = [iterm for iterm in drivers[0].getInst().getITerms()
                  if iterm.isInputSignal() and iterm.getNet() is not None]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


def client_of(inst):
    for iterm in inst.getITerms():
        if iterm.getMTerm().getName() == "lane_data[0]":
            match = re.fullmatch(r"client(\d)_data\[0\]", driving_port(iterm.getNet()) or "")
            if match:
                return int(match.group(1))
    return None


def check_partitions(block, plan, report, dbu, die, spine):
    notch_left, notch_right, notch_top = spine
    width, height = die[2], die[3]
    partitions = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fct_port"]
    report.check(len(partitions) == 4, f"{len(partitions)} fct_port instances, not four")

    slots = {slot["client"]: slot for slot in plan["slots"]}
    boxes = {}
    for inst in partitions:
        name = inst.getName()
        box = box_um(inst.getBBox(), dbu)
        client = client_of(inst)
        if not report.check(client in slots, f"{name} takes no client's lanes"):
            continue
        slot = slots[client]
        boxes[client] = box

        side = "left" if (box[0] + box[2]) / 2 < width / 2 else "right"
        level = "lower" if (box[1] + box[3]) / 2 < height / 2 else "upper"
        report.check(side == slot["side"] and level == slot["level"],
                     f"{name} (client {client}) sits {level} {side}, planned {slot['level']} {slot['side']}")
        report.check(inst.getOrient() == ORIENTATION[f"{level} {side}"],
                     f"{name} is {inst.getOrient()} at {level} {side}, not {ORIENTATION[f'{level} {side}']}")
        report.check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "FIXED", "COVER"),
                     f"{name} is not fixed ({inst.getPlacementStatus()})")
        report.check(abs(box[0] - slot["x"]) <= EXACT and abs(box[1] - slot["y"]) <= EXACT,
                     f"{name} at ({box[0]:.3f}, {box[1]:.3f}), planned ({slot['x']}, {slot['y']})")

        # Spine-facing edge: the spine is exactly as wide as the notch
        inner = box[2] if side == "left" else box[0]
        report.check(abs(inner - (notch_left if side == "left" else notch_right)) <= EXACT,
                     f"{name} inner edge at {inner:.3f} um, not on the notch edge")
        strip = box[0] if side == "left" else width - box[2]
        report.check(strip >= EDGE_STRIP_MIN - EXACT, f"{name} leaves a {strip:.3f} um lane strip")

        # Inner-edge pins clear of the notch, and the clock pin near the die centre
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            pin = box_um(iterm.getBBox(), dbu)
            on_inner = abs(pin[0] - inner) <= 0.2 or abs(pin[2] - inner) <= 0.2
            if on_inner and level == "lower":
                report.check(pin[1] >= notch_top, f"{name}/{mterm.getName()} faces the notch at y {pin[1]:.3f}")
            if mterm.getName() == "core_clk":
                report.check(on_inner, f"{name} clock pin is not on its inner edge")
                distance = abs((pin[1] + pin[3]) / 2 - height / 2)
                report.check(distance <= 0.1 * height,
                             f"{name} clock pin {distance:.3f} um from mid-height")

    for lower, upper in ((0, 1), (2, 3)):
        if lower in boxes and upper in boxes:
            channel = boxes[upper][1] - boxes[lower][3]
            report.check(0 < channel <= CHANNEL_MAX + EXACT,
                         f"channel between partitions of clients {lower} and {upper} is {channel:.3f} um")
    return boxes


# ==============================================================================
# PLL, keep-out and supplies
# ==============================================================================

def check_pll(block, plan, report, dbu, die, notch_left, notch_right):
    plls = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fct_pll"]
    if not report.check(len(plls) == 1, f"{len(plls)} fct_pll instances, not one"):
        return
    pll = plls[0]
    box = box_um(pll.getBBox(), dbu)
    centre_x = (box[0] + box[2]) / 2
    report.check(abs(centre_x - die[2] / 2) <= 0.05, f"PLL centre x {centre_x:.3f}, not the die centre")
    report.check(notch_left <= box[0] and box[2] <= notch_right, "PLL is not within the spine")
    report.check(pll.getOrient() == "R0", f"PLL is {pll.getOrient()}, its pins must face south")
    report.check(die[3] - box[3] <= PLL_HALO + 2.0, f"PLL top {die[3] - box[3]:.3f} um below the top edge")
    report.check(pll.getPlacementStatus() in ("FIRM", "LOCKED", "FIXED", "COVER"), "PLL is not fixed")

    # M1 to M7 blocked over the macro by its own abstract
    master = pll.getMaster()
    master_area = master.getWidth() * master.getHeight()
    covered = {}
    for obstruction in master.getObstructions():
        layer = obstruction.getTechLayer()
        if layer is not None:
            covered[layer.getName()] = covered.get(layer.getName(), 0) + obstruction.getDX() * obstruction.getDY()
    open_layers = [layer for layer in PLL_BLOCKED if covered.get(layer, 0) < 0.97 * master_area]
    report.check(not open_layers, f"PLL abstract leaves {open_layers} open over the macro")

    # Keep-out: no cell and no row
    keep_out = [box[0] - PLL_HALO, box[1] - PLL_HALO, box[2] + PLL_HALO, box[3] + PLL_HALO]
    intruders = [inst.getName() for inst in block.getInsts()
                 if inst != pll and inst.isPlaced() and overlap(box_um(inst.getBBox(), dbu), keep_out)]
    report.check(not intruders, f"{len(intruders)} instances in the PLL keep-out: {intruders[:5]}")
    rows = [row.getName() for row in block.getRows() if overlap(box_um(row.getBBox(), dbu), keep_out)]
    report.check(not rows, f"{len(rows)} rows in the PLL keep-out: {rows[:3]}")

    # Both PLL pads in the hole, the PLL midway between them
    pads = {site["net"]: site for site in plan["sites"] if site["net"].endswith("_PLL")}
    report.check(set(pads) == {"VDD_PLL", "VSS_PLL"}, f"PLL pads {sorted(pads)}")
    for site in pads.values():
        report.check(contains(keep_out, site["box"]), f"{site['net']} pad is not inside the mesh hole")
    if len(pads) == 2:
        middle = [(pads["VDD_PLL"]["x"] + pads["VSS_PLL"]["x"]) / 2, (pads["VDD_PLL"]["y"] + pads["VSS_PLL"]["y"]) / 2]
        centre = [(box[0] + box[2]) / 2, (box[1] + box[3]) / 2]
        report.check(abs(middle[0] - centre[0]) <= EXACT and abs(middle[1] - centre[1]) <= EXACT,
                     f"PLL centre {centre} is not midway between its pads {middle}")

    # No core strap of the mesh in the hole
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        if not report.check(net is not None, f"no net {net_name}"):
            continue
        inside = 0
        for wire in net.getSWires():
            for shape in wire.getWires():
                if shape.isVia() or shape.getTechLayer().getName() not in MESH_LAYERS:
                    continue
                if overlap(box_um(shape, dbu), keep_out):
                    inside += 1
        report.check(inside == 0, f"{inside} {net_name} mesh straps enter the PLL hole")

    # Each PLL rail on at least three M9 straps joined to its own M8 pins
    for net_name in ("VDD_PLL", "VSS_PLL"):
        net = block.findNet(net_name)
        if not report.check(net is not None, f"no net {net_name}"):
            continue
        straps, joined = [], 0
        vias = []
        for wire in net.getSWires():
            for shape in wire.getWires():
                if shape.isVia():
                    vias.append(box_um(shape, dbu))
                elif shape.getTechLayer().getName() == "M9":
                    straps.append(box_um(shape, dbu))
        pad = pads.get(net_name)
        for strap in straps:
            if any(overlap(strap, via) for via in vias):
                joined += 1
            if pad:
                report.check(overlap(strap, pad["box"]), f"{net_name} strap at x {strap[0]:.3f} is not under its pad")
        report.check(joined >= PLL_STRAPS_MIN, f"{net_name} reaches its pins on {joined} M9 straps")
        others = [name for name in ("VDD", "VSS") if block.findNet(name) is not None]
        for other in others:
            report.check(net != block.findNet(other), f"{net_name} is joined to {other}")
        terms = [iterm for iterm in pll.getITerms() if iterm.getMTerm().getName() == net_name]
        report.check(bool(terms) and terms[0].getNet() == net, f"PLL pin {net_name} is not on net {net_name}")


# ==============================================================================
# Pins and layers
# ==============================================================================

def check_pins(block, plan, report, dbu, die, spine, boxes):
    notch_left, notch_right, notch_top = spine
    keep_out = plan["pll"]["keep_out"]
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = bterm.getBPins()
        if not report.check(len(pins) > 0, f"port {name} has no pin"):
            continue
        shapes = pins[0].getBoxes()
        pin = box_um(shapes[0], dbu)
        layer = shapes[0].getTechLayer().getName()
        x, y = (pin[0] + pin[2]) / 2, (pin[1] + pin[3]) / 2

        report.check(layer in ("M4", "M5", "M6", "M7"), f"port {name} on {layer}, above the top's signal layers")
        client = re.fullmatch(r"client(\d)_(data|valid)\[\d+\]", name)
        if client:
            number = int(client.group(1))
            slot = next(slot for slot in plan["slots"] if slot["client"] == number)
            edge = pin[0] <= EXACT if slot["side"] == "left" else pin[2] >= die[2] - EXACT
            report.check(edge, f"{name} is not on the {slot['side']} edge")
            if number in boxes:
                partition = boxes[number]
                report.check(partition[1] <= y <= partition[3], f"{name} at y {y:.3f} is not beside its partition")
        elif any(re.fullmatch(pattern, name) for pattern in NOTCH_EDGE_PORTS):
            report.check(abs(pin[1] - notch_top) <= EXACT or abs(pin[3] - notch_top) <= EXACT,
                         f"{name} is not on the notch's top edge")
            report.check(notch_left <= x <= notch_right, f"{name} at x {x:.3f} is outside the notch")
        elif any(re.fullmatch(pattern, name) for pattern in TOP_EDGE_PORTS):
            report.check(pin[3] >= die[3] - EXACT, f"{name} is not on the top edge")
            report.check(notch_left <= x <= notch_right, f"{name} at x {x:.3f} is outside the spine")
            report.check(not (keep_out[0] < x < keep_out[2]), f"{name} at x {x:.3f} lies over the PLL keep-out")
        else:
            report.failures.append(f"port {name} has no planned edge")

    # Top signals stay on M1 to M7; M8 and M9 carry supplies only
    limit = os.environ.get("MAX_ROUTING_LAYER")
    report.check(limit == TOP_ROUTING_LAYER, f"the flow routes up to {limit}, not {TOP_ROUTING_LAYER}")
    report.check(plan.get("max_routing_layer") == TOP_ROUTING_LAYER, "floorplan record names another top layer")
    signal_pins_high = [bterm.getName() for bterm in block.getBTerms()
                        if bterm.getSigType() not in ("POWER", "GROUND") and bterm.getBPins()
                        and bterm.getBPins()[0].getBoxes()[0].getTechLayer().getName() in MESH_LAYERS]
    report.check(not signal_pins_high, f"signal pins on M8 or M9: {signal_pins_high[:5]}")

# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser(description="fct_top layout against its floorplan targets")
    parser.add_argument("database", nargs="?", default=os.environ.get("CHECK_ODB"))
    parser.add_argument("--floorplan", default=os.environ.get("CHECK_FLOORPLAN"))
    args = parser.parse_args()
    if not args.database or not args.floorplan:
        sys.exit("check_top_floorplan: name a database and a floorplan record")

    plan = json.loads(open(args.floorplan).read())
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    report = Report()
    die, notch_left, notch_right, notch_top = check_outline(block, plan, report, dbu)
    spine = (notch_left, notch_right, notch_top)
    boxes = check_partitions(block, plan, report, dbu, die, spine)
    check_pll(block, plan, report, dbu, die, notch_left, notch_right)
    check_pins(block, plan, report, dbu, die, spine, boxes)

    print(f"top floorplan of {os.path.basename(args.database)}: {report.passes} checks passed, "
          f"{len(report.failures)} failed")
    for failure in report.failures:
        print(f"FAIL {failure}")
    if report.failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
