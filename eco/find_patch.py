import argparse
import glob
import json
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Model, Netlist, read_liberty, write_verilog  # noqa: E402

# The patch that makes the base netlist equal to the patched synthesis. Both are simulated from the same random
# words at their common cut points. A net of the patched netlist that has a twin in the base (same word, or its
# complement) needs no new logic. The patch is cut at the first base nets whose word differs from every net of
# the patched netlist, and each such net takes the word of a patched net that mends its loads.

arguments = argparse.ArgumentParser()
arguments.add_argument("--base", required=True, help="routed netlist of the frozen design")
arguments.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
arguments.add_argument("--bind", action="append", default=[], help="NEW=SPARE: a new register on a spare flop")
arguments.add_argument("--width", type=int, default=4096)
arguments.add_argument("--seed", type=int, default=1)
arguments.add_argument("--sizing", action="store_true", help="new registers unbound, for sizing on a base without spares")
arguments.add_argument("--witness", action="append", default=[], help="equivalence report whose witnesses become patterns")
arguments.add_argument("--patterns", help="patterns kept from earlier searches, as written by --save-patterns")
arguments.add_argument("--save-patterns", help="write the patterns of this search")
arguments.add_argument("--two-steps", action="store_true", help="also try corrections of two gates at a sink")
arguments.add_argument("--netlist", help="write the base netlist with the patch, in the patched netlist's cells")
arguments.add_argument("--out", required=True)
options = arguments.parse_args()

started = time.time()


def log(text):
    print(f"[{time.time() - started:6.1f} s] {text}", flush=True)


# LIBRARIES
library_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
library_files = []
for flavour in ("LVT", "SLVT", "RVT"):
    library_files += sorted(glob.glob(f"{library_dir}/asap7sc7p5t_*_{flavour}_SS_nldm_2*.lib*"))
library_files += sorted(glob.glob(f"{library_dir}/fakeram*.lib") + glob.glob(f"{library_dir}/fakeregfile*.lib"))
cells = read_liberty(library_files)
log(f"{len(cells)} library cells")

# NETLISTS
base = Netlist(options.base)
patched = Netlist(options.patched)
constants = {"scan_en": 0}
base_model = Model(base, cells, constants)
patched_model = Model(patched, cells, constants)
log(f"base {len(base.instances)} instances, patched {len(patched.instances)}")

binding = {}
for item in options.bind:
    new, spare = item.split("=")
    binding[new] = spare
    if spare not in base.instances:
        sys.exit(f"FAIL find_patch: spare {spare} is not in the base netlist")
    if new not in patched.instances:
        sys.exit(f"FAIL find_patch: {new} is not in the patched netlist")

# A bound register's output takes the word of its spare's output, and its data input is compared with the spare's.
source_names = {}
for new, spare in binding.items():
    for pin in cells[patched.instances[new][0]]["outputs"]:
        source_names[f"{new}/{pin}"] = f"{spare}/{pin}"

# PATTERNS
# Each witness of a difference, a register's state q and some inputs, becomes one pattern. The state is that of
# the library's flip-flop, which for DFFHQN and SDFH is what QN shows.
patterns = []
for path in options.witness:
    report_text = json.load(open(path))
    for difference in report_text.get("comparison", {}).get("differences", []):
        pattern = {}
        for name, bit in difference.get("witness", {}).items():
            if name.endswith(":q"):
                register = name[:-2]
                pattern[f"{register}/QN"] = int(bit)
            elif ":" in name:
                instance, pin = name.rsplit(":", 1)
                pattern[f"{instance}/{pin}"] = int(bit)
            else:
                pattern[name] = int(bit)
        # The two lanes decode alike, so a witness on one lane is tried on the other too. Each pattern is taken
        # four times, since the inputs that a witness leaves open are drawn anew for each bit.
        swapped = {}
        for key, bit in pattern.items():
            twin = key.replace("host", "\0").replace("rel", "host").replace("\0", "rel")
            swapped[twin] = bit
        patterns.extend([pattern] * 4 + [swapped] * 4)
