import gzip
import hashlib
import re

# LIBERTY
# Only what the patch search needs: the Boolean function of each output pin, the input pins, and whether the cell
# holds state. Cells that hold state, clock gates and macros cut the logic into combinational cones.


def _open(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    cells = {}
    for path in paths:
        stack = []
        cell = None
        pin = None
        with _open(path) as handle:
            for line in handle:
                text = line.strip()
                group = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", text)
                if group:
                    kind, name = group.group(1), group.group(2).strip().strip('"')
                    stack.append(kind)
                    if kind == "cell" and len(stack) == 2:
                        cell = {"inputs": [], "outputs": {}, "sequential": False, "buses": {}}
                        cells[name] = cell
                    elif kind in ("pin", "bus") and cell is not None and stack[-2] == "cell":
                        pin = name
                    elif kind in ("ff", "latch", "statetable", "memory") and cell is not None:
                        cell["sequential"] = True
                elif cell is not None and pin is not None and stack and stack[-1] in ("pin", "bus"):
                    direction = re.match(r"direction\s*:\s*(\w+)", text)
                    if direction:
                        if direction.group(1) == "input":
                            cell["inputs"].append(pin)
                        else:
                            cell["outputs"].setdefault(pin, None)
                    function = re.match(r'function\s*:\s*"([^"]*)"', text)
                    if function:
                        cell["outputs"][pin] = function.group(1)
                elif cell is not None and "clock_gating_integrated_cell" in text:
                    cell["sequential"] = True
                for _ in range(text.count("}")):
                    if not stack:
                        break
                    kind = stack.pop()
                    if kind in ("pin", "bus") and len(stack) == 2:
                        pin = None
                    elif kind == "cell" and len(stack) == 1:
                        cell = None
    return cells


# BOOLEAN EXPRESSIONS
# Liberty's syntax: ! and ' negate, * & and a space are AND, + and | are OR, ^ is XOR.


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {parse_unary()})"
        return left

    def parse_unary():
        if peek() == "!":
            take()
            return f"(mask ^ {parse_unary()})"
        value = parse_primary()
        while peek() == "'":
            take()
            value = f"(mask ^ {value})"
        return value

    def parse_primary():
        token = take()
        if token == "(":
            value = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
            return value
        if token == "0":
            return "0"
        if token == "1":
            return "mask"
        if re.match(r"[A-Za-z_]", token):
            return f"pins[{token!r}]"
        raise ValueError(f"cannot read function {text!r}")

    body = parse_or()
    if position != len(tokens):
        raise ValueError(f"trailing tokens in function {text!r}")
    return eval(f"lambda pins, mask: {body}"), body


# VERILOG NETLIST
# A flat structural netlist as synthesis and the layout tool write it.


def _net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def _expand(declaration):
    match = re.match(r"(?:\[(\d+):(\d+)\])?\s*(\\\S+|\w+)", declaration.strip())
    if not match:
        raise ValueError(f"cannot read declaration {declaration!r}")
    name = _net_name(match.group(3))
    if match.group(1) is None:
        return [name]
    high, low = int(match.group(1)), int(match.group(2))
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        header = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;", text, flags=re.S)
        if not header:
            raise ValueError(f"{path}: no module")
        self.top = header.group(1)
        body = text[header.end():text.index("endmodule", header.end())]
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.assigns = []
        for statement in self._statements(body):
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output", "inout"):
                rest = statement[len(keyword):]
                names = []
                range_match = re.match(r"\s*(\[\d+:\d+\])\s*(.*)", rest, flags=re.S)
                if range_match:
                    for name in range_match.group(2).split(","):
                        names += _expand(range_match.group(1) + " " + name)
                else:
                    for name in rest.split(","):
                        names += _expand(name)
                (self.inputs if keyword == "input" else self.outputs).extend(names)
            elif keyword == "wire":
                continue
            elif keyword == "assign":
                match = re.match(r"assign\s+(.*?)\s*=\s*(.*)", statement, flags=re.S)
                self.assigns.append((_net_name(match.group(1)), _net_name(match.group(2))))
            else:
                match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, flags=re.S)
                if not match:
                    raise ValueError(f"{path}: cannot read statement {statement[:80]!r}")
                pins = {}
                for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3)):
                    net = net.strip()
                    if net.startswith("{"):
                        parts = [part for part in net.strip("{} ").split(",")]
                        for index, part in enumerate(parts):
                            pins[f"{pin}[{len(parts) - 1 - index}]"] = _net_name(part) if part.strip() else None
                    else:
                        pins[pin] = _net_name(net) if net else None
                self.instances[_net_name(match.group(2))] = (match.group(1), pins)

    @staticmethod
    def _statements(body):
        # Escaped names may hold ';' only in theory; the tools write none.
        statement = []
        for piece in body.split(";"):
            piece = piece.strip()
            if piece:
                yield piece


# SIMULATION
# Every cut point (port, register output, macro output) gets the same random word in both netlists when their
# names match, so that equal functions give equal words.


def word(key, width, seed):
    digest = hashlib.blake2b(f"{seed}:{key}".encode(), digest_size=64).digest()
    value = 0
    counter = 0
    while value.bit_length() < width:
        value = (value << 512) | int.from_bytes(
            hashlib.blake2b(digest + counter.to_bytes(4, "little"), digest_size=64).digest(), "little")
        counter += 1
    return value & ((1 << width) - 1)


