"""design.json of a patched copy: the RTL, model and testbench paths point into the copy."""
import json
import sys

source, copy, output = sys.argv[1:4]
patched = ("rtl/", "model/", "tb/")


def moved(path):
    return f"{copy}/{path}" if path.startswith(patched) or path in ("rtl", "model", "tb") else path


with open(source) as file:
    design = json.load(file)
design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["model"] = moved(design["model"])
with open(output, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
