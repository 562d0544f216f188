#!/usr/bin/env python3
# ==============================================================================
# copy_source.py : point the patched design.json at its copy
# ==============================================================================

import json
import os
import sys

design_path = sys.argv[1]
folder = os.path.dirname(design_path)

with open(design_path) as handle:
    design = json.load(handle)


def moved(path):
    if os.path.exists(os.path.join(folder, path)):
        return os.path.join(folder, path)
    return path


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["model"] = moved(design["model"])

with open(design_path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
