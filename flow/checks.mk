FINAL_DIR ?= $(BUILD)/final
CHECK_DIR ?= $(BUILD)/checks
DEF ?= $(FINAL_DIR)/$(TOP).def
SPEF_DIR ?= build/signoff/$(TOP)/parasitics
CHECK_THREADS ?= 4
OPENROAD ?= openroad

.PHONY: own-checks check-scan check-xreset check-utilization check-clocks

own-checks: check-scan check-xreset check-utilization check-clocks

# The flow already uses NETLIST for its synthesis input, so the checks set their own default per target.
own-checks check-scan check-xreset: NETLIST = $(FINAL_DIR)/$(TOP).v

# scan shift through every chain
check-scan:
	@test -f $(NETLIST) || { echo "$(NETLIST) is missing"; exit 1; }
	@mkdir -p $(CHECK_DIR)/scan
	python3 scripts/check_scan_chains.py $(NETLIST) --plusargs $(CHECK_DIR)/scan/chains.f
	$(SIM) $(SIM_FLAGS) $(SIM_THREAD_FLAGS) -f $(CHECK_DIR)/scan/chains.f $(NETLIST) tb/scan_shift_tb.sv \
	  --top scan_shift_tb --seed $(SIM_SEED) > $(CHECK_DIR)/scan/sim.log 2>&1 || \
	  { grep -E '^(chain|ERROR|SCAN)' $(CHECK_DIR)/scan/sim.log; tail -5 $(CHECK_DIR)/scan/sim.log; exit 1; }
	@grep -E '^(chain|SCAN)' $(CHECK_DIR)/scan/sim.log

# control outputs known after reset, on the RTL and on the netlist
XRESET_SOURCES = rtl netlist

check-xreset:
	@test -f $(NETLIST) || { echo "$(NETLIST) is missing"; exit 1; }
	@mkdir -p $(CHECK_DIR)/xreset
	@status=0; for source in $(XRESET_SOURCES); do \
	  if [ $$source = rtl ]; then files="$(RTL_FILES)"; else files="$(NETLIST)"; fi; \
	  echo "== $$source"; \
	  $(SIM) $(SIM_FLAGS) $(SIM_THREAD_FLAGS) $$files tb/xreset_tb.sv --top xreset_tb --seed $(SIM_SEED) \
	    > $(CHECK_DIR)/xreset/$$source.log 2>&1 || status=1; \
	  grep -E '^(ERROR|XRESET|[a-z_]+ +(known|unknown)|[0-9]+ clk_pix)' $(CHECK_DIR)/xreset/$$source.log; \
	done; exit $$status

# utilization by the plan's definition
check-utilization:
	@test -f $(DEF) || { echo "$(DEF) is missing"; exit 1; }
	@mkdir -p $(CHECK_DIR)/utilization
	@DEF=$(DEF) SYNTH_NETLIST=$(SYNTH_NETLIST) CORE_UTILIZATION=$(CORE_UTILIZATION) REVISION=$(REVISION) \
	  REVB_STRIP_SHARE=$(REVB_STRIP_SHARE) UTILIZATION_TOLERANCE=$(UTILIZATION_TOLERANCE) \
	  REPORT=$(CHECK_DIR)/utilization/utilization.rpt \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(CHECK_THREADS) scripts/check_utilization.tcl \
	  > $(CHECK_DIR)/utilization/utilization.log 2>&1; status=$$?; \
	  cat $(CHECK_DIR)/utilization/utilization.rpt 2>/dev/null || tail -5 $(CHECK_DIR)/utilization/utilization.log; \
	  exit $$status

UTILIZATION_TOLERANCE ?= 0.5

# clock skew and insertion delay at each corner, in modes func and shift
# An empty SPEF_DIR takes parasitics estimated from placement, for a database without routes.
CLOCK_CORNERS ?= ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CLOCK_NAMES ?= clk_pix clk_map
CLOCK_SKEW_PCT ?= 5
CLOCK_SHIFT_MATCH_MAX ?= 0.3
# registers that the layout clocks ahead of the tree by design (EARLY_CLOCK_REGISTERS of flow/flow.mk):
# reported apart, and left out of skew and insertion delay
CLOCK_EARLY_SINKS ?= $(if $(filter-out 0,$(EARLY_CLOCK_ADVANCE)),$(EARLY_CLOCK_REGISTERS))

# maximum insertion delay in ns, for every clock at one corner unless CLOCK_INSERTION_MAX_<clock>_<corner> is set
CLOCK_INSERTION_MAX_ss_100C_1v60 ?= 3.5
CLOCK_INSERTION_MAX_tt_025C_1v80 ?= 2.5
CLOCK_INSERTION_MAX_ff_n40C_1v95 ?= 1.8

CLOCK_INSERTION_LIMITS = $(foreach corner,$(CLOCK_CORNERS),$(foreach clock,$(CLOCK_NAMES),\
  $(corner) $(clock) $(or $(CLOCK_INSERTION_MAX_$(clock)_$(corner)),$(CLOCK_INSERTION_MAX_$(corner)),none)))

check-clocks:
	@test -f $(DEF) || { echo "$(DEF) is missing"; exit 1; }
	@mkdir -p $(CHECK_DIR)/clocks
	@status=0; for corner in $(CLOCK_CORNERS); do \
	  spef=$(if $(SPEF_DIR),$(SPEF_DIR)/$$corner.spef); \
	  if [ -n "$$spef" ] && [ ! -f "$$spef" ]; then echo "FAIL $$spef is missing"; status=1; continue; fi; \
	  DEF=$(DEF) SPEF=$$spef FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) CORNER=$$corner \
	    CLOCK_SKEW_PCT=$(CLOCK_SKEW_PCT) CLOCK_INSERTION_MAX="$(strip $(CLOCK_INSERTION_LIMITS))" \
	    CLOCK_SHIFT_MATCH_MAX=$(CLOCK_SHIFT_MATCH_MAX) CLOCK_EARLY_SINKS='$(CLOCK_EARLY_SINKS)' REPORT=$(CHECK_DIR)/clocks/$$corner.rpt \
	    $(OPENROAD) -exit -no_init -no_splash -threads $(CHECK_THREADS) scripts/check_clocks.tcl \
	    > $(CHECK_DIR)/clocks/$$corner.log 2>&1 || status=1; \
	  cat $(CHECK_DIR)/clocks/$$corner.rpt 2>/dev/null || tail -5 $(CHECK_DIR)/clocks/$$corner.log; \
	done; exit $$status

# revision B against revision A
# The placement stage writes its layout as demura_placed.def, the later stages as demura.def.
.PHONY: check-pins check-netlist-source

PIN_STAGE ?= place
REVB_BUILD ?= build/$(TOP)_revb
PIN_DEF = $(PIN_STAGE)/$(TOP)$(if $(filter place,$(PIN_STAGE)),_placed).def

check-pins:
	python3 scripts/check_pins.py $(BUILD)/$(PIN_DEF) $(REVB_BUILD)/$(PIN_DEF)

NETLIST_RECORD = floorplan/netlist.sha256

check-netlist-source:
	python3 scripts/check_netlist_source.py $(SYNTH_NETLIST) $(BUILD)/$(NETLIST_RECORD) $(REVB_BUILD)/$(NETLIST_RECORD)