if options.patterns:
    patterns = json.load(open(options.patterns)) + patterns
if options.save_patterns:
    unique = []
    seen_patterns = set()
    for pattern in patterns:
        text = json.dumps(pattern, sort_keys=True)
        if text not in seen_patterns:
            seen_patterns.add(text)
            unique.append(pattern)
    with open(options.save_patterns, "w") as handle:
        json.dump(unique, handle, indent=0, sort_keys=True)
        handle.write("\n")
if len(patterns) > options.width // 2:
    sys.exit("FAIL find_patch: more witnesses than half the patterns")
log(f"{len(patterns)} patterns from witnesses")

# SIMULATION
width = options.width
mask = (1 << width) - 1
base_values = base_model.simulate(width, options.seed, patterns=patterns)
patched_values = patched_model.simulate(width, options.seed, names=source_names, patterns=patterns)
log(f"simulated {width} patterns")


def canonical(value):
    return (value ^ mask, 1) if value & 1 else (value, 0)


twins = {}
for net, value in base_values.items():
    if net in base_model.driver or net in base_model.sources:
        key, _ = canonical(value)
        twins.setdefault(key, []).append(net)


def twin_of(value):
    key, _ = canonical(value)
    return twins.get(key, [])


# SINKS
# Sinks of the patched netlist, by instance pin or port. A bound register's pins are compared at its spare.
def base_sink(key):
    instance, pin = key.split("/", 1)
    if instance in binding:
        return f"{binding[instance]}/{pin}"
    return key


missing = []
differing = []
for key, net in patched_model.sinks.items():
    if key.startswith("port/scan_out"):
        continue
    base_key = base_sink(key)
    base_net = base_model.sinks.get(base_key)
    if base_net is None:
        missing.append(key)
        continue
    if base_values.get(base_net) != patched_values.get(net):
        differing.append(key)
log(f"{len(patched_model.sinks)} sinks, {len(differing)} differ, {len(missing)} have no base pin")
for key in missing[:20]:
    print(f"  no base pin: {key}")
if missing and not options.sizing:
    sys.exit("FAIL find_patch: sinks of the patched netlist without a base pin (bind new registers to spares)")

# BASE NETS THAT CHANGE
# A base net is valid when the patched netlist has its word. The first invalid nets on the way to a differing sink
# are where the patch must cut in.
patched_words = set()
for net, value in patched_values.items():
    patched_words.add(canonical(value)[0])


def valid(net):
    return canonical(base_values[net])[0] in patched_words


base_fanin = {}
for net in base_model.driver:
    base_fanin[net] = base_model.fanin(net)

# The base nets in the fan-in of the differing sinks.
region = set()
stack = [base_model.sinks[base_sink(key)] for key in differing]
while stack:
    net = stack.pop()
    if net in region or net not in base_values:
        continue
    if valid(net):
        continue
    region.add(net)
    stack.extend(base_fanin.get(net, []))
first = sorted(net for net in region if all(valid(previous) for previous in base_fanin.get(net, [])))
log(f"{len(region)} invalid base nets before the differing sinks, {len(first)} of them first")

# INCREMENTAL SIMULATION OF THE BASE
position = {net: index for index, net in enumerate(base_model.order())}
base_fanout = {}
for net, inputs in base_fanin.items():
    for previous in inputs:
        base_fanout.setdefault(previous, []).append(net)
sink_keys_of = {}
for key, net in base_model.sinks.items():
    sink_keys_of.setdefault(net, []).append(key)
patched_sink_value = {}
for key, net in patched_model.sinks.items():
    if key.startswith("port/scan_out"):
        continue
    patched_sink_value[base_sink(key)] = patched_values[net]


def evaluate(model, net, values):
    driver = model.driver[net]
    if isinstance(driver, tuple):
        return values[driver[1]]
    master, pins = model.netlist.instances[driver]
    inputs = {pin: values[pins[pin]] if pins.get(pin) else 0 for pin in cells[master]["inputs"]}
    for pin, function in model.function(master).items():
        if pins.get(pin) == net:
            return function(inputs, mask)
    raise ValueError(f"{driver} does not drive {net}")


