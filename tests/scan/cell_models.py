#!/usr/bin/env python3
# ==============================================================================
# cell_models.py : ASAP7 cell models for gate-level scan simulation
# ==============================================================================

import argparse
import glob
import gzip
import os
import re
import subprocess
import sys
import tempfile

LIBRARY_GROUPS = ["SIMPLE", "AO", "OA", "INVBUF", "SEQ"]
THRESHOLDS     = ["LVT", "RVT", "SLVT"]
PHYSICAL_ONLY  = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
INSTANCE_LINE  = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")

ICG_MODEL = """module {name} (CLK, ENA, SE, GCLK);
  input  CLK;
  input  ENA;
  input  SE;
  output GCLK;

  reg enable_latched;

  always @*
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;
endmodule
"""


def run_yosys(commands, log_path):
    with open(log_path, "w") as log:
        result = subprocess.run(["yosys", "-q", "-p", commands], stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"yosys failed, see {log_path}")


def standard_libraries(liberty_dir, corner):
    paths = []
    for group in LIBRARY_GROUPS:
        for threshold in THRESHOLDS:
            found = sorted(glob.glob(os.path.join(liberty_dir, f"asap7sc7p5t_{group}_{threshold}_{corner}_nldm_*.lib*")))
            if not found:
                sys.exit(f"no {group} {threshold} {corner} Liberty in {liberty_dir}")
            paths.append(found[-1])
    return paths


def read_liberty_text(path):
    if path.endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    with open(path) as handle:
        return handle.read()


# ==============================================================================
# Clock gates
# ==============================================================================

# Yosys leaves out every cell described by a statetable, so the integrated
# clock gates get a hand-written model after a check of their Liberty type.
def clock_gates(paths):
    gates = []
    for path in paths:
        text = read_liberty_text(path)
        for match in re.finditer(r"cell\s*\(\s*(\w+)\s*\)\s*\{([^{}]*)", text):
            name = match.group(1)
            kind = re.search(r"clock_gating_integrated_cell\s*:\s*(\w+)", match.group(2))
            if not kind:
                continue
            if kind.group(1) != "latch_posedge_precontrol":
                sys.exit(f"{name}: clock gate type {kind.group(1)} has no model")
            gates.append(name)
    return gates


# ==============================================================================
# Idle macros
# ==============================================================================

# Ports from the macro's Liberty, every output held low
def idle_macro(liberty, work_dir):
    blackbox = os.path.join(work_dir, "idle_macro.v")
    run_yosys(f"read_liberty -lib {liberty}; write_verilog -blackboxes -noattr {blackbox}",
              os.path.join(work_dir, "idle_macro.log"))
    lines = []
    with open(blackbox) as handle:
        for line in handle:
            output = re.match(r"^\s*output\s+(\[[^\]]+\]\s+)?(\w+)\s*;", line)
            if line.startswith("endmodule"):
                lines.extend(assignments)
            if line.startswith("module"):
                assignments = []
            if output:
                assignments.append(f"  assign {output.group(2)} = '0;\n")
            if not line.lstrip().startswith("(*"):
                lines.append(line)
    return "".join(lines)


# ==============================================================================
# Cell types used by the netlists
# ==============================================================================

def used_types(netlists):
    types = set()
    for path in netlists:
        with open(path) as handle:
            for line in handle:
                match = INSTANCE_LINE.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire", "assign", "inout"):
                    types.add(match.group(1))
    return types


def defined_modules(text):
    return set(re.findall(r"^module\s+(\w+)", text, re.MULTILINE))


def main():
    parser = argparse.ArgumentParser(description="ASAP7 cell models for gate-level scan simulation")
    parser.add_argument("--liberty-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                               "platforms/asap7/lib/NLDM"))
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--idle-macro", action="append", default=[], help="Liberty of a macro held idle")
    parser.add_argument("--netlist", action="append", default=[], help="netlist whose cell types must be covered")
    parser.add_argument("--other", action="append", default=[], help="model file that defines further modules")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    work_dir = os.path.dirname(os.path.abspath(arguments.out))
    os.makedirs(work_dir, exist_ok=True)

    # Combinational cells, flip-flops and latches
    libraries = standard_libraries(arguments.liberty_dir, arguments.corner)
    with tempfile.NamedTemporaryFile("r", suffix=".v", dir=work_dir) as generated:
        reads = "; ".join(f"read_liberty -ignore_miss_func {path}" for path in libraries)
        run_yosys(f"{reads}; write_verilog -noattr {generated.name}", os.path.join(work_dir, "cell_models.log"))
        text = generated.read()

    for name in clock_gates(libraries):
        text += ICG_MODEL.format(name=name)

    for liberty in arguments.idle_macro:
        text += idle_macro(liberty, work_dir)

    # Physical-only cells get empty modules, anything else missing is an error
    known = defined_modules(text)
    for path in arguments.other:
        with open(path) as handle:
            known |= defined_modules(handle.read())
    netlist_modules = set()
    for path in arguments.netlist:
        with open(path) as handle:
            netlist_modules |= defined_modules(handle.read())
    missing = sorted(used_types(arguments.netlist) - known - netlist_modules)
    physical = [name for name in missing if PHYSICAL_ONLY.match(name)]
    unknown = [name for name in missing if not PHYSICAL_ONLY.match(name)]
    for name in physical:
        text += f"module {name} ();\nendmodule\n"
    if unknown:
        sys.exit("no model for: " + " ".join(unknown))

    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"{len(defined_modules(text))} cell models written to {arguments.out}")


if __name__ == "__main__":
    main()
