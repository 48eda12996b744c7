TOP := demura
BUILD := build/$(TOP)

RTL_FILES := rtl/$(TOP)_pkg.sv $(filter-out rtl/$(TOP)_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/$(TOP)_func.sdc
SHIFT_SDC := constraints/$(TOP)_shift.sdc

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
PLACED_NETLIST := $(BUILD)/place/$(TOP)_placed.v

UNIT_BENCHES := $(sort $(wildcard tb/unit/*_tb.sv))

.DEFAULT_GOAL := help

include tools/tools.mk
-include flow/flow.mk

.PHONY: help synth equiv-synth equiv-place sim-unit FORCE

help:
	@echo "make synth        synthesize $(TOP) into $(SYNTH_NETLIST)"
	@echo "make equiv-synth  prove the synthesized netlist equal to the RTL"
	@echo "make equiv-place  prove $(PLACED_NETLIST) equal to the RTL"
	@echo "make sim-unit     run the unit testbenches tb/unit/*_tb.sv"

# synthesis
# The stamp changes only when the content of a source changes, so new dates alone
# (a fresh clone, a checkout) don't start a synthesis.
SYNTH_INPUTS := $(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPTS)

$(SYNTH_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(SYNTH_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(SYNTH_RUN) $(SYNTH_DIR) $(TOP) $(FUNC_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/summary.txt

synth: $(SYNTH_NETLIST)

# equivalence
equiv-synth: $(SYNTH_NETLIST)
	$(EQUIV_RUN) $(BUILD)/equiv/synth $(SYNTH_NETLIST) $(SYNTH_DIR)/$(EQUIV_HINTS) $(RTL_FILES)

equiv-place: $(SYNTH_NETLIST)
	@test -f $(PLACED_NETLIST) || { echo "$(PLACED_NETLIST) is missing: run the placement first"; exit 1; }
	$(EQUIV_RUN) $(BUILD)/equiv/place $(PLACED_NETLIST) $(SYNTH_DIR)/$(EQUIV_HINTS) $(RTL_FILES)

# unit testbenches
sim-unit:
	@if [ -z "$(UNIT_BENCHES)" ]; then echo "no unit testbenches in tb/unit"; fi
	@set -e; for bench in $(UNIT_BENCHES); do \
		echo "== $$bench"; \
		$(SIM) $(SIM_FLAGS) $(RTL_FILES) $$bench --top $$(basename $$bench .sv) --seed $(SIM_SEED); \
	done

FORCE:
