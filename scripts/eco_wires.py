#!/usr/bin/env python3
# ==============================================================================
# eco_wires.py : routed wiring of each net compared between two DEF files
# ==============================================================================
# Usage: eco_wires.py BEFORE.def AFTER.def
# Counts the nets whose ROUTED text changed, and lists up to 40 of them. An
# analysis aid for the incremental ECO trials (runs/eco_stage.rst); it
# passes or fails nothing.
import re
import sys


def net_routes(path):
    """Map each net of the NETS section to its text from the first ROUTED on."""
    routes = {}
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if section is None:
        sys.exit(f"{path}: no NETS section")
    for entry in section.group(1).split(";\n"):
        entry = entry.strip()
        if not entry.startswith("- "):
            continue
        name = entry.split()[1]
        at = entry.find("+ ROUTED")
        routes[name] = " ".join(entry[at:].split()) if at >= 0 else ""
    return routes


before = net_routes(sys.argv[1])
after = net_routes(sys.argv[2])
changed = [n for n in after if n in before and after[n] != before[n]]
new = [n for n in after if n not in before]
gone = [n for n in before if n not in after]
print(f"nets before {len(before)}, after {len(after)}, new {len(new)}, removed {len(gone)}, "
      f"kept with changed wiring {len(changed)}")
for name in changed[:40]:
    print("changed", name)