def fanout_cone(nets):
    cone = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        for following in base_fanout.get(net, []):
            if following not in cone:
                cone.add(following)
                stack.append(following)
    return cone


def propagate(values, overrides):
    """New words of the nets behind overrides; values is not changed."""
    changed = dict(overrides)
    cone = fanout_cone(overrides) - set(overrides)
    view = ChainView(changed, values)
    for net in sorted(cone, key=position.__getitem__):
        changed[net] = evaluate(base_model, net, view)
    return changed


class ChainView(dict):
    def __init__(self, first, second):
        super().__init__()
        self.first = first
        self.second = second

    def __getitem__(self, key):
        if key in self.first:
            return self.first[key]
        return self.second[key]


OPERATIONS = {"and": lambda a, b: a & b, "or": lambda a, b: a | b, "xor": lambda a, b: a ^ b}
corrected = {}


def sink_value(values, net, key):
    value = values[net]
    for operation, operand in corrected.get(key, []):
        value = OPERATIONS[operation](value, operand)
    return value


def sink_error(values, nets):
    total = 0
    for net in nets:
        for key in sink_keys_of.get(net, []):
            if key in patched_sink_value:
                total += (sink_value(values, net, key) ^ patched_sink_value[key]).bit_count()
    return total


# PATCHED NETS BY WORD
patched_nets = [net for net in patched_values if net in patched_model.driver or net in patched_model.sources]


def nearest_patched(value, count):
    scored = []
    for net in patched_nets:
        distance = (value ^ patched_values[net]).bit_count()
        scored.append((distance, net, 0))
        scored.append((width - distance, net, 1))
    scored.sort()
    return scored[:count]


# CONE OF A PATCHED NET
# Walks back from a patched net to nets whose word the base already has outside the cones being changed.
def words_of(values):
    by_word = {}
    for base_net, value in values.items():
        if base_net in base_model.driver or base_net in base_model.sources:
            by_word.setdefault(canonical(value)[0], []).append(base_net)
    return by_word


def patch_cone(net, values, by_word, excluded):
    gates = []
    leaves = {}
    seen = set()
    stack = [(net, True)]
    while stack:
        current, top = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        word_key, polarity = canonical(patched_values[current])
        if not top and current in new_outputs:
            leaves[current] = (new_outputs[current], 0)
            continue
        if not top:
            twin = next((base_net for base_net in by_word.get(word_key, []) if base_net not in excluded), None)
            if twin is not None:
                leaves[current] = (twin, polarity ^ canonical(values[twin])[1])
                continue
        if current not in patched_model.driver:
            return None
        gates.append(patched_model.driver[current])
        for previous in patched_model.fanin(current):
            stack.append((previous, False))
    return gates, leaves


# NEW REGISTERS
# Registers of the patched netlist with no base twin and no spare to stand on (sizing only) come in as they are.
new_registers = []
new_outputs = {}
if options.sizing:
    for key in missing:
        instance = key.split("/", 1)[0]
        if instance not in new_registers:
            new_registers.append(instance)
            for pin, net in patched.instances[instance][1].items():
                if net and pin in cells[patched.instances[instance][0]]["outputs"]:
                    new_outputs[net] = f"eco_{net}"

# CORRECTIONS AT SINKS
# Where a sink's new word is its old one AND, OR or XOR one other word, or its old one ANDed with one word and ORed
# with another (or the reverse), the sink takes one or two gates at its pin, fed by its old net and those words:
# nets the base has, or patched nets with their cones. The old logic stays in place, so a path that the change
# leaves alone keeps its timing, and a register's many cones need not be built again.
values = dict(base_values)
choices = []
by_word = words_of(values)
base_candidates = [net for net in base_values if (net in base_model.driver or net in base_model.sources) and valid(net)]
words_to_try = [("base", net, values[net]) for net in base_candidates] + \
    [("patched", net, patched_values[net]) for net in patched_nets]


