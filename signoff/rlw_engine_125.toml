# ==============================================================================
# rlw_engine_125.toml : sign-off configuration of the 125 MHz speed grade
# ==============================================================================

# Revision 2 built again with core_clk at 8.0 ns (architecture, section 12):
# the grade's limits, the macros, scan and crossings of every build, and the
# grade's copy of revision 2's source, whose design description gives
# core_clk at 8.0 ns.
include = ["signoff/rlw_engine_125.limits.toml", "signoff/rlw_engine.common.toml"]
design  = "build/rlw_engine_125/source/design.json"

# ------------------------------------------------------------------ modes
# core_clk at 8.0 ns; crossings and reset ports bounded at 7.9 ns, below
# one core period. The worst crossing is about 1.9 ns long.
[[mode]]
name = "func"
sdc  = ["constraints/rlw_engine.func.sdc"]
vars = { RLW_CORE_PERIOD_NS = "8.0", RLW_CROSSING_NS = "7.9" }

[[mode]]
name = "shift"
sdc  = ["constraints/rlw_engine.shift.sdc"]
vars = { RLW_CORE_PERIOD_NS = "8.0", RLW_CROSSING_NS = "7.9" }

# The final database is written after the repair rounds, in a folder of
# its own (grade125/grade.mk).
[files]
synth = "build/rlw_engine_125/1_synth.v"
odb   = "build/rlw_engine_125/rounds/6_final.odb"
gds   = "build/rlw_engine_125/rounds/6_final.gds"
