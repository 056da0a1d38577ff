#!/usr/bin/env python3
# ==============================================================================
# floorplan.py : fct_port outline, stacks and pin windows from synthesis
# ==============================================================================

import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path

ORIENTATION = {"west": "R0", "east": "MY"}


def snap(value, step):
    return round(round(value / step) * step, 6)


def snap_up(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 6)


def macro_size(lef_dir, master):
    text = (lef_dir / f"{master}.lef").read_text()
    match = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text)
    if not match:
        sys.exit(f"floorplan: no SIZE in {master}.lef")
    return float(match.group(1)), float(match.group(2))


def clipped_area(box, core):
    x0, y0 = max(box[0], core[0]), max(box[1], core[1])
    x1, y1 = min(box[2], core[2]), min(box[3], core[3])
    return max(0.0, x1 - x0) * max(0.0, y1 - y0)


def layout(settings, sizes, top_height):
    outline = settings["outline"]
    macros = settings["macros"]
    stacks = settings["stack"]
    grid, margin, halo = outline["grid"], outline["core_margin"], macros["halo"]

    top_width = outline["die_aspect"] * top_height
    width = snap_up(top_width * (1 - outline["spine_fraction"]) / 2 - outline["edge_strip"], grid)
    height = snap_up((top_height - outline["stack_channel"] - 2 * outline["top_margin"]) / 2, grid)
    core = (margin, margin, width - margin, height - margin)

    stack_widths = [sizes[stack["master"]][0] for stack in stacks]
    free_width = (core[2] - core[0]) - sum(stack_widths)
    weights = [stack.get("channel", 0.0) for stack in stacks[1:]]
    channels = [free_width * weight / sum(weights) for weight in weights]

    placed = []
    x = core[0]
    for index, stack in enumerate(stacks):
        macro_width, macro_height = sizes[stack["master"]]
        if index == len(stacks) - 1:
            x = core[2] - macro_width
        elif index > 0:
            x = snap(x + channels[index - 1], 0.054)
        placed.append({
            "name": stack["name"],
            "master": stack["master"],
            "path": stack["path"],
            "count": stack["count"],
            "pins": stack["pins"],
            "orient": ORIENTATION[stack["pins"]],
            "x": round(x, 6),
            "y": core[1],
            "width": macro_width,
            "height": macro_height * stack["count"],
            "pitch": macro_height,
        })
        x += macro_width

    blocked = sum(clipped_area((s["x"] - halo, s["y"] - halo, s["x"] + s["width"] + halo,
                                s["y"] + s["height"] + halo), core) for s in placed)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return {
        "top_width": top_width,
        "top_height": top_height,
        "die": (0.0, 0.0, width, height),
        "core": core,
        "core_area": core_area,
        "blocked_area": blocked,
        "stacks": placed,
    }


def channels_between(stacks):
    gaps = []
    for west, east in zip(stacks, stacks[1:]):
        gap = east["x"] - (west["x"] + west["width"])
        facing = west["pins"] == "east" or east["pins"] == "west"
        gaps.append({"west": west["name"], "east": east["name"], "width": round(gap, 3), "pin_edge": facing})
    return gaps


def solve(settings, sizes, routed_area):
    target = settings["outline"]["utilization"]

    def utilization(top_height):
        plan = layout(settings, sizes, top_height)
        return routed_area / (plan["core_area"] - plan["blocked_area"]), plan

    low, high = 50.0, 2000.0
    for _ in range(60):
        middle = (low + high) / 2
        value, _ = utilization(middle)
        if value > target:
            low = middle
        else:
            high = middle

    # The outline moves in grid steps, so the smallest outline at or under the
    # target can sit most of a step below it. Take the next smaller outline
    # where it comes nearer the target, so the routed share lands within half
    # a step of it on either side.
    under = utilization(high)
    step = high
    while True:
        step -= 0.001
        over = utilization(step)
        if over[1]["die"] != under[1]["die"]:
            break
    return over if abs(over[0] - target) < abs(under[0] - target) else under


def pin_windows(settings, plan):
    pins = settings["pins"]
    outline = settings["outline"]
    halo = settings["macros"]["halo"]
    die = plan["die"]
    notch_height = outline["notch_fraction"] * plan["top_height"]
    west_stack = plan["stacks"][0]
    west_low = west_stack["y"] + west_stack["height"] + halo + pins["stack_margin"]
    east_low = notch_height + pins["notch_margin"]
    return {
        "layer": pins["layer"],
        "notch_height": round(notch_height, 3),
        "west": {"names": pins["west"], "low": round(west_low, 3), "high": die[3]},
        "east": {"names": pins["east"], "low": round(east_low, 3), "high": die[3]},
        "clock": {"name": pins["clock"], "x": die[2], "y": round(die[3] - pins["clock_offset"], 3)},
    }


