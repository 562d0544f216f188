# ==============================================================================
# rlw_engine.toml : sign-off configuration of the run-length warp engine
# ==============================================================================

include = ["signoff/rlw_engine.limits.toml", "signoff/rlw_engine.common.toml"]
design  = "design.json"

[files]
synth = "build/rlw_engine/1_synth.v"
odb   = "build/rlw_engine/6_final.odb"
gds   = "build/rlw_engine/6_final.gds"
