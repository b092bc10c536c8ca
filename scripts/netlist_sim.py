import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

# SETTINGS FROM MAKE
# The simulator's command and options come from the tool layer, the inputs from the make line.


def setting(name):
    value = os.environ.get(name, "").strip()
    if not value:
        raise CheckError(f"{name} is not set")
    return value


class CheckError(Exception):
    pass


def netlist_path():
    path = Path(setting("FINAL_NETLIST"))
    if not path.is_file():
        raise CheckError(f"netlist {path} not found")
    return path


def work_folder(check):
    folder = Path(setting("CHECK_DIR")) / check
    folder.mkdir(parents=True, exist_ok=True)
    return folder


# TOP MODULE
# The netlist's one module, which must be the level's top.
def netlist_top(netlist):
    level = setting("FLOW_LEVEL")
    with open(netlist) as text:
        for line in text:
            found = re.match(r"\s*module\s+(\w+)\s*\(", line)
            if found:
                if found.group(1) != level:
                    raise CheckError(f"{netlist} holds the module {found.group(1)}, not the level's top {level}")
                return level
    raise CheckError(f"no module read from {netlist}")


# PORTS
# The top module's ports as the netlist declares them, each with its direction and width.
def netlist_ports(netlist):
    ports = {}
    with open(netlist) as text:
        for line in text:
            found = re.match(r"\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if found:
                direction, high, low, name = found.groups()
                width = int(high) - int(low) + 1 if high is not None else 1
                ports[name] = (direction, width)
            elif re.match(r"\s*(wire|\w+_ASAP7_\w+|fake\w+)\s", line):
                break
    if not ports:
        raise CheckError(f"no port declarations read from {netlist}")
    return ports


def port_list(ports, drive):
    connections = []
    for name, (direction, width) in ports.items():
        connections.append(f"    .{name}({drive.get(name, name) if direction == 'input' else name})")
    return ",\n".join(connections)


def port_declarations(ports):
    lines = []
    for name, (direction, width) in ports.items():
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} [{width - 1}:0] {name};")
    return "\n".join(lines)


# CELL MODELS
# The kit's behavioural models come in the RVT flavour only. The LVT and SLVT cells of the netlist are given
# wrappers of the same function around the RVT model, written into the build folder at run time.
def kit_modules(paths):
    modules = {}
    for path in paths:
        name = None
        with open(path) as text:
            for line in text:
                header = re.match(r"\s*module\s+(\w+)\s*\(([^)]*)\)\s*;", line)
                if header:
                    name = header.group(1)
                    order = [pin.strip() for pin in header.group(2).split(",")]
                    modules[name] = {"order": order, "inputs": [], "outputs": []}
                    continue
                if name is None:
                    continue
                declaration = re.match(r"\s*(input|output)\s+([\w\s,]+);", line)
                if declaration:
                    kind = declaration.group(1) + "s"
                    modules[name][kind] += [pin.strip() for pin in declaration.group(2).split(",")]
                elif re.match(r"\s*endmodule", line):
                    name = None
    return modules


def flavour_wrappers(netlist, model_files, folder):
    modules = kit_modules(model_files)
    used = set()
    with open(netlist) as text:
        for line in text:
            found = re.match(r"\s*(\w+_ASAP7_75t_(?:L|SL))\s", line)
            if found:
                used.add(found.group(1))
    lines = []
    for cell in sorted(used):
        base = re.sub(r"_(L|SL)$", "_R", cell)
        if base not in modules:
            raise CheckError(f"cell {cell} has no kit model {base}")
        model = modules[base]
        lines.append(f"module {cell} ({', '.join(model['order'])});")
        if model["outputs"]:
            lines.append(f"  output {', '.join(model['outputs'])};")
        if model["inputs"]:
            lines.append(f"  input {', '.join(model['inputs'])};")
        pins = ", ".join(f".{pin}({pin})" for pin in model["order"])
        lines.append(f"  {base} u_cell ({pins});")
        lines.append("endmodule")
    path = folder / "flavour_wrappers.v"
    path.write_text("\n".join(lines) + "\n")
    return path


def model_files():
    cells = shlex.split(setting("CELL_MODELS"))
    macros = shlex.split(setting("MACRO_MODELS"))
    for path in cells + macros:
        if not Path(path).is_file():
            raise CheckError(f"model {path} not found")
    return cells, macros


# RUNS
def simulate(folder, name, sources, top, arguments=(), timeout=900):
    command = shlex.split(setting("SIMULATE"))
    file_list = folder / f"{name}.f"
    file_list.write_text("\n".join(str(source) for source in sources) + "\n")
    command += ["-f", str(file_list), "--top", top, *arguments]
    log = folder / f"{name}.log"
    (folder / f"{name}.cmd").write_text(shlex.join(command) + "\n")
    start = time.monotonic()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulation {name} passed its time-out of {timeout} s")
    except FileNotFoundError:
        raise CheckError(f"simulator {command[0]} not found")
    log.write_text(result.stdout)
    return result.returncode, result.stdout, time.monotonic() - start


def netlist_sources(folder):
    netlist = netlist_path()
    cells, macros = model_files()
    wrappers = flavour_wrappers(netlist, cells, folder)
    return netlist, [*cells, wrappers, *macros, netlist]


def verdict(key, passed, detail, seconds):
    print(f"{'PASS' if passed else 'FAIL'} {key}: {detail} ({seconds:.0f} s)")
    return 0 if passed else 1


def run_check(key, body):
    start = time.monotonic()
    try:
        passed, detail = body()
    except CheckError as error:
        passed, detail = False, f"cannot run: {error}"
    except Exception as error:
        passed, detail = False, f"cannot run: {type(error).__name__}: {error}"
    sys.exit(verdict(key, passed, detail, time.monotonic() - start))
