import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist  # noqa: E402

# The mapped patch goes onto spare cells of the routed base. Each gate takes the free spare of its kind nearest
# the place that its taps, loads and neighbours pull it to, and the edits that make the connections are written
# for the edit stage.

arguments = argparse.ArgumentParser()
arguments.add_argument("--def", dest="def_file", required=True, help="routed DEF of the base")
arguments.add_argument("--patch", required=True, help="the patch found in the patched synthesis")
arguments.add_argument("--mapped", required=True, help="the patch mapped onto the spare kinds")
arguments.add_argument("--bind", action="append", default=[], help="NEW=SPARE, as given to the patch search")
arguments.add_argument("--critical", help="spare cells on failing paths of an earlier placement, with its report")
arguments.add_argument("--avoid", help="spares not to use, one a line, with # comments")
arguments.add_argument("--edits", required=True)
arguments.add_argument("--out", required=True)
options = arguments.parse_args()


def plain(name):
    return name.replace("\\", "")


# ROUTED BASE
# Components with their places, and the pins of every net, from the DEF. Names are kept as the DEF writes them,
# and looked up without escapes.
components = {}
net_pins = {}
ports = {}
section = None
current = None
with open(options.def_file) as handle:
    for line in handle:
        text = line.strip()
        if text.startswith("COMPONENTS "):
            section = "components"
            continue
        if text.startswith("NETS "):
            section = "nets"
            continue
        if text.startswith("PINS "):
            section = "pins"
            continue
        if text.startswith("END "):
            section = None
            current = None
            continue
        if section == "components" and text.startswith("- "):
            fields = text.split()
            match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
            components[plain(fields[1])] = {"name": fields[1], "master": fields[2],
                                            "x": int(match.group(1)) if match else None,
                                            "y": int(match.group(2)) if match else None}
        elif section == "pins" and text.startswith("- "):
            current = plain(text.split()[1])
            ports[current] = None
        elif section == "pins" and current and "PLACED" in text or section == "pins" and current and "FIXED" in text:
            match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
            if match and ports.get(current) is None:
                ports[current] = (int(match.group(1)), int(match.group(2)))
        elif section == "nets":
            if text.startswith("- "):
                fields = text.split()
                current = plain(fields[1])
                net_pins[current] = {"name": fields[1], "pins": []}
                text = text[len(fields[0]) + len(fields[1]) + 1:]
            if current is None:
                continue
            head = text.split("+", 1)[0]
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                net_pins[current]["pins"].append((instance, pin))
            if "+" in text or text.endswith(";"):
                current = None if text.endswith(";") else current
                if "+" in text:
                    current = None
if not components or not net_pins:
    sys.exit("FAIL place_patch: no components or nets in the DEF")

spares = {}
for name, component in components.items():
    match = re.fullmatch(r"spare_(\w+?)_(\d+)_(\w+?)_(\d+)", name)
    if match:
        spares[name] = dict(component, region=match.group(1), island=int(match.group(2)), kind=match.group(3))
bound = {}
for item in options.bind:
    new, spare = item.split("=")
    bound[spare] = new
kind_of_master = {}
for spare in spares.values():
    kind_of_master.setdefault(spare["master"], spare["kind"])


def location(instance, pin):
    if instance == "PIN":
        return ports.get(plain(pin))
    component = components.get(plain(instance))
    if component is None or component["x"] is None:
        return None
    return (component["x"], component["y"])


def driver_and_loads(net):
    entry = net_pins[plain(net)]
    return entry["pins"]


# PATCH NETS
# Taps are base nets. A cut moves the loads of a base net, or one sink pin, to the patch's output.
patch = json.load(open(options.patch))
mapped_summary = json.load(open(options.mapped))
mapped = Netlist(mapped_summary["mapped"])
taps = mapped_summary["tap_nets"]
tap_of_port = {port: base_net for base_net, port in taps.items()}
cut_of_port = mapped_summary["cut_outputs"]
cut_choice = {f"cut{index}": choice for index, choice in enumerate(patch["cuts"])}