def write_if_changed(path, text):
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def tcl_dict(mapping):
    items = []
    for key, value in mapping.items():
        if isinstance(value, dict):
            items.append(f"{key} {{{tcl_dict(value)}}}")
        elif isinstance(value, (list, tuple)):
            items.append(f"{key} {{{' '.join(str(item) for item in value)}}}")
        else:
            items.append(f"{key} {value}")
    return " ".join(items)


def main():
    parser = argparse.ArgumentParser(description="fct_port outline, stacks and pin windows")
    parser.add_argument("--settings", type=Path, required=True)
    parser.add_argument("--cells", type=Path, required=True, help="JSON written by cell_count.py")
    parser.add_argument("--lef-dir", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    settings = tomllib.loads(args.settings.read_text())
    cells = json.loads(args.cells.read_text())
    sizes = {stack["master"]: macro_size(args.lef_dir, stack["master"]) for stack in settings["stack"]}

    expected = {}
    for stack in settings["stack"]:
        expected[stack["master"]] = expected.get(stack["master"], 0) + stack["count"]
    if expected != cells["macros"]:
        sys.exit(f"floorplan: the stacks hold {expected}, the netlist has {cells['macros']}")

    synthesized = cells["cell_area_um2"]
    routed = settings["outline"]["routed_growth"] * synthesized
    utilization, plan = solve(settings, sizes, routed)
    windows = pin_windows(settings, plan)
    gaps = channels_between(plan["stacks"])

    minimum = settings["macros"]["min_channel"]
    for gap in gaps:
        if gap["width"] < minimum:
            sys.exit(f"floorplan: channel {gap['west']} to {gap['east']} is {gap['width']} um, under {minimum} um")

    die, core = plan["die"], plan["core"]
    args.out.mkdir(parents=True, exist_ok=True)
    write_if_changed(args.out / "outline.mk",
        "# Written by floorplan.py\n"
        f"export DIE_AREA  = {' '.join(f'{value:g}' for value in die)}\n"
        f"export CORE_AREA = {' '.join(f'{value:g}' for value in core)}\n")

    lines = ["# Written by floorplan.py", f"set floorplan_halo {settings['macros']['halo']}", "set floorplan_stacks {"]
    for stack in plan["stacks"]:
        lines.append(f"  {{{tcl_dict({key: stack[key] for key in ('name', 'master', 'path', 'count', 'orient', 'x', 'y', 'pitch')})}}}")
    lines.append("}")
    lines.append(f"set floorplan_pins {{{tcl_dict(windows)}}}")
    write_if_changed(args.out / "floorplan.tcl", "\n".join(lines) + "\n")

    record = {
        "synthesized_area_um2": synthesized,
        "routed_area_um2": round(routed, 3),
        "routed_growth": settings["outline"]["routed_growth"],
        "placed_growth": settings["outline"]["placed_growth"],
        "utilization": round(utilization, 4),
        "die": die,
        "core": core,
        "top_die": [round(plan["top_width"], 3), round(plan["top_height"], 3)],
        "blocked_area_um2": round(plan["blocked_area"], 3),
        "halo": settings["macros"]["halo"],
        "min_channel": minimum,
        "stacks": plan["stacks"],
        "channels": gaps,
        "pins": windows,
    }
    write_if_changed(args.out / "floorplan.json", json.dumps(record, indent=2) + "\n")

    print(f"synthesized cell area   {synthesized:10.1f} um2")
    print(f"routed estimate         {routed:10.1f} um2")
    print(f"partition               {die[2]:.2f} x {die[3]:.2f} um, core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")
    print(f"macros with halos       {plan['blocked_area']:10.1f} um2")
    print(f"utilization at routing  {100 * utilization:10.1f} %")
    print(f"top die                 {plan['top_width']:.1f} x {plan['top_height']:.1f} um, "
          f"notch {settings['outline']['spine_fraction'] * plan['top_width']:.1f} x {windows['notch_height']:.1f} um")
    for stack in plan["stacks"]:
        print(f"stack {stack['name']:14s} {stack['orient']:3s} x {stack['x']:7.3f}  pins {stack['pins']}")
    for gap in gaps:
        print(f"channel {gap['west']} to {gap['east']}: {gap['width']:.2f} um")


if __name__ == "__main__":
    main()
