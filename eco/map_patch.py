import argparse
import collections
import glob
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, read_liberty  # noqa: E402

# The patch's gates come in the patched synthesis's cells. Spare islands hold only a few kinds, so the patch is
# mapped again onto those kinds alone, each counted as one cell.

arguments = argparse.ArgumentParser()
arguments.add_argument("--patch", required=True, help="the patch found in the patched synthesis")
arguments.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
arguments.add_argument("--work", required=True)
arguments.add_argument("--out", required=True)
options = arguments.parse_args()

# SPARE KINDS
# Names, pins and functions for the mapper. Buffers, delay cells and flip-flops are left out, since logic maps
# onto gates alone.
SPARE_KINDS = [
    ("NAND2x1_ASAP7_75t_L", "Y=!(A*B);", ["A", "B"]),
    ("NOR2x1_ASAP7_75t_L", "Y=!(A+B);", ["A", "B"]),
    ("INVx1_ASAP7_75t_L", "Y=!A;", ["A"]),
    ("AO22x1_ASAP7_75t_L", "Y=A1*A2+B1*B2;", ["A1", "A2", "B1", "B2"]),
    ("OA22x2_ASAP7_75t_L", "Y=(A1+A2)*(B1+B2);", ["A1", "A2", "B1", "B2"]),
    ("XOR2x1_ASAP7_75t_L", "Y=A*!B+!A*B;", ["A", "B"]),
]

os.makedirs(options.work, exist_ok=True)
genlib = os.path.join(options.work, "spares.genlib")
# The mapper needs constants and a buffer. The buffer costs so much that it is never taken.
with open(genlib, "w") as handle:
    handle.write("GATE ZERO 0 Y=CONST0;\nGATE ONE 0 Y=CONST1;\nGATE BUFFER 100 Y=A;\n  PIN A NONINV 1 999 1 0 1 0\n")
    for name, function, pins in SPARE_KINDS:
        phase = "UNKNOWN" if name.startswith("XOR") else ("INV" if name[:3] in ("NAN", "NOR", "INV") else "NONINV")
        handle.write(f"GATE {name} 1 {function}\n  PIN * {phase} 1 999 1 0 1 0\n")

# LIBRARY FUNCTIONS
library_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
library_files = []
for flavour in ("LVT", "SLVT", "RVT"):
    library_files += sorted(glob.glob(f"{library_dir}/asap7sc7p5t_*_{flavour}_SS_nldm_2*.lib*"))
cells = read_liberty(library_files)

patch = json.load(open(options.patch))
patched = Netlist(options.patched)


def verilog_function(text, pins):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    out = []
    previous = None
    for token in tokens:
        starts_operand = token == "(" or token == "!" or re.match(r"[A-Za-z_01]", token)
        ends_operand = previous is not None and (previous == ")" or previous == "'" or re.match(r"[A-Za-z_01]", previous))
        if starts_operand and ends_operand:
            out.append("&")
        if token == "!":
            out.append("~")
        elif token == "'":
            operand = out.pop()
            out.append(f"(~{operand})")
        elif token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token in ("^", "(", ")"):
            out.append(token)
        elif token == "0":
            out.append("1'b0")
        elif token == "1":
            out.append("1'b1")
        else:
            out.append(pins[token])
        previous = token
    return " ".join(out)


# PATCH MODULE
# Inputs are the base nets that the patch taps, outputs the nets it drives.
wire_names = {}


def wire(net):
    if net not in wire_names:
        wire_names[net] = f"n{len(wire_names)}"
    return wire_names[net]


inputs = {}
outputs = []
assigns = []
leaf_of = {}
for choice in patch["cuts"]:
    for leaf, (base_net, inverted) in choice["leaves"].items():
        leaf_of[leaf] = (base_net, inverted)
gate_outputs = set()
for gate in patch["gates"]:
    master, pins = patched.instances[gate]
    for pin, net in pins.items():
        if net and pin in cells[master]["outputs"]:
            gate_outputs.add(net)


def operand(net):
    if net.startswith("1'b"):
        return net
    if net in gate_outputs:
        return wire(net)
    base_net, inverted = leaf_of[net]
    if base_net not in inputs:
        inputs[base_net] = f"tap{len(inputs)}"
    return f"~{inputs[base_net]}" if inverted else inputs[base_net]


for gate in patch["gates"]:
    master, pins = patched.instances[gate]
    for pin, function in cells[master]["outputs"].items():
        net = pins.get(pin)
        if not net:
            continue
        names = {name: operand(pins[name]) if pins.get(name) else "1'b0" for name in cells[master]["inputs"]}
        assigns.append(f"  assign {wire(net)} = {verilog_function(function, names)};")
