#!/usr/bin/env python3
# ==============================================================================
# floorplan.py : fct_top notched outline, macros, bumps and pin windows
# ==============================================================================

import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path

EPSILON = 1e-6


def snap(value, step):
    return round(round(value / step) * step, 6)


def snap_up(value, step):
    return round(math.ceil(value / step - EPSILON) * step, 6)


def snap_down(value, step):
    return round(math.floor(value / step + EPSILON) * step, 6)


def macro_size(lef, name):
    text = lef.read_text()
    match = re.search(rf"MACRO\s+{name}\b.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text, re.S)
    if not match:
        sys.exit(f"floorplan: no SIZE for {name} in {lef}")
    return float(match.group(1)), float(match.group(2))


def pin_span(lef, macro, pin):
    """Lowest and highest y of a pin's rectangles in a macro's LEF."""
    text = lef.read_text()
    block = re.search(rf"MACRO\s+{macro}\b(.*?)END\s+{macro}\b", text, re.S).group(1)
    body = re.search(rf"PIN\s+{pin}\b(.*?)END\s+{pin}\b", block, re.S)
    if not body:
        sys.exit(f"floorplan: no pin {pin} in {macro}")
    rects = [[float(value) for value in rect] for rect in
             re.findall(r"RECT\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)", body.group(1))]
    return min(rect[1] for rect in rects), max(rect[3] for rect in rects)


def expand(names):
    """frm_data[255:0] becomes frm_data[255] ... frm_data[0]; wildcards stay for the Tcl query."""
    result = []
    for name in names:
        match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
        if not match:
            result.append(name)
            continue
        base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
        step = 1 if last >= first else -1
        result.extend(f"{base}[{index}]" for index in range(first, last + step, step))
    return result


def inside(polygon, x, y):
    crossings = False
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings = not crossings
    return crossings


def in_box(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


# ==============================================================================
# Outline and macros
# ==============================================================================

def outline(settings, partition, pll):
    frame = settings["outline"]
    margin, row, site, track = frame["core_margin"], frame["row_step"], frame["site_step"], frame["pin_track"]
    track_offset = frame["pin_track_offset"]
    width, height = partition

    # Lower pair on R0/MY: pins on the tracks when the origin is a track multiple.
    # Upper pair on MX/R180: the top edge must sit at twice the track offset.
    lower_y = snap_up(margin, track)
    channel_floor = lower_y + height + frame["channel"]
    die_height = snap_up(channel_floor + height + margin, 2 * row)
    while True:
        upper_top = snap_down(die_height - margin - 2 * track_offset, track) + 2 * track_offset
        upper_y = round(upper_top - height, 6)
        channel = round(upper_y - (lower_y + height), 6)
        if channel >= frame["channel"] - EPSILON:
            break
        die_height = round(die_height + 2 * row, 6)
    if channel > frame["channel_max"]:
        sys.exit(f"floorplan: channel {channel} um exceeds {frame['channel_max']} um")

    column = (1 - frame["spine_fraction"]) / 2
    die_width = snap_up(max(frame["die_aspect"] * die_height, (frame["edge_strip"] + width) / column), 2 * site)
    spine_left = snap(column * die_width, site)
    spine_right = round(die_width - spine_left, 6)
    notch_height = snap(frame["notch_fraction"] * die_height, row)
    strip = round(spine_left - width, 6)

    die = [(0.0, 0.0), (spine_left, 0.0), (spine_left, notch_height), (spine_right, notch_height),
           (spine_right, 0.0), (die_width, 0.0), (die_width, die_height), (0.0, die_height)]
    top, right = round(die_height - margin, 6), round(die_width - margin, 6)
    core = [(margin, margin), (spine_left, margin), (spine_left, notch_height + margin),
            (spine_right, notch_height + margin), (spine_right, margin), (right, margin),
            (right, top), (margin, top)]

    x_of = {"left": round(spine_left - width, 6), "right": spine_right}
    y_of = {"lower": lower_y, "upper": upper_y}
    slots = []
    for slot in settings["slot"]:
        x, y = x_of[slot["side"]], y_of[slot["level"]]
        slots.append({**slot, "x": x, "y": y, "box": [x, y, round(x + width, 6), round(y + height, 6)]})

    # PLL at the top centre of the spine, its keep-out reaching the core's top edge
    pll_width, pll_height = pll
    halo = settings["pll"]["halo"]
    pll_x = snap(die_width / 2 - pll_width / 2, track)
    pll_y = margin + snap_down(top - halo - pll_height - margin, row)
    pll_box = [pll_x, pll_y, round(pll_x + pll_width, 6), round(pll_y + pll_height, 6)]
    keep_out = [round(pll_box[0] - halo, 6), round(pll_box[1] - halo, 6),
                round(pll_box[2] + halo, 6), round(pll_box[3] + halo, 6)]

    channel_centre = round(lower_y + height + channel / 2, 6)
    return {
        "die_width": die_width,
        "die_height": die_height,
        "die": die,
        "core": core,
        "margin": margin,
        "spine": [spine_left, spine_right],
        "notch": [spine_left, 0.0, spine_right, notch_height],
        "edge_strip": strip,
        "channel": channel,
        "partition": [width, height],
        "slots": slots,
        "pll": {"instance": settings["pll"]["instance"], "box": pll_box, "keep_out": keep_out,
                "centre": [round(pll_x + pll_width / 2, 6), round(pll_y + pll_height / 2, 6)]},
        "clock_root": [round(die_width / 2, 6), channel_centre],
    }


# ==============================================================================
# Bumps, straps and feed points
# ==============================================================================

def first_above(start, low, pitch):
    return start + math.ceil((low - start) / pitch - EPSILON) * pitch


def lattice(start, low, high, pitch):
    """Every start + k * pitch inside [low, high]."""
    first = first_above(start, low, pitch)
    values = []
    value = first
    while value <= high + EPSILON:
        values.append(round(value, 6))
        value += pitch
    return values


def straps(settings, plan, pll_pins):
    bumps, grid = settings["bumps"], settings["mesh"]
    pitch, pad, strap = bumps["pitch"], bumps["pad"], grid["m9_width"]
    centre_x, centre_y = plan["pll"]["centre"]
    margin = plan["margin"]
    core_box = [margin, margin, plan["die_width"] - margin, plan["die_height"] - margin]
    hole = plan["pll"]["keep_out"]

    # VDD sites at (cx - 10, cy + 10) + 40 (i, j); VSS half a pitch away
    quarter = pitch / 4
    vdd_origin = (centre_x - quarter, centre_y + quarter)
    vss_origin = (centre_x + quarter, centre_y - quarter)

    sites = []
    for net, (origin_x, origin_y) in (("VDD", vdd_origin), ("VSS", vss_origin)):
        for x in lattice(origin_x, 0.0, plan["die_width"], pitch):
            for y in lattice(origin_y, 0.0, plan["die_height"], pitch):
                if not inside(plan["die"], x, y):
                    continue
                rail = net
                if in_box(hole, x, y):
                    rail = f"{net}_PLL"
                sites.append({"net": rail, "x": x, "y": y,
                              "box": [round(x - pad / 2, 6), round(y - pad / 2, 6),
                                      round(x + pad / 2, 6), round(y + pad / 2, 6)]})

    # M9: one pdngen stripe pair per strap position under the pads, its offset
    # the first strap's centre from the core's lower-left corner; the pair
    # starts with whichever rail comes first
    def pairs(power_start, ground_start, low, offsets, width):
        result = []
        for offset in offsets:
            power = first_above(power_start + offset, low + width / 2, pitch)
            ground = first_above(ground_start + offset, low + width / 2, pitch)
            first, nets = (power, ["VDD", "VSS"]) if power < ground else (ground, ["VSS", "VDD"])
            result.append({"offset": round(first - low, 6), "nets": nets})
        return result

    # M8: evenly spaced, a quarter pitch off the VDD pads' centres, so that
    # every pad, VDD or VSS, sits over the same number of its own rail's rows
    m8_pitch, m8_width = grid["m8_pitch"], grid["m8_width"]
    m8_vdd = first_above(vdd_origin[1] + m8_pitch / 4, core_box[1] + m8_width / 2, m8_pitch)
    m8_vss = first_above(vdd_origin[1] + 3 * m8_pitch / 4, core_box[1] + m8_width / 2, m8_pitch)
    m8_first, m8_nets = (m8_vdd, ["VDD", "VSS"]) if m8_vdd < m8_vss else (m8_vss, ["VSS", "VDD"])

    mesh = {
        "M9": {"width": strap, "pitch": pitch, "spacing": round(pitch / 2 - strap, 6),
               "straps": pairs(vdd_origin[0], vss_origin[0], core_box[0], grid["m9_offsets"], strap)},
        "M8": {"width": m8_width, "pitch": m8_pitch, "spacing": round(m8_pitch / 2 - m8_width, 6),
               "offset": round(m8_first - core_box[1], 6), "nets": m8_nets},
        "M7": {"width": grid["m7_width"], "pitch": grid["m7_pitch"], "spacing": grid["m7_spacing"]},
    }

    # Strap centres that fit in the core
    def columns(start):
        return {round(x, 6) for offset in grid["m9_offsets"]
                for x in lattice(start + offset, core_box[0] + strap / 2, core_box[2] - strap / 2, pitch)}

    m9_columns = {"VDD": columns(vdd_origin[0]), "VSS": columns(vss_origin[0])}

    # PLL rails on M9 over the macro, each under its own pad
    pll_box = plan["pll"]["box"]
    pll_straps = {
        "VDD_PLL": [round(centre_x - distance, 6) for distance in bumps["pll_straps"]],
        "VSS_PLL": [round(centre_x + distance, 6) for distance in bumps["pll_straps"]],
    }

    # Feed points on the M9 straps under each pad, inside the wires' reach.
    # pdngen cuts a core strap that comes within the wide-wire spacing of the
    # PLL keep-out, so no point is taken there.
    reach = strap / 2 + grid["m9_spacing"]
    clear = [hole[0] - reach, hole[1] - reach, hole[2] + reach, hole[3] + reach]
    sources = {}
    for site in sites:
        if site["net"].endswith("_PLL"):
            # The PLL grid's straps cover the rail's own M8 pins only
            xs = pll_straps[site["net"]]
            pin_low, pin_high = (pll_box[1] + value for value in pll_pins[site["net"]])
            low, high = max(site["box"][1], pin_low), min(site["box"][3], pin_high)
            ys = [round(low + (high - low) * share, 6) for share in (0.2, 0.5, 0.8)]
        else:
            xs = [round(site["x"] + offset, 6) for offset in grid["m9_offsets"]
                  if round(site["x"] + offset, 6) in m9_columns[site["net"]]]
            # The rail's own M8 rows under the pad, where the vias are
            rows = m8_vdd if site["net"] == "VDD" else m8_vss
            reach_y = pad / 2 - m8_width / 2
            ys = lattice(rows, site["y"] - reach_y, site["y"] + reach_y, m8_pitch)
        for x in xs:
            for y in ys:
                if inside(plan["core"], x, y) and (site["net"].endswith("_PLL") or not in_box(clear, x, y)):
                    sources.setdefault(site["net"], []).append(["M9", x, y])

    return sites, mesh, pll_straps, sources


# ==============================================================================
# Pin windows
# ==============================================================================

def pin_windows(settings, plan):
    pins = settings["pins"]
    track = settings["outline"]["pin_track"]
    offset = settings["outline"]["pin_track_offset"]
    step = round(pins["pitch_tracks"] * track, 6)
    margin = pins["end_margin"]
    spine_left, spine_right = plan["spine"]
    hole = plan["pll"]["keep_out"]

    def on_track(value):
        return round(snap(value - offset, track) + offset, 6)

    centre = on_track(plan["die_width"] / 2)
    notch_height = plan["notch"][3]
    return {
        "step": step,
        "top": {
            "y": plan["die_height"], "layer": pins["top_layer"], "inside": 0, "pin_size": pins["pin_size"],
            "left": {"names": expand(pins["top_left"]), "start": on_track(hole[0] - margin),
                     "limit": spine_left + margin, "direction": -1},
            "right": {"names": expand(pins["top_right"]), "start": on_track(hole[2] + margin),
                      "limit": spine_right - margin, "direction": 1},
        },
        "notch": {
            "y": notch_height, "layer": pins["top_layer"], "inside": 1, "pin_size": pins["pin_size"],
            "centre": {"names": expand(pins["notch_centre"]), "start": centre, "limit": centre, "direction": 1},
            "left": {"names": expand(pins["notch_left"]), "start": round(centre - step, 6),
                     "limit": spine_left + margin, "direction": -1},
            "right": {"names": expand(pins["notch_right"]), "start": round(centre + step, 6),
                      "limit": spine_right - margin, "direction": 1},
        },
        "edge_layer": pins["edge_layer"],
    }


# ==============================================================================
# Output
# ==============================================================================

def tcl_value(value):
    if isinstance(value, dict):
        return "{" + " ".join(f"{key} {tcl_value(item)}" for key, item in value.items()) + "}"
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    if isinstance(value, float):
        return f"{value:g}"
    return str(value)


def write_if_changed(path, text):
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def flat(points):
    return " ".join(f"{coordinate:g}" for point in points for coordinate in point)


def main():
    parser = argparse.ArgumentParser(description="fct_top outline, macros, bumps and pin windows")
    parser.add_argument("--settings", type=Path, required=True)
    parser.add_argument("--partition-lef", type=Path, required=True)
    parser.add_argument("--pll-lef", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    settings = tomllib.loads(args.settings.read_text())
    partition = macro_size(args.partition_lef, "fct_port")
    pll = macro_size(args.pll_lef, "fct_pll")

    plan = outline(settings, partition, pll)
    pll_pins = {net: pin_span(args.pll_lef, "fct_pll", net) for net in ("VDD_PLL", "VSS_PLL")}
    sites, mesh, pll_straps, sources = straps(settings, plan, pll_pins)
    windows = pin_windows(settings, plan)

    args.out.mkdir(parents=True, exist_ok=True)
    write_if_changed(args.out / "outline.mk",
        "# Written by floorplan.py\n"
        f"export DIE_AREA  = {flat(plan['die'])}\n"
        f"export CORE_AREA = {flat(plan['core'])}\n")

    floorplan = {
        "slots": plan["slots"],
        "pll": plan["pll"],
        "clock_root": plan["clock_root"],
        "pins": windows,
        "mesh": mesh,
        "pll_straps": pll_straps,
    }
    lines = ["# Written by floorplan.py"]
    for key, value in floorplan.items():
        lines.append(f"set floorplan_{key} {tcl_value(value)}")
    write_if_changed(args.out / "floorplan.tcl", "\n".join(lines) + "\n")

    record = {**plan, "pins": windows, "mesh": mesh, "pll_straps": pll_straps, "sites": sites,
              "max_routing_layer": "M7"}
    write_if_changed(args.out / "floorplan.json", json.dumps(record, indent=2) + "\n")

    source_lines = ["# Bump feed points: layer, x, y in um, on the M9 straps under each pad", "[power.sources]"]
    for net in sorted(sources):
        points = ", ".join(f'["{layer}", {x:g}, {y:g}]' for layer, x, y in sources[net])
        source_lines.append(f"{net} = [{points}]")
    write_if_changed(args.out / "power_sources.toml", "\n".join(source_lines) + "\n")

    width, height = plan["die_width"], plan["die_height"]
    notch = plan["notch"]
    print(f"partition               {partition[0]:.3f} x {partition[1]:.3f} um")
    print(f"die                     {width:.3f} x {height:.3f} um (aspect {width / height:.3f})")
    print(f"notch                   x {notch[0]:.3f} to {notch[2]:.3f}, height {notch[3]:.3f} um "
          f"({(notch[2] - notch[0]) / width:.3f} W, {notch[3] / height:.3f} H)")
    print(f"spine                   {plan['spine'][1] - plan['spine'][0]:.3f} um wide")
    print(f"edge strip              {plan['edge_strip']:.3f} um, channel {plan['channel']:.3f} um")
    for slot in plan["slots"]:
        print(f"client {slot['client']} partition      {slot['orient']:4s} at ({slot['x']:.3f}, {slot['y']:.3f})")
    box, keep_out = plan["pll"]["box"], plan["pll"]["keep_out"]
    print(f"PLL                     ({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f}), "
          f"keep-out ({keep_out[0]:.3f}, {keep_out[1]:.3f}) to ({keep_out[2]:.3f}, {keep_out[3]:.3f})")
    for site in sites:
        if site["net"].endswith("_PLL"):
            print(f"{site['net']:8s} pad            centre ({site['x']:.3f}, {site['y']:.3f})")
    counts = {net: sum(1 for site in sites if site["net"] == net) for net in ("VDD", "VSS")}
    print(f"bump sites              {counts['VDD']} VDD, {counts['VSS']} VSS")
    print(f"feed points             " + ", ".join(f"{net} {len(points)}" for net, points in sorted(sources.items())))


if __name__ == "__main__":
    main()
