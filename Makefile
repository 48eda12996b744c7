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
-include flow/checks.mk
-include flow/handoff.mk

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
# Each bench must exit with status 0 and print BENCH PASS, so a bench that stops early fails as well.
UNIT_LOGS := build/unit

sim-unit:
	@if [ -z "$(UNIT_BENCHES)" ]; then echo "no unit testbenches in tb/unit"; exit 1; fi
	@mkdir -p $(UNIT_LOGS)
	@failed=""; for bench in $(UNIT_BENCHES); do \
		top=$$(basename $$bench .sv); \
		echo "== $$bench"; \
		status=0; \
		$(SIM) $(SIM_FLAGS) $(RTL_FILES) $$bench --top $$top --seed $(SIM_SEED) > $(UNIT_LOGS)/$$top.log 2>&1 || status=$$?; \
		cat $(UNIT_LOGS)/$$top.log; \
		if [ $$status -ne 0 ]; then \
			echo "$$top: the simulator exited with status $$status"; failed="$$failed $$top"; \
		elif ! grep -q "^BENCH PASS" $(UNIT_LOGS)/$$top.log; then \
			echo "$$top: no BENCH PASS"; failed="$$failed $$top"; \
		fi; \
	done; \
	if [ -n "$$failed" ]; then echo "failed unit testbenches:$$failed"; exit 1; fi

FORCE:

# reference model and cases
.PHONY: test-model check-cases
test-model:
	python3 -m unittest discover -s tests -p 'test_*.py'

# The cases are generated files, so a fresh copy of the generator must write them again byte for byte.
check-cases:
	rm -rf build/cases-check
	mkdir -p build/cases-check/tests
	cp -r model build/cases-check/
	python3 build/cases-check/model/gen_cases.py > build/cases-check/gen.log
	diff -r tests/cases build/cases-check/tests/cases

# sign-off runs used by CI
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_JOBS ?= 8

.PHONY: signoff-function signoff-early ci
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci-function

signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/$(TOP)_placed.def -j $(SIGNOFF_JOBS) --out build/signoff/ci-early

# the README's test command
ci:
	scripts/run_steps.sh test-model check-cases sim-unit sim-pace signoff-function synth place equiv-place signoff-early \
	  place-revb "check-pins PIN_STAGE=place" check-netlist-source

# decode pace at each lane count the specification accepts; 9 must be refused at elaboration
.PHONY: sim-pace
sim-pace:
	@mkdir -p $(UNIT_LOGS)
	@failed=""; for lanes in 6 7 8; do \
		log=$(UNIT_LOGS)/pace$$lanes.log; \
		echo "== LANES=$$lanes"; \
		status=0; \
		$(SIM) $(SIM_FLAGS) $(RTL_FILES) tb/unit/demura_decoder_tb.sv --top demura_decoder_tb -G LANES=$$lanes --seed $(SIM_SEED) > $$log 2>&1 || status=$$?; \
		grep -E "decode clocks|error|BENCH" $$log; \
		if [ $$status -ne 0 ]; then \
			echo "LANES=$$lanes: the simulator exited with status $$status"; failed="$$failed $$lanes"; \
		elif ! grep -q "^BENCH PASS" $$log; then \
			echo "LANES=$$lanes: no BENCH PASS"; failed="$$failed $$lanes"; \
		fi; \
	done; \
	echo "== LANES=9"; \
	if $(SIM) $(SIM_FLAGS) $(RTL_FILES) tb/unit/demura_decoder_tb.sv --top demura_decoder_tb -G LANES=9 --seed $(SIM_SEED) > $(UNIT_LOGS)/pace9.log 2>&1; then \
		echo "LANES=9 was not refused"; failed="$$failed 9"; \
	elif ! grep -m1 -i "LANES" $(UNIT_LOGS)/pace9.log; then \
		echo "LANES=9 failed for another reason"; failed="$$failed 9"; \
	fi; \
	if [ -n "$$failed" ]; then echo "failed lane counts:$$failed"; exit 1; fi

# layouts of both revisions
# Revision B takes its west, east and south pins from revision A's floorplan and starts its placement
# from revision A's, so revision A's placement comes first, and the two layouts then run side by side.
REVB := $(TOP)_revb
REVB_BUILD := build/$(REVB)
REVB_SIGNOFF_CONFIG := signoff/$(REVB).toml

.PHONY: layouts layout-A layout-B place-revb
layouts: $(SYNTH_NETLIST)
	$(MAKE) --no-print-directory place $(REVISION_DIRS_A)
	$(MAKE) --no-print-directory -k -j2 layout-A layout-B

# flow.mk exports the run folder, so every call names its revision's folders
REVISION_DIRS_A = REVISION=A RUN_DIR=$(BUILD) MACRO_VIEWS=$(BUILD)/macros
REVISION_DIRS_B = REVISION=B RUN_DIR=$(REVB_BUILD) MACRO_VIEWS=$(REVB_BUILD)/macros

layout-A layout-B: layout-%:
	$(MAKE) --no-print-directory final $(REVISION_DIRS_$*)

place-revb: place
	$(MAKE) --no-print-directory place $(REVISION_DIRS_B)

# own checks of revision B
REVB_CHECKS = CHECK_DIR=$(REVB_BUILD)/checks $(REVISION_DIRS_B) SPEF_DIR=build/signoff/$(REVB)/parasitics
.PHONY: own-checks-revb
own-checks-revb:
	@scripts/run_steps.sh "check-scan $(REVB_CHECKS)" "check-xreset $(REVB_CHECKS)" \
	  "check-utilization $(REVB_CHECKS)" "check-clocks $(REVB_CHECKS)"

# whole sign-off of both revisions from a clean checkout: layouts to GDS, the sign-off command at each
# level, then the project's own checks
# A revision whose layout fails is still taken through sign-off, which then fails on its missing files.
# The runs rewrite runs/signoff.csv, the figures that the record check holds later runs to.
# SIGNOFF_FLAGS=--release applies the sign-off command's release bars, under which an open item fails.
# A release run compares its figures with runs/signoff.csv and may not write it, so it records nothing.
SIGNOFF_FLAGS ?=
ifeq ($(filter --release,$(SIGNOFF_FLAGS)),)
SIGNOFF_RECORD ?= --record
else
SIGNOFF_RECORD ?=
endif
.PHONY: signoff
signoff:
	@status=0; \
	$(MAKE) --no-print-directory layouts || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) $(SIGNOFF_FLAGS) --out build/signoff/$(TOP) || status=1; \
	signoff run $(REVB_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) $(SIGNOFF_FLAGS) --out build/signoff/$(REVB) || status=1; \
	echo "=== own checks, revision A"; \
	scripts/run_steps.sh check-scan check-xreset check-utilization check-clocks || status=1; \
	echo "=== own checks, revision B"; \
	$(MAKE) --no-print-directory own-checks-revb || status=1; \
	echo "=== revision B against revision A"; \
	scripts/run_steps.sh "check-pins PIN_STAGE=place" "check-pins PIN_STAGE=final" check-netlist-source strip-cost || status=1; \
	exit $$status

# tables that compare the two revisions of one build (runs/revision_b_strip.rst)
.PHONY: strip-cost
strip-cost:
	$(MAKE) --no-print-directory route-regions $(REVISION_DIRS_A)
	$(MAKE) --no-print-directory route-regions $(REVISION_DIRS_B)
	python3 scripts/strip_cost.py $(BUILD) $(REVB_BUILD) build/signoff/$(TOP) build/signoff/$(REVB) > build/strip_cost.rst
	@echo "build/strip_cost.rst written"