def find_operand(care, target, sink_net):
    """The cheapest word equal to target where care is set."""
    # A word matched on a few patterns alone is chance, so the patterns that decide must be many.
    if care.bit_count() < width // 16:
        return None
    best = None
    for inverted in (0, 1):
        flip = mask if inverted else 0
        for source, net, value in words_to_try:
            if ((value ^ flip) & care) != target or net == sink_net or value in (0, mask):
                continue
            if source == "base":
                found = (inverted, source, net, inverted, [], {})
            else:
                cone = patch_cone(net, values, by_word, {sink_net})
                if cone is None:
                    continue
                found = (inverted + len(cone[0]), source, net, inverted, cone[0], cone[1])
            if best is None or found[0] < best[0]:
                best = found
            if source == "base":
                break
    return best


def step_word(step):
    word_value = values[step[2]] if step[1] == "base" else patched_values[step[2]]
    return word_value ^ (mask if step[3] else 0)


for key in differing:
    sink_net = base_model.sinks[base_sink(key)]
    old = values[sink_net]
    new = patched_sink_value[base_sink(key)]
    fixes = []
    for operation in ("and", "or", "xor"):
        if operation == "and" and new & ~old & mask:
            continue
        if operation == "or" and old & ~new & mask:
            continue
        care = {"and": old, "or": mask ^ old, "xor": mask}[operation]
        found = find_operand(care, (new if operation != "xor" else old ^ new) & care, sink_net)
        if found:
            fixes.append((1 + found[0], [(operation,) + found[1:4]], found[4], found[5]))
    if not fixes and options.two_steps:
        # Two steps: the first word may only clear (AND) or only set (OR) bits that must change, the second takes
        # the rest. The first word is one of those that leave the second the least to do.
        for first_step, second_step in (("and", "or"), ("or", "and")):
            if (old if first_step == "and" else mask ^ old).bit_count() < width // 16:
                continue
            scored = []
            for source, net, value in words_to_try:
                if value in (0, mask):
                    continue
                for inverted in (0, 1):
                    word_value = value ^ (mask if inverted else 0)
                    if first_step == "and":
                        if word_value & old & ~new & mask:
                            continue
                        score = (old & new & ~word_value).bit_count()
                    else:
                        if (new & ~old & ~word_value) & mask:
                            continue
                        score = (~old & ~new & word_value & mask).bit_count()
                    scored.append((score, source, net, inverted))
            scored.sort(key=lambda item: item[0])
            for score, source, net, inverted in scored[:6]:
                if source == "base":
                    first_found = (inverted, source, net, inverted, [], {})
                else:
                    cone = patch_cone(net, values, by_word, {sink_net})
                    if cone is None:
                        continue
                    first_found = (inverted + len(cone[0]), source, net, inverted, cone[0], cone[1])
                middle = OPERATIONS[first_step](old, step_word((first_step,) + first_found[1:4]))
                care = middle if second_step == "and" else mask ^ middle
                second_found = find_operand(care, new & care, sink_net)
                if second_found:
                    fixes.append((2 + first_found[0] + second_found[0],
                                    [(first_step,) + first_found[1:4], (second_step,) + second_found[1:4]],
                                    first_found[4] + second_found[4], {**first_found[5], **second_found[5]}))
    if not fixes:
        continue
    cost, steps, gates, leaves = min(fixes, key=lambda fix: fix[0])
    # A correction with a cone of its own lengthens the sink's path, where a cut upstream might not: it is taken
    # only when it costs two gates or fewer, or four with two steps.
    if cost > (4 if len(steps) > 1 else 2):
        continue
    corrected[base_sink(key)] = [(step[0], step_word(step)) for step in steps]
    choices.append({"correction": base_sink(key), "old_net": sink_net,
                    "steps": [{"operation": step[0], "source": step[1], "operand_net": step[2], "inverted": step[3]}
                              for step in steps],
                    "gates": sorted(set(gates)), "leaves": {k: list(v) for k, v in leaves.items()}})
    log(f"sink {key} takes {' then '.join(step[0] + ' ' + ('~' if step[3] else '') + step[2] for step in steps)}: "
        f"{cost} gates")

