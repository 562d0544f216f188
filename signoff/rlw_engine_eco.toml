# ==============================================================================
# rlw_engine_eco.toml : sign-off configuration of revision 2, made by ECO
# ==============================================================================

include = ["signoff/rlw_engine.limits.toml", "signoff/rlw_engine.common.toml"]
design  = "build/rlw_engine_eco/source/design.json"

[files]
synth = "build/rlw_engine_eco/1_synth.v"
odb   = "build/rlw_engine_eco/7_final.odb"
gds   = "build/rlw_engine_eco/7_final.gds"
