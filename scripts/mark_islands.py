import subprocess
import sys

# Draws each spare island's box, coloured by region, on the layout picture. The picture shows the die alone, so a
# micron maps to pixels by the die's size, with y turned over.
picture, islands, target = sys.argv[1:4]
colours = {"center": "red", "lanes": "lime", "south": "white", "seg_in": "magenta", "seg_out": "orange",
           "host": "cyan", "rel": "yellow"}
size = subprocess.run(["identify", "-format", "%w %h", picture], capture_output=True, text=True, check=True)
width, height = (int(value) for value in size.stdout.split())
lines = [line.split() for line in open(islands) if line.strip()]
die_width, die_height = (float(value) for value in lines[0][1:3])
draw = []
for region, x1, y1, x2, y2 in lines[1:]:
    if region not in colours:
        sys.exit(f"mark_islands: no colour for region {region}")
    left = float(x1) / die_width * width - 3
    right = float(x2) / die_width * width + 3
    top = (1 - float(y2) / die_height) * height - 3
    bottom = (1 - float(y1) / die_height) * height + 3
    draw += ["-stroke", colours[region], "-strokewidth", "3", "-fill", "none",
             "-draw", f"rectangle {left:.0f},{top:.0f} {right:.0f},{bottom:.0f}"]
subprocess.run(["convert", picture, *draw, "-resize", "640x640", "-colors", "32", target], check=True)
print(f"mark_islands: {len(lines) - 1} islands drawn into {target}")
