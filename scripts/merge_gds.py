import argparse
import glob
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the kit's cell layouts.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--platform", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--empty", nargs="*", default=[],
                    help="masters that the kit ships without a layout, kept as empty cells")
args = parser.parse_args()

# READER SETTINGS
# The layer map is the platform's own. Its LEF paths count from the DEF's folder, so the LEFs are named here with
# full paths; a DEF streamed without them loses its vias with only a warning.
technology = db.Technology.technology_from_xml(open(os.path.join(args.platform, "KLayout", "asap7.lyt")).read())
options = technology.load_layout_options
config = options.lefdef_config
lef_folder = os.path.join(args.platform, "lef")
config.lef_files = [os.path.join(lef_folder, "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(lef_folder, "asap7sc7p5t_28_*_1x_220121a.lef"))
    + glob.glob(os.path.join(lef_folder, "fake*.lef")))
config.read_lef_with_def = False
options.lefdef_config = config

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# Each cell that the DEF places takes its layout from the kit's GDS. The SRAM and register-file macros have no
# layout in this kit, so they stay empty cells of the right name, which sign-off treats as black boxes. A master
# found in neither list stops the merge.
library = db.Layout()
for gds in sorted(glob.glob(os.path.join(args.platform, "gds", "*.gds"))):
    library.read(gds)

replaced = 0
emptied = []
missing = []
for cell_index in list(top.each_child_cell()):
    cell = layout.cell(cell_index)
    name = cell.name
    source = library.cell(name)
    if source is not None:
        cell.clear()
        cell.copy_tree(source)
        replaced += 1
    elif name in args.empty:
        cell.clear()
        emptied.append(name)
    elif not name.startswith("VIA") and "_via" not in name.lower():
        missing.append(name)

if missing:
    print("merge_gds: no layout for %s" % ", ".join(sorted(missing)), file=sys.stderr)
    sys.exit(1)
unused = sorted(set(args.empty) - set(emptied))

layout.write(args.out)
print("merge_gds: %d cells from the kit's GDS, %d empty macro cells (%s), written to %s"
      % (replaced, len(emptied), ", ".join(sorted(emptied)), args.out))
if unused:
    print("merge_gds: not placed in this design: %s" % ", ".join(unused))
