#!/usr/bin/env python3
# ==============================================================================
# break_chain.py : netlist copy with one scan input tied low
# ==============================================================================

import argparse
import re
import sys

INSTANCE_START = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
CONNECTION     = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")

# Buffers and lockup latches that a scan path may pass through
PASS_THROUGH   = re.compile(r"^(BUF|HB|DLL)\w*_ASAP7_75t_\w+$")


def verilog_name(report_name):
    name = report_name.replace("\\[", "[").replace("\\]", "]")
    return name if re.fullmatch(r"\w+", name) else "\\" + name


# Instances by name, with their pins, and the lines they span
def instances(lines):
    found = {}
    index = 0
    while index < len(lines):
        match = INSTANCE_START.match(lines[index])
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign", "inout"):
            index += 1
            continue
        first = index
        text = lines[index]
        while not text.rstrip().endswith(");"):
            index += 1
            text += lines[index]
        found[match.group(2)] = {"master": match.group(1), "pins": dict(CONNECTION.findall(text)),
                                 "first": first, "last": index}
        index += 1
    return found


# The next scan flip-flop after a flop, searched through buffer trees
def follower(name, cells, loads):
    nets = [cells[name]["pins"].get("QN")]
    flops = []
    while nets and len(nets) < 1024:
        net = nets.pop()
        for load, pin in loads.get(net, []):
            if pin == "SI":
                flops.append(load)
            elif PASS_THROUGH.match(cells[load]["master"]) and pin in ("A", "D"):
                pins = cells[load]["pins"]
                nets.append(pins.get("Y", pins.get("Q")))
    return flops[0] if len(flops) == 1 else None


def main():
    parser = argparse.ArgumentParser(description="netlist copy with one scan input tied low")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="scan_chains.txt of the same level")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    first = None
    with open(arguments.report) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == str(arguments.chain):
                first = verilog_name(fields[3])
    if first is None:
        sys.exit(f"chain {arguments.chain} not in {arguments.report}")

    with open(arguments.netlist) as handle:
        lines = handle.readlines()
    cells = instances(lines)
    if first not in cells:
        sys.exit(f"first element {first} of chain {arguments.chain} not in {arguments.netlist}")

    loads = {}
    for name, cell in cells.items():
        for pin, net in cell["pins"].items():
            if pin in ("SI", "A", "D"):
                loads.setdefault(net, []).append((name, pin))

    # Walk the chain from its first element and break it in the middle
    walk = [first]
    visited = {first}
    while True:
        following = follower(walk[-1], cells, loads)
        if following is None or following in visited:
            break
        walk.append(following)
        visited.add(following)
    target = walk[len(walk) // 2]

    flop = cells[target]
    for index in range(flop["first"], flop["last"] + 1):
        lines[index] = re.sub(r"\.SI\(\s*[^()]*?\s*\)", ".SI(1'b0)", lines[index])

    with open(arguments.out, "w") as handle:
        handle.writelines(lines)
    print(f"chain {arguments.chain}: SI of {target} tied low, element {len(walk) // 2 + 1} "
          f"of {len(walk)} traced in the netlist")


if __name__ == "__main__":
    main()
