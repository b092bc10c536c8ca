import json
import sys

# The design file of the patched copy, with every path led into the copy, so that sign-off reads the patched RTL,
# bench, specification and model from the project's root.

source, prefix, target = sys.argv[1:4]
design = json.load(open(source))


def moved(path):
    return f"{prefix.rstrip('/')}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
design["spec"] = moved(design["spec"])
design["model"] = moved(design["model"])
with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
