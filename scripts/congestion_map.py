import argparse
import glob
import os
import re
import subprocess
import sys
from collections import Counter

SCALE = 3
MARGIN = 10
SQUARE = 20.0
NUMBER = r"(-?[\d.]+)"
PATTERNS = [re.compile(r"violation type: (Horizontal|Vertical) congestion"),
            re.compile(r"srcs:.*"),
            re.compile(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)"),
            re.compile(rf"bbox = \({NUMBER}, {NUMBER}\) - \({NUMBER}, {NUMBER}\) on Layer \S+")]

parser = argparse.ArgumentParser(description="Draw the global router's over-capacity gcell edges on the floorplan.")
parser.add_argument("--report", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--none-ok", action="store_true", help="a missing or empty report means no overflow")
parser.add_argument("--title")
args = parser.parse_args()


def fail(message):
    print(f"congestion_map: {message}", file=sys.stderr)
    sys.exit(1)


# CONGESTION REPORT
# Each block is four lines in a fixed order; anything else, including a block cut short, stops the map.
edges = []
text = open(args.report).read() if os.path.exists(args.report) else ""
if not text.strip() and not args.none_ok:
    fail(f"congestion report {args.report} is missing or empty (give --none-ok when the router found no overflow)")
lines = [(number, line.strip()) for number, line in enumerate(text.splitlines(), 1) if line.strip()]
for start in range(0, len(lines), len(PATTERNS)):
    block = lines[start:start + len(PATTERNS)]
    found = [pattern.fullmatch(line) for pattern, (_, line) in zip(PATTERNS, block)]
    if len(block) < len(PATTERNS) or not all(found):
        fail(f"{args.report} line {block[0][0]}: unparsed block starting '{block[0][1][:60]}'")
    x1, y1, x2, y2 = (float(value) for value in found[3].groups())
    edges.append((found[0].group(1), int(found[2].group(3)), min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))

# MACRO SIZES
lef_folder = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
sizes = {}
for lef in glob.glob(os.path.join(lef_folder, "fake*.lef")):
    macro = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
if not sizes:
    fail(f"no macro LEF in {lef_folder} (is FLOW_HOME set?)")

# DEF
units = None
die = None
macros = []
statement = ""
in_components = False
for line in open(args.def_file):
    words = line.split()
    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
        units = float(words[3])
    elif words[:1] == ["DIEAREA"]:
        points = [float(value) for value in re.findall(r"-?\d+", line)]
        die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
    elif words[:1] == ["COMPONENTS"]:
        in_components = True
    elif words[:2] == ["END", "COMPONENTS"]:
        break
    elif in_components:
        statement += " " + line.strip()
        if not statement.endswith(";"):
            continue
        words, statement = statement.split(), ""
        if len(words) < 3:
            fail(f"unparsed component '{' '.join(words)}' in {args.def_file}")
        if not words[2].startswith(("fakeram", "fakeregfile")):
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
        if not place or words[2] not in sizes:
            fail(f"macro {words[1]} of {words[2]} is unplaced or has no LEF size")
        width, height = sizes[words[2]]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((int(place.group(1)), int(place.group(2)), width, height))
if units is None or die is None:
    fail(f"{args.def_file} has no UNITS DISTANCE MICRONS or no DIEAREA")

# PICTURE
# Rows count down from the die's top edge. A gcell edge is under 2 pixels at this scale, so marks are 2 pixels wide.
left, bottom, right, top = (value / units for value in die)
columns = round((right - left) * SCALE) + 2 * MARGIN
rows = round((top - bottom) * SCALE) + 2 * MARGIN
pixels = bytearray(b"\xff" * (columns * rows * 3))


def fill(x1, y1, x2, y2, colour):
    column1 = MARGIN + round((x1 - left) * SCALE)
    column2 = max(MARGIN + round((x2 - left) * SCALE), column1 + 2)
    row1 = MARGIN + round((top - y2) * SCALE)
    row2 = max(MARGIN + round((top - y1) * SCALE), row1 + 2)
    column1, column2 = max(column1, 0), min(column2, columns)
    for row in range(max(row1, 0), min(row2, rows)):
        pixels[(row * columns + column1) * 3:(row * columns + column2) * 3] = bytes(colour) * (column2 - column1)


fill(left, bottom, right, top, (0, 0, 0))
fill(left + 1 / SCALE, bottom + 1 / SCALE, right - 1 / SCALE, top - 1 / SCALE, (255, 255, 255))
for x, y, width, height in macros:
    fill(x / units, y / units, x / units + width, y / units + height, (170, 170, 170))

# Colour deepens with the tracks over, full at the report's worst edge
worst = max([congestion for _, congestion, *_ in edges], default=1)
for direction, congestion, x1, y1, x2, y2 in sorted(edges, key=lambda edge: edge[1]):
    strength = congestion / worst
    pale = round(200 * (1 - strength))
    colour = (230, pale, pale) if direction == "Horizontal" else (pale, pale, 230)
    fill(x1, y1, x2, y2, colour)

picture = args.out + ".ppm"
with open(picture, "wb") as output:
    output.write(b"P6\n%d %d\n255\n" % (columns, rows) + pixels)
command = ["convert", picture]
if args.title:
    command += ["-font", "DejaVu-Sans", "-pointsize", "14", "-gravity", "North", "-splice", "0x22",
                "-annotate", "+0+3", args.title]
status = subprocess.run(command + [args.out]).returncode
os.remove(picture)
if status != 0:
    fail(f"convert failed with status {status} on {args.out}")

# SUMMARY
horizontal = sum(1 for edge in edges if edge[0] == "Horizontal")
print(f"CONGESTION edges={len(edges)} horizontal={horizontal} vertical={len(edges) - horizontal} "
      f"tracks_over={sum(edge[1] for edge in edges)}")
squares = Counter((int((x1 + x2) / 2 // SQUARE), int((y1 + y2) / 2 // SQUARE)) for _, _, x1, y1, x2, y2 in edges)
for (column, row), count in sorted(squares.items(), key=lambda item: (-item[1], item[0]))[:5]:
    print(f"square x={column * SQUARE:.0f}..{(column + 1) * SQUARE:.0f} y={row * SQUARE:.0f}..{(row + 1) * SQUARE:.0f} "
          f"um edges={count}")
print(f"map of {len(macros)} macros and {len(edges)} edges written to {args.out}")