def tap(base_net):
    if base_net not in inputs:
        inputs[base_net] = f"tap{len(inputs)}"
    return inputs[base_net]


symbols = {"and": "&", "or": "|", "xor": "^"}
for index, choice in enumerate(patch["cuts"]):
    if "correction" in choice:
        value = tap(choice["old_net"])
        for step in choice["steps"]:
            other = tap(step["operand_net"]) if step["source"] == "base" else operand(step["operand_net"])
            if step["inverted"]:
                other = f"~{other}"
            value = f"({value} {symbols[step['operation']]} {other})"
    else:
        value = operand(choice["patched_net"])
        if choice.get("inverted"):
            value = f"~{value}"
    name = f"cut{index}"
    outputs.append((name, choice))
    assigns.append(f"  assign {name} = {value};")

module = os.path.join(options.work, "patch.v")
with open(module, "w") as handle:
    ports = list(inputs.values()) + [name for name, _ in outputs]
    handle.write(f"module patch ({', '.join(ports)});\n")
    for name in inputs.values():
        handle.write(f"  input {name};\n")
    for name, _ in outputs:
        handle.write(f"  output {name};\n")
    for net in wire_names.values():
        handle.write(f"  wire {net};\n")
    handle.write("\n".join(assigns) + "\nendmodule\n")

# MAPPING
# The mapper runs with a few scripts, and the mapping with the fewest cells is kept.
SCRIPTS = {
    "delay": None,
    "area": "+strash;dch,-f;amap;topo",
    "area_fraig": "+strash;ifraig;dc2;dch,-f;amap,-m;topo",
    "area_balance": "+strash;dc2;dch,-f;map,-a;topo",
}
def logic_depth(netlist):
    driver = {}
    for name, (master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if pin == "Y" and net:
                driver[net] = name
    for target, source in netlist.assigns:
        driver.setdefault(target, ("alias", source))
    levels = {}

    def level(net):
        if net in levels:
            return levels[net]
        source = driver.get(net)
        if source is None:
            value = 0
        elif isinstance(source, tuple):
            value = level(source[1])
        else:
            pins = netlist.instances[source][1]
            value = 1 + max((level(other) for pin, other in pins.items() if pin != "Y" and other), default=0)
        levels[net] = value
        return value

    return max((level(name) for name in netlist.outputs), default=0)


results = []
for label, abc_script in SCRIPTS.items():
    mapped = os.path.join(options.work, f"patch_{label}.v")
    script = os.path.join(options.work, f"map_{label}.ys")
    abc_line = f"abc -genlib {genlib}" + (f" -script {abc_script}" if abc_script else "")
    with open(script, "w") as handle:
        handle.write(f"read_verilog {module}\nhierarchy -top patch\nproc\nflatten\nopt\ntechmap\nopt -fast\n"
                     f"{abc_line}\nopt_clean -purge\nwrite_verilog -noattr {mapped}\n")
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(options.work, f"map_{label}.log"), "-s", script],
                            env={**os.environ, "TMPDIR": "/tmp"}, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"FAIL map_patch: mapping with the {label} script stopped\n{result.stderr[-2000:]}")
    text = open(mapped).read()
    kinds = collections.Counter(re.findall(r"^\s*(\w+_ASAP7_75t_L|BUFFER)\s", text, flags=re.M))
    depth = logic_depth(Netlist(mapped))
    print(f"  {label:14s} {sum(kinds.values())} cells, depth {depth}")
    results.append((label, mapped, kinds, depth))

# The shallowest mapping within a tenth of the fewest cells, since every level adds a spare cell's delay and a
# wire to a path that had none.
fewest = min(sum(kinds.values()) for _, _, kinds, _ in results)
label, mapped, kinds, depth = min((item for item in results if sum(item[2].values()) <= 1.1 * fewest),
                                  key=lambda item: (item[3], sum(item[2].values())))
if "BUFFER" in kinds:
    sys.exit("FAIL map_patch: the mapping needs a buffer")

summary = {"script": label, "taps": len(inputs), "outputs": len(outputs), "cells": dict(kinds), "total": sum(kinds.values()),
           "module": module, "mapped": mapped, "tap_nets": inputs,
           "cut_outputs": {name: choice.get("base_net") or choice.get("sink") or choice.get("correction")
                           or choice.get("new_sink") for name, choice in outputs}}
with open(options.out, "w") as handle:
    json.dump(summary, handle, indent=1)
print(f"patch: {summary['total']} spare gates from {len(patch['gates'])} synthesized gates, "
      f"{len(inputs)} taps, {len(outputs)} outputs")
for kind, count in sorted(kinds.items()):
    print(f"  {kind:24s} {count}")