# RECTIFICATION
# Greedy: the cut that mends every sink behind it with the fewest gates goes first. Where no net of the current
# cut can be mended alone, the cut moves one level towards the sinks. A sink still wrong at the end takes the
# patched netlist's own cone at its pin.
differing_nets = {base_model.sinks[base_sink(key)] for key in differing}
points = set(first)
tried = set()
while sink_error(values, differing_nets):
    by_word = words_of(values)
    found = []
    for point in sorted(points - tried):
        cone_before = fanout_cone([point]) | {point}
        if sink_error(values, cone_before) == 0:
            continue
        best = None
        for distance, candidate, inverted in nearest_patched(values[point], 24):
            word_value = patched_values[candidate] ^ (mask if inverted else 0)
            changed = propagate(values, {point: word_value})
            if sink_error(ChainView(changed, values), cone_before):
                continue
            cone = patch_cone(candidate, values, by_word, cone_before)
            if cone is None:
                continue
            if best is None or len(cone[0]) < len(best[4][0]):
                best = (point, candidate, inverted, changed, cone, cone_before)
        if best:
            found.append(best)
    if not found:
        widened = set()
        for point in points:
            widened.update(following for following in base_fanout.get(point, []) if not valid(following))
        widened -= points
        if not widened:
            break
        log(f"widening the cut by {len(widened)} nets")
        points |= widened
        continue
    # Cuts whose cones are apart are taken in one pass. One that reaches a cone already cut waits for the next.
    taken = set()
    for point, candidate, inverted, changed, cone, cone_before in sorted(found, key=lambda item: len(item[4][0])):
        leaf_nets = {base_net for base_net, _ in cone[1].values()}
        if cone_before & taken or leaf_nets & taken or point in base.outputs:
            continue
        taken |= cone_before
        values.update(changed)
        tried.add(point)
        choices.append({"base_net": point, "patched_net": candidate, "inverted": inverted,
                        "loads": [list(load) for load in base_model.loads.get(point, [])],
                        "gates": cone[0], "leaves": {k: list(v) for k, v in cone[1].items()}})
        log(f"cut {point} <- {'~' if inverted else ''}{candidate}: {len(cone[0])} gates")

by_word = words_of(values)
for key in differing:
    base_net = base_model.sinks[base_sink(key)]
    if not sink_error(values, [base_net]):
        continue
    net = patched_model.sinks[key]
    cone = patch_cone(net, values, by_word, fanout_cone([base_net]) | {base_net})
    choices.append({"sink": base_sink(key), "patched_net": net, "inverted": 0, "gates": cone[0],
                    "leaves": {k: list(v) for k, v in cone[1].items()}})
    values[base_net] = patched_values[net]
    log(f"sink {key} takes its cone: {len(cone[0])} gates")

# Sinks of new registers take their whole cone, back to nets the base has.
for key in missing:
    net = patched_model.sinks[key]
    cone = patch_cone(net, values, by_word, set())
    choices.append({"new_sink": key, "patched_net": net, "gates": cone[0],
                    "leaves": {k: list(v) for k, v in cone[1].items()}})
    log(f"new sink {key}: {len(cone[0])} gates")

left = [key for key in differing if sink_error(values, [base_model.sinks[base_sink(key)]])]
gates = sorted({gate for choice in choices for gate in choice["gates"]})
log(f"{len(choices)} cuts, {len(gates)} patched gates, {len(left)} sinks still differ")

