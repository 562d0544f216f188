# ==============================================================================
# rlw_engine.toml : sign-off configuration of the run-length warp engine
# ==============================================================================

include = ["signoff/rlw_engine.limits.toml", "signoff/rlw_engine.common.toml"]
design  = "design.json"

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
synth = "build/rlw_engine/1_synth.v"
odb   = "build/rlw_engine/6_final.odb"
gds   = "build/rlw_engine/6_final.gds"
