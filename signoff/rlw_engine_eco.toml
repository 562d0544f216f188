# ==============================================================================
# rlw_engine_eco.toml : sign-off configuration of revision 2, made by ECO
# ==============================================================================

include = ["signoff/rlw_engine.limits.toml", "signoff/rlw_engine.common.toml", "signoff/rlw_engine_eco.frozen.toml"]
design  = "build/rlw_engine_eco/source/design.json"

# ------------------------------------------------------------------ modes
# The 115 MHz grade: core_clk at 8.695 ns, crossings and reset ports bounded
# at 8.6 ns, below one core period.
[[mode]]
name = "func"
sdc  = ["constraints/rlw_engine.func.sdc"]
vars = { RLW_CORE_PERIOD_NS = "8.695", RLW_CROSSING_NS = "8.6" }

[[mode]]
name = "shift"
sdc  = ["constraints/rlw_engine.shift.sdc"]
vars = { RLW_CORE_PERIOD_NS = "8.695", RLW_CROSSING_NS = "8.6" }

[files]
synth = "build/rlw_engine_eco/1_synth.v"
odb   = "build/rlw_engine_eco/6_final.odb"
gds   = "build/rlw_engine_eco/6_final.gds"

# ------------------------------------------------------------------ ECO goals
# Set before the first sign-off run of revision 2. Cells: the patch adds 304
# cone cells, the register and one clock leaf, and removes 173 cells, and
# the repair rounds may add buffers. Nets: the base ECO stage routed 276
# nets again and changed the wiring of 322 (199 kept nets and 123 new), so
# about 1.2 nets differ for each net routed again. The patch touches 503
# nets, the trunk adds 30, and up to two repair rounds of a few hundred nets
# each may follow, which gives the bound below.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 450

[[goal]]
figure = "cells_removed"
max    = 200

[[goal]]
figure = "nets_rerouted"
max    = 1500
