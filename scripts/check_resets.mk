# ==============================================================================
# check_resets.mk : reset crossings and the order error count bound
# ==============================================================================

# Each build's synthesized netlist is checked against the one waiver list.
# The -bad targets pass only if the check fails: the reset check with no
# waivers, the bound check on constraints without the count's own bound.
RESET_LIBERTY = $(shell echo 'source flow/settings.tcl; puts [concat $$cell_lib_slow $$sram_libs_slow]' | tclsh)
RESET_WAIVERS := constraints/reset_crossings.txt
RESET_CHECK    = python3 scripts/check_resets.py --top rlw_engine \
  --constant test_mode=0 --constant scan_en=0 $(addprefix --liberty ,$(RESET_LIBERTY))

.PHONY: check-resets check-resets-bad check-resets-eco check-resets-125 \
  check-count-bound check-count-bound-bad check-count-bound-125

check-resets: $(RLW_BUILD)/1_synth.v
	$(RESET_CHECK) --waivers $(RESET_WAIVERS) $(RLW_BUILD)/1_synth.v

check-resets-bad: $(RLW_BUILD)/1_synth.v
	mkdir -p $(RLW_BUILD)/cases
	sed -n '1,/^$$/p' $(RESET_WAIVERS) > $(RLW_BUILD)/cases/no_waivers.txt
	! $(RESET_CHECK) --waivers $(RLW_BUILD)/cases/no_waivers.txt $(RLW_BUILD)/1_synth.v

check-resets-eco: $(ECO_BUILD)/1_synth.v
	$(RESET_CHECK) --waivers $(RESET_WAIVERS) $(ECO_BUILD)/1_synth.v

check-resets-125: grade-synth
	$(RESET_CHECK) --waivers $(RESET_WAIVERS) $(GRADE_BUILD)/1_synth.v

check-count-bound: $(RLW_BUILD)/1_synth.v
	$(STA) scripts/check_count_bound.tcl

check-count-bound-bad: $(RLW_BUILD)/1_synth.v
	mkdir -p $(RLW_BUILD)/cases
	grep -v 'rlw_count_bound' constraints/rlw_engine.func.sdc > $(RLW_BUILD)/cases/no_count_bound.sdc
	! RLW_COUNT_SDC=$(RLW_BUILD)/cases/no_count_bound.sdc $(STA) scripts/check_count_bound.tcl

check-count-bound-125: grade-synth
	RLW_BUILD=$(GRADE_BUILD) RLW_BUILD_SETTINGS=$(GRADE_SETTINGS) $(STA) scripts/check_count_bound.tcl
