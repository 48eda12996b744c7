# tool commands for every stage; the rest of the flow names only these variables
SYNTH ?= gatesyn
PNR ?= laypnr -exit -no_init
SIM ?= poppy sim
EQUIV ?= eqcheck
PNR_THREADS ?= 6
SYNTH_THREADS ?= 8

# synthesis: tools/synth.tcl OUT_DIR TOP SDC SOURCES..
SYNTH_SCRIPTS = tools/synth.tcl tools/tools.mk
SYNTH_RUN = SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH) tools/synth.tcl

# equivalence: tools/equiv.py WORK_DIR NETLIST STAGES_DIR SOURCES..
EQUIV_RUN = SYNTH="$(SYNTH)" EQUIV="$(EQUIV)" python3 tools/equiv.py
EQUIV_HINTS = stages

# simulation of RTL with kit cells and SRAM models
SIM_FLAGS = --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
	-v $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
	-v $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
	tb/models/sram_monitor_pkg.sv $(addprefix -v ,$(wildcard tb/models/*.v))
SIM_SEED ?= 1

# simulation threads for the sign-off checks
SIM_THREADS ?= 4
SIM_THREAD_FLAGS = --threads $(SIM_THREADS)

# the team's tools on this machine, for CI
.PHONY: check-tools
check-tools:
	@missing=0; for tool in $(firstword $(SYNTH)) $(firstword $(PNR)) $(firstword $(SIM)) $(firstword $(EQUIV)); do \
	  command -v $$tool >/dev/null || { echo "required tool not found: $$tool"; missing=1; }; \
	done; exit $$missing