# PATCHED BASE NETLIST
# Loads of each cut net move to the patch's net. Patch gates keep the patched netlist's cells and take names
# with the prefix eco_. An inverted leaf or cut gets an inverter.
if options.netlist:
    instances = {name: (master, dict(pins)) for name, (master, pins) in base.instances.items()}
    local = {}
    binding_of_spare = {}
    for choice in choices:
        for leaf, (base_net, inverted) in choice["leaves"].items():
            if inverted:
                local[leaf] = f"eco_not_{leaf}"
                instances[f"eco_leaf_inverter_{leaf}"] = ("INVx1_ASAP7_75t_L", {"A": base_net, "Y": f"eco_not_{leaf}"})
            else:
                local[leaf] = base_net
    produced = set()
    for gate in gates:
        master, pins = patched.instances[gate]
        produced.update(net for pin, net in pins.items() if net and pin in cells[master]["outputs"])

    def patch_net(net):
        if net in produced:
            return f"eco_{net}"
        if net in local:
            return local[net]
        if net in patched.inputs and net in base.inputs:
            return net
        return f"eco_{net}"

    for gate in gates + new_registers:
        master, pins = patched.instances[gate]
        name = gate if gate in new_registers else f"eco_{gate}"
        connections = {}
        for pin, net in pins.items():
            if not net:
                connections[pin] = None
            elif net.startswith("1'b"):
                connections[pin] = net
            elif pin in cells[master]["outputs"]:
                connections[pin] = f"eco_{net}"
            else:
                connections[pin] = patch_net(net)
        instances[name] = (master, connections)
    ordered = sorted(choices, key=lambda choice: 0 if "base_net" in choice else 1 if "correction" not in choice else 2)
    cells_of_operation = {"and": "AND2x2_ASAP7_75t_L", "or": "OR2x2_ASAP7_75t_L", "xor": "XOR2x1_ASAP7_75t_L"}
    for index, choice in enumerate(ordered):
        if "correction" in choice:
            instance, pin = choice["correction"].split("/", 1)
            current = instances[instance][1][pin]
            for number, step in enumerate(choice["steps"]):
                operand = step["operand_net"] if step["source"] == "base" else patch_net(step["operand_net"])
                if step["inverted"]:
                    instances[f"eco_operand_inverter_{index}_{number}"] = ("INVx1_ASAP7_75t_L", {"A": operand, "Y": f"eco_operand_{index}_{number}"})
                    operand = f"eco_operand_{index}_{number}"
                instances[f"eco_correction_{index}_{number}"] = (cells_of_operation[step["operation"]],
                                                                {"A": current, "B": operand, "Y": f"eco_corrected_{index}_{number}"})
                current = f"eco_corrected_{index}_{number}"
            instances[instance][1][pin] = current
            continue
        if "sink" in choice or "new_sink" in choice:
            instance, pin = (choice.get("sink") or choice["new_sink"]).split("/", 1)
            source = patch_net(choice["patched_net"])
            if instance == "port":
                sys.exit("FAIL find_patch: a port is a cut")
            if instance in instances:
                instances[instance][1][pin] = source
            continue
        point = choice["base_net"]
        source = patch_net(choice["patched_net"])
        if choice["inverted"]:
            instances[f"eco_cut_inverter_{point}"] = ("INVx1_ASAP7_75t_L", {"A": source, "Y": f"eco_cut_{point}"})
            source = f"eco_cut_{point}"
        for name, pin in base_model.loads.get(point, []):
            instances[name][1][pin] = source
    # For the comparison, a bound spare takes its register's name, and the unused spare flip-flops give way to
    # tie cells on their outputs, since only the scan chains read them and scan_en is held at 0.
    for new, spare in binding.items():
        instances[new] = instances.pop(spare)
    for name in list(instances):
        master, pins = instances[name]
        if name.startswith("spare_") and cells.get(master, {}).get("sequential"):
            output = pins.get("QN")
            del instances[name]
            if output:
                instances[f"{name}_tie"] = ("TIELOx1_ASAP7_75t_L", {"L": output})
    with open(options.netlist, "w") as handle:
        write_verilog(handle, base, instances)
    log(f"wrote {options.netlist}")
report = {"differing_sinks": differing, "missing_sinks": missing, "first_invalid": first, "cuts": choices,
          "gates": {gate: patched.instances[gate] for gate in gates}, "left": left}
with open(options.out, "w") as handle:
    json.dump(report, handle, indent=1)
log(f"wrote {options.out}")
