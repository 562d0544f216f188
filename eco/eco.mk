# ==============================================================================
# eco.mk : revision 2 functional ECO on the release 1.1 database
# ==============================================================================

ECO_BUILD   := build/rlw_engine_eco
ECO_SOURCE  := $(ECO_BUILD)/source
ECO_LOGS    := $(ECO_BUILD)/logs
ECO_STAMPS  := $(ECO_BUILD)/stamps
ECO_CONFIG  := signoff/rlw_engine_eco.toml
ECO_SIGNOFF := signoff run $(ECO_CONFIG) -j $(THREADS)
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
BASE_FINAL  := $(RLW_BUILD)/6_final.odb

# Every ECO stage runs with the base's settings and this build folder.
ECO_ENV := RLW_BUILD=$(ECO_BUILD) RLW_DESIGN_JSON=$(ECO_SOURCE)/design.json RLW_BASE_BUILD=$(RLW_BUILD)

.PHONY: eco eco-source eco-synth eco-test eco-bench signoff-eco eco-views eco-check-views

eco:        $(ECO_BUILD)/7_final.gds
eco-source: $(ECO_SOURCE)/design.json
eco-synth:  $(ECO_BUILD)/1_synth.v

# ------------------------------------------------------------------ input stamps
INPUTS_eco_source  := $(ECO_PATCHES) eco/copy_source.py $(FLOW_RTL) tb/rlw_engine_tb.sv tb/rlw_model.sv $(RLW_DESIGN_JSON)
INPUTS_eco_synth   := flow/synth.tcl $(FLOW_SETTINGS) $(ECO_PATCHES) $(FLOW_RTL)
INPUTS_eco_cones   := eco/cones.py
INPUTS_eco_patch   := eco/patch.tcl eco/eco_lib.tcl flow/corners.tcl $(FLOW_SETTINGS)
INPUTS_eco_route   := eco/route.tcl eco/eco_lib.tcl flow/corners.tcl flow/route_setup.tcl $(FLOW_SETTINGS)
INPUTS_eco_repair  := eco/repair.tcl eco/eco_lib.tcl flow/eco_lib.tcl flow/corners.tcl flow/route_setup.tcl flow/electrical.tcl $(FLOW_SETTINGS) $(FLOW_SDC)
INPUTS_eco_finish  := flow/finish.tcl flow/corners.tcl $(FLOW_SETTINGS) $(FLOW_SDC)

$(ECO_STAMPS)/%.sha256: FORCE
	@mkdir -p $(ECO_STAMPS)
	@sha256sum $(INPUTS_eco_$*) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# ------------------------------------------------------------------ patched copy
# The frozen RTL, bench and model are copied and patched, and the copy's
# design.json names the patched files.
$(ECO_SOURCE)/design.json: $(ECO_STAMPS)/source.sha256
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(RLW_DESIGN_JSON) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SOURCE) < $$patch || exit 1; done
	python3 eco/copy_source.py $(ECO_SOURCE)/design.json

# ------------------------------------------------------------------ synthesis
$(ECO_BUILD)/1_synth.v: $(ECO_SOURCE)/design.json $(ECO_STAMPS)/synth.sha256
	mkdir -p $(ECO_LOGS)
	$(ECO_ENV) yosys -q -l $(ECO_LOGS)/1_synth.log -c flow/synth.tcl