alias = {}
for target, source in mapped.assigns:
    alias[target] = source


def resolve(net):
    while net in alias:
        net = alias[net]
    return net


edits = []
new_nets = {}


def real_net(net):
    net = resolve(net)
    if net in tap_of_port:
        return net_pins[plain(tap_of_port[net])]["name"]
    if net.startswith("1'b"):
        sys.exit(f"FAIL place_patch: the mapped patch has a constant {net}")
    if net not in new_nets:
        new_nets[net] = f"eco_net_{len(new_nets)}"
        edits.append(f"create {new_nets[net]}")
    return new_nets[net]


# Cut outputs: the net that drives them and the pins that move.
moves = []
for port, choice in cut_choice.items():
    source = resolve(port)
    if "base_net" in choice:
        loads = [(components[instance]["name"], pin) for instance, pin in choice["loads"]]
    else:
        instance_name, pin = (choice.get("sink") or choice.get("correction") or choice.get("new_sink")).split("/", 1)
        instance_name = bound.get(instance_name, instance_name)
        for spare, new in bound.items():
            if new == instance_name:
                instance_name = spare
        loads = [(components[plain(instance_name)]["name"], pin)]
    moves.append((source, loads))

# PLACES
# A gate is drawn to the loads of the cuts it feeds, and less to the drivers of the nets it taps: a tapped net's
# driver is an existing cell that drives the one long wire, and the patch's own small gates then stand together
# near the loads, joined by short wires.
OUTPUT_PINS = {"Y", "QN", "Q", "L", "H", "GCLK"}
gates = {name: {"master": master, "pins": pins} for name, (master, pins) in mapped.instances.items()}
drivers_of_wire = {}
readers_of_wire = {}
for name, gate in gates.items():
    for pin, net in gate["pins"].items():
        if not net:
            continue
        if pin == "Y":
            drivers_of_wire[resolve(net)] = name
        else:
            readers_of_wire.setdefault(resolve(net), []).append(name)

tap_points = {name: [] for name in gates}
for name, gate in gates.items():
    for pin, net in gate["pins"].items():
        if not net or pin == "Y":
            continue
        net = resolve(net)
        if net in tap_of_port:
            for instance, base_pin in net_pins[plain(tap_of_port[net])]["pins"]:
                if instance == "PIN" or base_pin in OUTPUT_PINS or base_pin.startswith("rd_out"):
                    place = location(instance, base_pin)
                    if place:
                        tap_points[name].append(place)

load_points = {name: [] for name in gates}
for source, loads in moves:
    if source in drivers_of_wire:
        for instance, pin in loads:
            place = location(instance, pin)
            if place:
                load_points[drivers_of_wire[source]].append(place)


def reached_loads(name, seen):
    if name in seen:
        return seen[name]
    seen[name] = []
    points = list(load_points[name])
    for pin, net in gates[name]["pins"].items():
        if pin == "Y" and net:
            for reader in readers_of_wire.get(resolve(net), []):
                points += reached_loads(reader, seen)
    seen[name] = points
    return points


