#!/usr/bin/env python3
# ==============================================================================
# set_clock.py : set one clock's period and target in a copied design.json
# ==============================================================================
# Usage: set_clock.py DESIGN_JSON PORT PERIOD_NS
# The bench and sign-off read the clock periods from the design description,
# so the grade's copy carries its own core_clk period. The port must be
# listed, or the script fails.

import json
import sys

design_path, port, period = sys.argv[1], sys.argv[2], float(sys.argv[3])

with open(design_path) as handle:
    design = json.load(handle)

clocks = [clock for clock in design["clocks"] if clock["port"] == port]
if len(clocks) != 1:
    sys.exit(f"set_clock: {len(clocks)} clocks on port {port} in {design_path}, 1 expected")
clocks[0]["period_ns"] = period
clocks[0]["target_ns"] = period

with open(design_path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
