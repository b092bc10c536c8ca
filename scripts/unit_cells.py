import re
import sys

DEFAULT_NETLIST = "build/flow/synth/l2p.v"

# UNITS
# Name, planned cells and the instance name patterns of each unit, first match wins. Synthesis flattens the
# design but keeps each instance's hierarchical path in its name, so the path tells the unit. The last row takes
# the logic of the top level and of the update path that lies outside every unit.
UNITS = [
    ("request lanes, host and relocation", 5000, [r"u_host_lane\.", r"u_rel_lane\."]),
    ("request crossbar and center register", 5000, [r"u_req_xbar\."]),
    ("map banks", 26000, [r"g_map_bank\[\d+\]\.u_map_bank\."]),
    ("response crossbar and center register", 3000, [r"u_rsp_xbar\."]),
    ("update crossbar and per-destination queues", 18000, [r"u_update\.u_upd_xbar\."]),
    ("bitmap banks", 10000, [r"u_update\.g_bitmap_bank\[\d+\]\.u_bitmap_bank\."]),
    ("count banks", 8000, [r"u_update\.g_count_bank\[\d+\]\.u_count_bank\."]),
    ("victim buckets", 2000, [r"u_update\.u_victim\."]),
    ("segment streams in and out", 4000, [r"u_update\.u_seg_in\.", r"u_update\.u_seg_out\."]),
    ("configuration, reset and sweep", 1000, [r"u_cfg\.", r"u_reset_ctrl\."]),
    ("top level and update path outside the units", 0, [r"u_update\.[^.]+$", r"[^.]+$"]),
]

MACRO_MASTER = re.compile(r"fakeram|fakeregfile")
DECLARATION = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"(?P<master>[A-Za-z_][\w$]*)\s+(?P<name>\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)

# Escaped names end at white space and may hold any other character, a semicolon too.
TOKEN = re.compile(r"\\\S+|/\*.*?\*/|//[^\n]*|;|[^\\;/]+|/", re.S)


class CountError(Exception):
    pass


def statements(text):
    current = []
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("/*") or token.startswith("//"):
            continue
        if token == ";":
            yield "".join(current).strip()
            current = []
        else:
            current.append(token)
    rest = "".join(current).strip()
    if rest not in ("", "endmodule"):
        raise CountError(f"text after the last statement: {rest[:80]!r}")


def instances(path):
    try:
        with open(path) as netlist:
            text = netlist.read()
    except OSError as error:
        raise CountError(f"cannot read {path}: {error.strerror}")

    modules = 0
    found = []
    for statement in statements(text):
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].lstrip()
        first = statement.split(None, 1)[0] if statement else ""
        if first == "module":
            modules += 1
            continue
        if first in DECLARATION:
            continue
        match = INSTANCE.match(statement)
        if not match or not statement.endswith(")"):
            raise CountError(f"unparsed statement: {statement[:80]!r}")
        found.append((match.group("master"), match.group("name").lstrip("\\")))

    if modules != 1:
        raise CountError(f"{modules} modules in {path}, the count needs one flat module")
    if not found:
        raise CountError(f"no instances in {path}")
    return found


# The derivative's top holds the block as u_l2p, whose units are named as at l2p below it.
def unit_of(name):
    name = re.sub(r"^u_l2p\.", "", name)
    for unit, _, patterns in UNITS:
        if any(re.match(pattern, name) for pattern in patterns):
            return unit
    return None


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else DEFAULT_NETLIST
    try:
        found = instances(path)
    except CountError as error:
        print(f"unit_cells: {error}", file=sys.stderr)
        return 1

    counts = {unit: 0 for unit, _, _ in UNITS}
    strays = []
    for master, name in found:
        unit = unit_of(name)
        if unit is None:
            strays.append(name)
        else:
            counts[unit] += 1
    if strays:
        print(f"unit_cells: {len(strays)} instances belong to no unit, such as {', '.join(strays[:5])}",
              file=sys.stderr)
        return 1

    # REPORT
    # A unit is marked where the netlist differs from the plan by more than a third of the planned count.
    print(f"{'unit':46} {'planned':>8} {'measured':>9} {'ratio':>6}")
    for unit, planned, _ in UNITS:
        measured = counts[unit]
        if planned:
            mark = " *" if abs(measured - planned) > planned / 3 else ""
            print(f"{unit:46} {planned:8,} {measured:9,} {measured / planned:6.2f}{mark}")
        else:
            print(f"{unit:46} {'none':>8} {measured:9,}")
    planned_total = sum(planned for _, planned, _ in UNITS)
    macros = sum(1 for master, _ in found if MACRO_MASTER.match(master))
    print(f"{'total':46} {planned_total:8,} {len(found):9,} {len(found) / planned_total:6.2f}")
    print(f"{len(found):,} instances in {path}, of which {macros} macros")
    return 0


if __name__ == "__main__":
    sys.exit(main())