class Model:
    """The combinational logic of a netlist between cut points."""

    def __init__(self, netlist, cells, constants=None, clock_pins=("CLK", "clk", "rclk", "wclk")):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.sources = {}
        self.sinks = {}
        self.sink_of = {}
        self.functions = {}
        constants = constants or {}
        for name in netlist.inputs:
            self.sources[name] = ("port", name)
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            for pin, net in pins.items():
                if net is None:
                    continue
                if cell is None or cell["sequential"]:
                    is_output = cell is not None and pin.split("[")[0] in cell["outputs"]
                    if cell is None:
                        is_output = None
                    if is_output is None:
                        raise ValueError(f"no library cell {master} for {name}")
                    if is_output:
                        self.sources[net] = ("pin", f"{name}/{pin}")
                    elif pin not in clock_pins:
                        self.sinks[f"{name}/{pin}"] = net
                        self.loads.setdefault(net, []).append((name, pin))
                elif pin in cell["outputs"]:
                    self.driver[net] = name
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for target, source in netlist.assigns:
            self.driver[target] = ("assign", source)
        for name in netlist.outputs:
            self.sinks[f"port/{name}"] = name
        self.constants = constants

    def function(self, master):
        if master not in self.functions:
            compiled = {}
            for pin, text in self.cells[master]["outputs"].items():
                if text is None:
                    raise ValueError(f"{master}.{pin} has no function")
                compiled[pin] = compile_function(text)[0]
            self.functions[master] = compiled
        return self.functions[master]

    def simulate(self, width, seed, names=None, override=None, patterns=()):
        """Words for every net. names maps a source key to the key whose word it takes. Pattern k, a map from
        source keys to bits, sets bit k of those sources' words."""
        mask = (1 << width) - 1
        names = names or {}
        override = override or {}
        values = {"1'b0": 0, "1'b1": mask}
        for net, (kind, key) in self.sources.items():
            if net in self.constants:
                values[net] = mask if self.constants[net] else 0
            else:
                name = names.get(key, key)
                value = word(name, width, seed)
                for index, pattern in enumerate(patterns):
                    if name in pattern:
                        value = (value & ~(1 << index)) | (pattern[name] << index)
                values[net] = value
        values.update(override)
        order = self.order()
        for net in order:
            if net in values:
                continue
            driver = self.driver[net]
            if isinstance(driver, tuple):
                values[net] = values[driver[1]]
                continue
            master, pins = self.netlist.instances[driver]
            inputs = {pin: values[pins[pin]] if pins.get(pin) else 0 for pin in self.cells[master]["inputs"]}
            for pin, function in self.function(master).items():
                if pins.get(pin) == net:
                    values[net] = function(inputs, mask)
        return values

    def order(self):
        if hasattr(self, "_order"):
            return self._order
        order = []
        state = {}
        for start in list(self.driver):
            if start in state:
                continue
            stack = [(start, False)]
            while stack:
                net, done = stack.pop()
                if done:
                    state[net] = 2
                    order.append(net)
                    continue
                if state.get(net) == 2:
                    continue
                if state.get(net) == 1:
                    continue
                state[net] = 1
                stack.append((net, True))
                for previous in self.fanin(net):
                    if previous in self.driver and state.get(previous) != 2:
                        if state.get(previous) == 1:
                            raise ValueError(f"combinational loop through {previous}")
                        stack.append((previous, False))
        self._order = order
        return order

    def fanin(self, net):
        driver = self.driver.get(net)
        if driver is None:
            return []
        if isinstance(driver, tuple):
            return [driver[1]]
        master, pins = self.netlist.instances[driver]
        return [pins[pin] for pin in self.cells[master]["inputs"] if pins.get(pin)]


def _escape(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) or name in _escape.ports:
        return name
    return f"\\{name} "


_escape.ports = set()


def write_verilog(handle, netlist, instances):
    ports = sorted({name.split("[")[0] for name in netlist.inputs + netlist.outputs})
    handle.write(f"module {netlist.top} ({', '.join(ports)});\n")
    widths = {}
    for name in netlist.inputs + netlist.outputs:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match:
            widths[match.group(1)] = max(widths.get(match.group(1), 0), int(match.group(2)) + 1)
    for direction, names in (("input", netlist.inputs), ("output", netlist.outputs)):
        for port in sorted({name.split("[")[0] for name in names}):
            if port in widths:
                handle.write(f" {direction} [{widths[port] - 1}:0] {port};\n")
            else:
                handle.write(f" {direction} {port};\n")
    port_bits = set(netlist.inputs + netlist.outputs)
    _escape.ports = port_bits
    nets = set()
    for master, pins in instances.values():
        nets.update(net for net in pins.values() if net and not net.startswith("1'b"))
    for net in sorted(nets - port_bits):
        handle.write(f" wire {_escape(net)};\n")
    for target, source in netlist.assigns:
        handle.write(f" assign {_escape(target)} = {_escape(source)};\n")
    for name, (master, pins) in instances.items():
        buses = {}
        connections = []
        for pin, net in pins.items():
            match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
            if match:
                buses.setdefault(match.group(1), {})[int(match.group(2))] = net
            else:
                connections.append(f".{pin}({_escape(net) if net else ''})")
        for bus, bits in buses.items():
            parts = [_escape(bits[index]) if bits.get(index) else "1'b0" for index in range(max(bits), -1, -1)]
            connections.append(f".{bus}({{{', '.join(parts)}}})")
        handle.write(f" {master} {_escape(name)} ({', '.join(connections)});\n")
    handle.write("endmodule\n")