def mean(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


neighbours = {name: set() for name in gates}
for net, reader_names in readers_of_wire.items():
    if net in drivers_of_wire:
        for reader in reader_names:
            neighbours[reader].add(drivers_of_wire[net])
            neighbours[drivers_of_wire[net]].add(reader)

seen = {}
anchor = {}
for name in gates:
    loads_reached = reached_loads(name, seen)
    taps = tap_points[name]
    if loads_reached and taps:
        load_x, load_y = mean(loads_reached)
        tap_x, tap_y = mean(taps)
        anchor[name] = ((3 * load_x + tap_x) / 4, (3 * load_y + tap_y) / 4)
    elif loads_reached or taps:
        anchor[name] = mean(loads_reached or taps)
    else:
        anchor[name] = None
position = {name: anchor[name] or (0, 0) for name in gates}
for _ in range(20):
    for name in gates:
        others = [position[other] for other in neighbours[name]]
        if anchor[name] and others:
            ox, oy = mean(others)
            position[name] = ((2 * anchor[name][0] + ox) / 3, (2 * anchor[name][1] + oy) / 3)
        elif others:
            position[name] = mean(others)

# SPARE CHOICE
# Every pair of gate and free spare of its kind, nearest first, so that no gate takes a spare that another needs
# more. Then each gate's place is taken again from its neighbours' spares, and the choice is made once more.
critical_gates = set()
if options.critical:
    critical_file, earlier_report = options.critical.split(",")
    if os.path.exists(critical_file) and os.path.exists(earlier_report):
        earlier = json.load(open(earlier_report))["spares"]
        gate_of_spare = {spare: gate for gate, spare in earlier.items()}
        for line in open(critical_file):
            fields = line.split()
            if fields and fields[0] in gate_of_spare and gate_of_spare[fields[0]] in gates:
                critical_gates.add(gate_of_spare[fields[0]])
    print(f"{len(critical_gates)} gates stood on failing paths")
used_by_binding = set(bound)
if options.avoid:
    for line in open(options.avoid):
        name = line.split("#", 1)[0].strip()
        if name:
            used_by_binding.add(name)
assignment = {}
for rounds in range(3):
    pairs = []
    for name, gate in gates.items():
        kind = kind_of_master.get(gate["master"])
        if kind is None:
            sys.exit(f"FAIL place_patch: no spare of {gate['master']}")
        x, y = position[name]
        for spare, entry in spares.items():
            if entry["master"] == gate["master"] and spare not in used_by_binding:
                pairs.append((abs(entry["x"] - x) + abs(entry["y"] - y), name, spare))
    # Gates that stood on failing paths last time choose first.
    pairs.sort(key=lambda pair: (0 if pair[1] in critical_gates else 1, pair[0]))
    assignment = {}
    used = set(used_by_binding)
    for distance, name, spare in pairs:
        if name in assignment or spare in used:
            continue
        assignment[name] = spare
        used.add(spare)
    missing_gates = [name for name in gates if name not in assignment]
    if missing_gates:
        sys.exit(f"FAIL place_patch: no free spare left for {len(missing_gates)} gates")
    for name in gates:
        others = [(spares[assignment[other]]["x"], spares[assignment[other]]["y"]) for other in neighbours[name]]
        if anchor[name] and others:
            ox, oy = mean(others)
            position[name] = ((2 * anchor[name][0] + ox) / 3, (2 * anchor[name][1] + oy) / 3)
        elif others:
            position[name] = mean(others)

# EDITS
# A used spare's inputs leave their tie net; its output, open until now, takes the patch net.
for name, gate in gates.items():
    spare = components[assignment[name]]["name"]
    for pin, net in gate["pins"].items():
        if not net:
            continue
        if pin != "Y":
            edits.append(f"disconnect {spare} {pin}")
        edits.append(f"connect {spare} {pin} {real_net(net)}")
for source, loads in moves:
    target = real_net(source)
    for instance, pin in loads:
        edits.append(f"disconnect {instance} {pin}")
        edits.append(f"connect {instance} {pin} {target}")

with open(options.edits, "w") as handle:
    handle.write("\n".join(edits) + "\n")
islands = {}
for name, spare in assignment.items():
    key = f"{spares[spare]['region']}_{spares[spare]['island']:02d}"
    islands.setdefault(key, []).append(spare)
report = {"gates": len(gates), "spares": assignment, "islands": islands, "new_nets": len(new_nets),
          "moved_pins": sum(len(loads) for _, loads in moves),
          "distance_um": {name: round((abs(spares[assignment[name]]["x"] - position[name][0])
                                       + abs(spares[assignment[name]]["y"] - position[name][1])) / 1000, 2)
                          for name in gates}}
with open(options.out, "w") as handle:
    json.dump(report, handle, indent=1)
print(f"placed {len(gates)} gates on spares of {len(islands)} islands, {len(new_nets)} new nets, "
      f"{report['moved_pins']} pins moved, {len(edits)} edits")
