REVISION ?= A
-include tools/pnr.mk
ifeq ($(REVISION),B)
RUN_NAME ?= demura_revb
else
RUN_NAME ?= demura
endif
RUN_DIR ?= build/$(RUN_NAME)
FINAL_DIR = $(RUN_DIR)/final
REVISION_A_DIR ?= build/demura
NETLIST ?= build/demura/synth/demura.v
SDC_FILE ?= constraints/demura_func.sdc
SHIFT_SDC_FILE ?= constraints/demura_shift.sdc
MACRO_VIEWS ?= $(RUN_DIR)/macros
SRAM_MASTERS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8

# floorplan
export CORE_UTILIZATION = 43
# Core of the frozen outline (um; empty: sized for CORE_UTILIZATION). The first netlists gave this core at
# 43.01% utilization, and the locked die area holds it. Netlist 4 (3cadd85) would have widened the die
# by 1.38 um at 43%, and fills the frozen core to 43.06%.
export CORE_SIZE = 2535.52 1585.76
export CORE_ASPECT_RATIO = 1.6
export CHANNEL_MIN_HEIGHT = 40
export PIN_SIDE_SPACE = 40
export MACRO_HALO = 10
export COLUMN_MIN_WIDTH = 200
export COLUMN_MAX_DENSITY = 0.60
export REVB_STRIP_SHARE = 0.1
export REVB_NORTH_MARGIN_MIN = 2.72
# taps 14 um apart keep every point inside the kit's 15 um from a tap
export TAP_DISTANCE = 14
export MIN_ROUTING_LAYER = met1
export MIN_CLOCK_ROUTING_LAYER = met3
export MAX_ROUTING_LAYER = met4

# power grid
export PDN_MET4_WIDTH = 1.6
export PDN_MET4_PITCH = 27.6
export PDN_MET4_OFFSET = 13.8
export PDN_MET5_WIDTH = 1.6
export PDN_MET5_PITCH = 27.2
export PDN_MET5_OFFSET = 13.6

# placement
export PLACE_DENSITY = 0.55
# Global placement holds the gaps beside the west, east and LUT macros to this density, so that the nets
# that cross a macro row find free tracks there. The limit is lifted before legalization.
# Global placement holds the logic column to COLUMN_PLACE_DENSITY; repair and legalization then add to it,
# and the place stage refuses a column above COLUMN_MAX_DENSITY.
# Revision B's channels must hold what A's hold in less height. With the gaps at 0.20 and the column at
# 0.58, they were filled to 0.71 to 0.97, and its global route overflowed in channel A west between banks
# 1 and 4 and the column, and in channels B and S west beside LUT 2. Revision B therefore lets the gaps
# take up to 0.55, and holds those three stretches of channel (CHANNEL_LIMITS, {density x0 y0 x1 y1} in
# um, in the frozen floorplan of revision B) to 0.45, 0.60 and 0.60 (runs/revb_placement_start.rst).
ifeq ($(REVISION),B)
export GAP_MAX_DENSITY = 0.55
export COLUMN_PLACE_DENSITY = 0.58
export CHANNEL_LIMITS = {0.45 815.6 995.9 1498.7 1060.8} {0.60 1000 506.3 1498.7 579.4} {0.60 1000 5.4 1498.7 59.8}
else
export GAP_MAX_DENSITY = 0.20
export COLUMN_PLACE_DENSITY = 0.60
export CHANNEL_LIMITS =
endif
export SCAN_CHAIN_COUNT = 8
# Seed of global placement. The overflow of the placed layout's global route moves by orders of
# magnitude between seeds and with small changes of the netlist (runs/placement_seed.rst): on the
# netlist of 3cadd85 in the frozen outline, revision A gave from 2 to 3,901 tracks with seeds 1 and 3
# to 12, and revision B, in the outline of 8fab09d, 3,891 with seed 1 and from 4,483 to 28,181 or a
# column over its density limit with seeds 2 to 14. On the netlist of 7ca0bba (runs/frame_end_layout.rst)
# revision A gave 2 to 17,805 tracks with seeds 1 to 8, 10 and 11, and revision B's column ended over
# its limit with seeds 1, 2, 5, 7, 8 and 9, and gave 11,303 and 26,854 tracks with seeds 4 and 3.
# Revision A takes the draw that routed.
ifeq ($(REVISION),B)
export PLACE_SEED = 4
else
export PLACE_SEED = 11
endif
# Revision B starts its placement from revision A's (flow/place.tcl), so that it keeps the arrangement of
# A's draw, which routes; none of its own draws passed both the column check and its route gate. Its
# seed then serves only the incremental placement (runs/revb_placement_start.rst).
ifeq ($(REVISION),B)
export PLACE_START_DEF = $(REVISION_A_DIR)/place/demura_placed.def
else
export PLACE_START_DEF =
endif

# clock tree and repair
export CTS_ROOT_BUFFER = sky130_fd_sc_hd__clkbuf_16
export CTS_BUFFERS = sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
export CTS_TOOL_ARGS ?=
export REPAIR_TOOL_ARGS ?=
# clk_map is delayed at its root until its mean arrival is within CLOCK_MATCH_LIMIT (ns) of clk_pix's
export CLOCK_MATCH_CELL = sky130_fd_sc_hd__clkbuf_4
export CLOCK_MATCH_LIMIT = 0.15
# repeaters on the reset branches to the clock gate enables (flow/repair.tcl), a buf_8 each 400 um at
# most: in run b7 of runs/revb_route.rst they replaced revision B's worst path, a chain of 28 small
# buffers (9.6 ns), the branches met setup after routing, and setup at the gate of detailed routing
# went from -2.40 to -1.06 ns; but the routed layout ended at -1.34 ns with 599 slew pins, against
# -1.10 ns and 185 for the same flow without them after the ECO. They stay off (0) on both revisions.
export ENABLE_LINE_BUFFER = sky130_fd_sc_hd__buf_8
export ENABLE_LINE_SPACING = 0
# Clock loads across a macro row from their driver move to a net of the same tree level on their side
# (flow/clock_tree.tcl). On revision A that took the routed layout's slew misses at 0.5 ns from 2 to 0,
# and sign-off's electrical group passed (run a14 of runs/clock_tree_slew.rst). On revision B it moved
# 5 loads and setup at the gate of detailed routing went from -2.40 to -0.77 ns, but the route ended
# with a short at the corner of bank 6 after three calls and the stage stopped (build of 351dfe3, in
# runs/revb_route.rst), so revision B keeps the tree of run b3.
ifeq ($(REVISION),B)
export CLOCK_MACRO_REATTACH = 0
else
export CLOCK_MACRO_REATTACH = 1
endif
# Registers clocked ahead of the leaves by EARLY_CLOCK_ADVANCE ns at ss (0: none), each from a buffer of
# its own (flow/clock_tree.tcl): the pixel-domain reset synchronizer, whose branches to the clock gate
# enables lose the gates' early clock. Revision A met those branches with its tree and keeps it.
export EARLY_CLOCK_REGISTERS = u_reset_pix.sync_n*
export EARLY_CLOCK_BUFFER = sky130_fd_sc_hd__clkbuf_4
ifeq ($(REVISION),B)
export EARLY_CLOCK_ADVANCE = 2.0
else
export EARLY_CLOCK_ADVANCE = 0
endif
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 60
export SETUP_SLACK_MARGIN = 0.1
export HOLD_SLACK_MARGIN = 0.15
# An SRAM output with a load farther than this (um) gets a buffer beside the pin. Sign-off extracts about
# 40% more wire capacitance than the flow, which put one 76 um net over the macro's limit.
export MACRO_OUTPUT_DISTANCE = 50
# Slew at the slow corner that the route stage holds clock nets to on its global routes, by sizing
# their drivers: at register clock pins, for sign-off's 150 ps at the typical corner (slow over
# typical read 1.62 on this block, 0.247 against 0.152 ns), and at the tree's other pins, for the
# SDC's 0.5 ns less 10 %.
export CLOCK_SINK_SLEW_MAX = 0.22
export CLOCK_NODE_SLEW_MAX = 0.45

# global route
export GROUTE_MAX_OVERFLOW = 0

# detailed route
# Revision A's route stage finds 539 tracks of overflow at its first global route and 842 after its
# repair (run F1 of runs/clock_structure.rst), a few tracks on any gcell edge. Detailed routing clears
# that to 0 violations, so it starts at up to ROUTE_MAX_OVERFLOW and is judged by its own count.
export ROUTE_MAX_OVERFLOW = 1200
# Repair of slew and load on the global routes of revision B, whose channels are crowded, bought
# buffers for detours that the incremental route then took away: 2,020 buffers, and one decode lane
# path went from +0.29 to -7.95 ns. Revision B leaves slew and load to the ECO on the routed layout.
# (Setup repair on the global routes stays: on the tree of tools/pnr.mk it changed 7 cells.)
ifeq ($(REVISION),B)
export ROUTE_REPAIR_DESIGN = 0
export ROUTE_REPAIR_SETUP = 1
# Revision B reaches its first global route with about 1,700 tracks of overflow and about -2.4 ns of
# setup on detoured wires; two detailed-routing calls clear the overflow to 0 violations. Its setup
# stays open (runs/revb_route.rst).
ROUTE_MAX_OVERFLOW = 2500
DROUTE_MAX_SETUP_MISS = 3.0
else
export ROUTE_REPAIR_DESIGN = 1
export ROUTE_REPAIR_SETUP = 1
endif
# Revision A's register paths may miss by 0.4 ns (3.2% of the period) at the gate, which the ECO on the
# routed layout closes: on the netlist of 3cadd85 hold repair and legalization took the gate from +0.064
# to -0.227 ns on 4 ends, and on that of 7ca0bba from +0.147 to -0.361 ns on 12 ends, after the setup
# repair had closed -0.861 and -0.277 ns.
DROUTE_MAX_SETUP_MISS ?= 0.4
export DROUTE_MAX_SETUP_MISS
# Slew limit (ns, slow corner) to which the route stage sizes drivers on its repaired global routes,
# without buffers (0: off). On revision B at 0.45 it took sign-off's slew pins from 51 to 35 and cleared
# the SRAM output's load (run s3 of runs/revb_slew_sizing.rst), and on revision A's layout of aec5bd2 it
# took the misses at 0.5 ns before the ECO from 63 to 39 (runs/placement_seed.rst).
export ROUTE_SIZE_SLEW_LATE = 0.45
export DROUTE_TIME_LIMIT = 2400
# detailed routing calls at most, each from the wires of the last (revision B's first call ended
# with 5 shorts after 20 rounds, and the router's message says that a further call may close them)
export DROUTE_CALLS = 3
# rounds of rip-up and reroute of the nets at the violations that the calls leave (flow/route.tcl)
export DROUTE_RIPUP_ROUNDS = 3

# ECO on the routed layout
# Hold is padded to a smaller margin than before routing, because each buffer added here reroutes its nets.
export ECO_HOLD_SLACK_MARGIN = 0.05
# setup slack that the repair of the routed layout keeps where its edits cost slack: without it, the
# repair of revision A's layout of aec5bd2 took slew misses from 39 to 12 and left one end at -0.007 ns,
# so the patch was dropped
export ECO_SETUP_SLACK_MARGIN = 0.05
export ECO_NEIGHBOUR_DISTANCE = 10
# SRAM outputs loaded beyond this share of the macros' own limit (pF) get a buffer beside the pin
export ECO_MACRO_CAP_LIMIT = 0.02756
export ECO_MACRO_CAP_SHARE = 0.85
export ECO_SLEW_LIMIT = 0.5
# the SDC's slew limit, and the share of it and of each capacitance limit that the ECO keeps in hand:
# sign-off extracted 0.65 ns where the flow found 0.58 ns on the same pin (8765a1d), 12 % more
export SDC_SLEW_LIMIT = 0.5
export ECO_SLEW_MARGIN = 12
export ECO_CAP_MARGIN = 10

# trim stage (flow/trim.tcl): pins within these shares (percent) of sign-off's limits are mended, as
# judged with the kit's rules, which give sign-off's own figures on the same DEF (run t1 of
# runs/trim_stage.rst): slew against SDC_SLEW_LIMIT, load against each pin's limit (the SRAM outputs'
# against ECO_MACRO_CAP_LIMIT), and register clock-pin slew at the typical corner against
# TRIM_CLOCK_PIN_SLEW (ns), sign-off's clocks limit.
# rounds: the first without new clock stages, the second with them, those from TRIM_SKEW_ROUND on for
# clock skew alone; a round other than those may widen the skew by TRIM_SKEW_ALLOWANCE ns (moving
# revision B's clock pins to nearer leaves widened it by 6 ps)
export TRIM_ROUNDS = 4
export TRIM_SKEW_ROUND = 3
export TRIM_SKEW_ALLOWANCE = 0.01
export TRIM_SLEW_MARGIN = 1
export TRIM_CAP_MARGIN = 3
export TRIM_CLOCK_MARGIN = 3
export TRIM_CLOCK_PIN_SLEW = 0.15
# A changed cell takes a free stretch of a row, or room made in one of the TRIM_PUSH_ROWS rows nearest
# to it by pushing at most TRIM_PUSH_CELLS neighbours along the row, after sending at most
# TRIM_RELOCATE_CELLS of the cells within TRIM_RELOCATE_REACH um to their nearest free stretch, at most
# TRIM_RELOCATE_DISTANCE um away; where the cell lands more than TRIM_PLACE_REACH um from where it is
# wanted, the mend is not made. A net gets a repeater only where its farther loads lie more than
# TRIM_REPEATER_DISTANCE um from the driver.
export TRIM_PUSH_ROWS = 6
export TRIM_PUSH_CELLS = 30
export TRIM_RELOCATE_CELLS = 4
export TRIM_RELOCATE_REACH = 15
export TRIM_RELOCATE_DISTANCE = 80
export TRIM_PLACE_REACH = 30
# routing of a round: calls, seconds a call and rounds of rip-up
export TRIM_DROUTE_CALLS = 2
export TRIM_DROUTE_TIME_LIMIT = 300
export TRIM_DROUTE_RIPUP_ROUNDS = 2
# clock skew bound of the project's clock check (CLOCK_SKEW_PCT of flow/checks.mk), and the registers
# clocked early by design, which it leaves out
export TRIM_SKEW_PCT = 5
export TRIM_EARLY_SINKS = $(if $(filter-out 0,$(EARLY_CLOCK_ADVANCE)),$(EARLY_CLOCK_REGISTERS))
export TRIM_REPEATER_DISTANCE = 50
# A repeater takes a free stretch within TRIM_REPEATER_REACH um of its place before it makes room.
export TRIM_REPEATER_REACH = 100

export REVISION NETLIST SDC_FILE SHIFT_SDC_FILE MACRO_VIEWS RUN_DIR REVISION_A_DIR
export PNR_THREADS

FLOORPLAN_SETTINGS = REVISION CORE_UTILIZATION CORE_SIZE CORE_ASPECT_RATIO CHANNEL_MIN_HEIGHT PIN_SIDE_SPACE \
  MACRO_HALO COLUMN_MIN_WIDTH COLUMN_MAX_DENSITY REVB_STRIP_SHARE REVB_NORTH_MARGIN_MIN TAP_DISTANCE MIN_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER \
  MAX_ROUTING_LAYER PDN_MET4_WIDTH PDN_MET4_PITCH PDN_MET4_OFFSET PDN_MET5_WIDTH PDN_MET5_PITCH PDN_MET5_OFFSET
PLACE_SETTINGS = PLACE_DENSITY GAP_MAX_DENSITY COLUMN_PLACE_DENSITY CHANNEL_LIMITS SCAN_CHAIN_COUNT PLACE_SEED PLACE_START_DEF
CTS_SETTINGS = CTS_ROOT_BUFFER CTS_BUFFERS CTS_TOOL_ARGS CLOCK_MATCH_CELL CLOCK_MATCH_LIMIT REPAIR_TOOL_ARGS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER SETUP_SLACK_MARGIN \
  HOLD_SLACK_MARGIN MACRO_OUTPUT_DISTANCE ENABLE_LINE_BUFFER ENABLE_LINE_SPACING CLOCK_MACRO_REATTACH \
  EARLY_CLOCK_REGISTERS EARLY_CLOCK_BUFFER EARLY_CLOCK_ADVANCE

# A stage reruns only when the hash of its inputs changes: the stamp is rewritten only then, so its
# date moves only then.
define input_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) | cut -d ' ' -f 1; $(foreach setting,$(2),echo '$(setting)=$($(setting))';) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

.PHONY: floorplan place groute cts route eco trim antenna FORCE
FORCE:

floorplan: $(RUN_DIR)/floorplan/demura.odb
place: $(RUN_DIR)/place/demura.odb
groute: $(RUN_DIR)/groute/demura.odb
cts: $(RUN_DIR)/cts/demura.odb
route: $(RUN_DIR)/route/demura.odb
eco: $(RUN_DIR)/eco/demura.odb
trim: $(RUN_DIR)/trim/demura.odb
antenna: $(RUN_DIR)/antenna/demura.odb
final: $(FINAL_DIR)/demura.gds

# run-time copies of the SRAM views
$(MACRO_VIEWS)/inputs.sha: FORCE
	$(call input_stamp,flow/macro_views.py)

$(MACRO_VIEWS)/views.done: $(MACRO_VIEWS)/inputs.sha
	python3 flow/macro_views.py $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros $(MACRO_VIEWS) $(SRAM_MASTERS)
	touch $@

$(RUN_DIR)/floorplan/inputs.sha: $(MACRO_VIEWS)/views.done FORCE
	$(call input_stamp,$(NETLIST) $(SDC_FILE) $(MACRO_VIEWS)/*.lef $(MACRO_VIEWS)/*.lib flow/setup.tcl \
	  flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl,$(FLOORPLAN_SETTINGS))

$(RUN_DIR)/floorplan/demura.odb: $(RUN_DIR)/floorplan/inputs.sha
	sha256sum $(NETLIST) > $(@D)/netlist.sha256
	STAGE_DIR=$(@D) $(PNR) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 || { tail -20 $(@D)/floorplan.log; rm -f $@; exit 1; }

# revision B holds its west, east and south pins to revision A's floorplan
ifeq ($(REVISION),B)
PIN_REFERENCE = $(REVISION_A_DIR)/floorplan/demura.def
endif

$(RUN_DIR)/place/inputs.sha: $(RUN_DIR)/floorplan/demura.odb FORCE
	$(call input_stamp,$(RUN_DIR)/floorplan/demura.odb $(PIN_REFERENCE) $(PLACE_START_DEF) $(SDC_FILE) flow/setup.tcl flow/scan.tcl \
	  flow/place.tcl flow/regions.tcl flow/report_regions.tcl flow/check_floorplan.tcl,$(PLACE_SETTINGS) \
	  $(FLOORPLAN_SETTINGS))

$(RUN_DIR)/place/demura.odb: $(RUN_DIR)/place/inputs.sha
	STAGE_DIR=$(@D) $(PNR) flow/place.tcl > $(@D)/place.log 2>&1 || { tail -20 $(@D)/place.log; rm -f $@; exit 1; }
	STAGE_DIR=$(@D) $(PNR) flow/check_floorplan.tcl > $(@D)/check_floorplan.log 2>&1 || \
	  { tail -20 $(@D)/check_floorplan.log; rm -f $@; exit 1; }

$(RUN_DIR)/groute/inputs.sha: $(RUN_DIR)/place/demura.odb FORCE
	$(call input_stamp,$(RUN_DIR)/place/demura.odb $(SDC_FILE) flow/setup.tcl flow/regions.tcl flow/groute.tcl,\
	  GROUTE_MAX_OVERFLOW $(FLOORPLAN_SETTINGS))

$(RUN_DIR)/groute/demura.odb: $(RUN_DIR)/groute/inputs.sha
	STAGE_DIR=$(@D) $(PNR) flow/groute.tcl > $(@D)/groute.log 2>&1 || { tail -20 $(@D)/groute.log; rm -f $@; exit 1; }

$(RUN_DIR)/cts/inputs.sha: $(RUN_DIR)/place/demura.odb FORCE
	$(call input_stamp,$(RUN_DIR)/place/demura.odb $(SDC_FILE) $(SHIFT_SDC_FILE) flow/setup.tcl flow/cts.tcl flow/clock_tree.tcl \
	  flow/repair.tcl flow/report_timing.tcl,\
	  $(CTS_SETTINGS) $(FLOORPLAN_SETTINGS))

$(RUN_DIR)/cts/demura.odb: $(RUN_DIR)/cts/inputs.sha
	STAGE_DIR=$(@D) $(PNR) flow/cts.tcl > $(@D)/cts.log 2>&1 || { tail -20 $(@D)/cts.log; rm -f $@; exit 1; }

$(RUN_DIR)/route/inputs.sha: $(RUN_DIR)/cts/demura.odb FORCE
	$(call input_stamp,$(RUN_DIR)/cts/demura.odb $(SDC_FILE) $(SHIFT_SDC_FILE) flow/setup.tcl flow/fill.tcl flow/route.tcl flow/droute.tcl \
	  flow/repair.tcl flow/report_timing.tcl flow/clock_tree.tcl $(PNR_HOOKS),\
	  ROUTE_OPT_TOOL_ARGS ROUTE_REPAIR_TOOL_ARGS ROUTE_MAX_OVERFLOW ROUTE_REPAIR_DESIGN ROUTE_REPAIR_SETUP ROUTE_SIZE_SLEW_LATE DROUTE_MAX_SETUP_MISS DROUTE_TIME_LIMIT DROUTE_CALLS DROUTE_RIPUP_ROUNDS CLOCK_SINK_SLEW_MAX CLOCK_NODE_SLEW_MAX $(CTS_SETTINGS) $(FLOORPLAN_SETTINGS))

$(RUN_DIR)/route/demura.odb: $(RUN_DIR)/route/inputs.sha
	STAGE_DIR=$(@D) $(PNR) flow/route.tcl > $(@D)/route.log 2>&1 || { tail -20 $(@D)/route.log; rm -f $@; exit 1; }
	@cat $(@D)/route.rpt

$(RUN_DIR)/eco/inputs.sha: $(RUN_DIR)/route/demura.odb FORCE
	$(call input_stamp,$(RUN_DIR)/route/demura.odb $(RUN_DIR)/route/demura.spef $(SDC_FILE) $(SHIFT_SDC_FILE) flow/setup.tcl flow/fill.tcl flow/eco.tcl flow/droute.tcl flow/repair.tcl flow/clock_tree.tcl flow/report_timing.tcl $(PNR_HOOKS),\
	  CLOCK_SINK_SLEW_MAX DROUTE_TIME_LIMIT DROUTE_CALLS DROUTE_RIPUP_ROUNDS ECO_HOLD_SLACK_MARGIN ECO_SETUP_SLACK_MARGIN ECO_NEIGHBOUR_DISTANCE ECO_MACRO_CAP_LIMIT ECO_MACRO_CAP_SHARE ECO_SLEW_LIMIT SDC_SLEW_LIMIT ECO_SLEW_MARGIN \
	  ECO_CAP_MARGIN ECO_TOOL_ARGS ROUTE_OPT_TOOL_ARGS $(CTS_SETTINGS) $(FLOORPLAN_SETTINGS))

$(RUN_DIR)/eco/demura.odb: $(RUN_DIR)/eco/inputs.sha
	STAGE_DIR=$(@D) $(PNR) flow/eco.tcl > $(@D)/eco.log 2>&1 || { tail -20 $(@D)/eco.log; rm -f $@; exit 1; }
	@cat $(@D)/eco.rpt
	@touch $@

# trim stage: the last mends of slew, load and clock-pin slew on the ECO's layout, judged in OpenROAD
# with the kit's rules for each corner, as sign-off judges the layout (flow/trim.tcl, flow/trim_judge.tcl)
$(RUN_DIR)/trim/inputs.sha: $(RUN_DIR)/eco/demura.odb FORCE
	$(call input_stamp,$(RUN_DIR)/eco/demura.odb $(RUN_DIR)/eco/demura.def $(RUN_DIR)/eco/demura.spef $(SDC_FILE) $(SHIFT_SDC_FILE) \
	  flow/trim.tcl flow/trim_judge.tcl flow/fill.tcl flow/droute.tcl flow/repair.tcl $(GDS_LEF_FILES) $(MACRO_VIEWS)/*.lib,\
	  TRIM_ROUNDS TRIM_SKEW_ROUND TRIM_SKEW_ALLOWANCE TRIM_SLEW_MARGIN TRIM_CAP_MARGIN TRIM_CLOCK_MARGIN TRIM_CLOCK_PIN_SLEW TRIM_PUSH_ROWS TRIM_PUSH_CELLS \
	  TRIM_RELOCATE_CELLS TRIM_RELOCATE_REACH TRIM_RELOCATE_DISTANCE TRIM_PLACE_REACH \
	  TRIM_REPEATER_DISTANCE TRIM_REPEATER_REACH TRIM_SKEW_PCT TRIM_EARLY_SINKS SDC_SLEW_LIMIT \
	  ECO_MACRO_CAP_LIMIT TRIM_DROUTE_CALLS TRIM_DROUTE_TIME_LIMIT TRIM_DROUTE_RIPUP_ROUNDS $(FLOORPLAN_SETTINGS))

$(RUN_DIR)/trim/demura.odb: $(RUN_DIR)/trim/inputs.sha
	STAGE_DIR=$(@D) OPENROAD=$(OPENROAD) TRIM_LEF_FILES="$(GDS_LEF_FILES)" $(PNR) flow/trim.tcl > $(@D)/trim.log 2>&1 || \
	  { tail -20 $(@D)/trim.log; rm -f $@; exit 1; }
	@cat $(@D)/trim.rpt
	@touch $@

PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
GDS_LEF_FILES = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
  $(addprefix $(MACRO_VIEWS)/,$(addsuffix .lef,$(SRAM_MASTERS)))

# antenna stage: OpenROAD's checker judges the trim stage's DEF, the layout tool puts a diode beside each gate
# pin that it fails and routes them (flow/antenna.tcl), and the checker judges the result, which must be
# clean. The layout tool's own check passed a net that this checker fails (runs/revb_antenna.rst).
ANTENNA_DIODE = sky130_fd_sc_hd__diode_2
ANTENNA_DIODE_OFFSET = 3
# doublings of the 40 x 20 um in which fill and decap cells make room for a diode (run s3 of
# runs/revb_slew_sizing.rst found no site within the first)
ANTENNA_REACH_STEPS = 3
ANTENNA_CHECK_THREADS = 4
OPENROAD ?= openroad
$(RUN_DIR)/antenna/inputs.sha: $(RUN_DIR)/trim/demura.odb FORCE
	$(call input_stamp,$(RUN_DIR)/trim/demura.odb $(RUN_DIR)/trim/demura.def $(RUN_DIR)/trim/demura.spef $(SDC_FILE) \
	  flow/setup.tcl flow/fill.tcl flow/antenna.tcl flow/antenna_check.tcl $(GDS_LEF_FILES) $(PNR_HOOKS),\
	  ANTENNA_DIODE ANTENNA_DIODE_OFFSET ANTENNA_REACH_STEPS DROUTE_TIME_LIMIT $(FLOORPLAN_SETTINGS))

$(RUN_DIR)/antenna/demura.odb: $(RUN_DIR)/antenna/inputs.sha
	ANTENNA_LEF_FILES="$(GDS_LEF_FILES)" ANTENNA_DEF=$(RUN_DIR)/trim/demura.def ANTENNA_REPORT=$(@D)/check_trim.rpt \
	  $(OPENROAD) -no_splash -no_init -threads $(ANTENNA_CHECK_THREADS) -exit flow/antenna_check.tcl > $(@D)/check_trim.log 2>&1 || \
	  { tail -20 $(@D)/check_trim.log; rm -f $@; exit 1; }
	@grep '^antenna violations:' $(@D)/check_trim.log
	STAGE_DIR=$(@D) ANTENNA_REPORT=$(@D)/check_trim.rpt ANTENNA_DIODE=$(ANTENNA_DIODE) \
	  ANTENNA_DIODE_OFFSET=$(ANTENNA_DIODE_OFFSET) ANTENNA_REACH_STEPS=$(ANTENNA_REACH_STEPS) $(PNR) flow/antenna.tcl > $(@D)/antenna.log 2>&1 || \
	  { tail -20 $(@D)/antenna.log; rm -f $@; exit 1; }
	@cat $(@D)/antenna.rpt
	ANTENNA_LEF_FILES="$(GDS_LEF_FILES)" ANTENNA_DEF=$(@D)/demura.def ANTENNA_REPORT=$(@D)/check.rpt \
	  $(OPENROAD) -no_splash -no_init -threads $(ANTENNA_CHECK_THREADS) -exit flow/antenna_check.tcl > $(@D)/check.log 2>&1 || \
	  { tail -20 $(@D)/check.log; rm -f $@; exit 1; }
	@grep '^antenna violations:' $(@D)/check.log
	@grep -q '^antenna violations: 0 nets, 0 pins$$' $(@D)/check.log || \
	  { echo "antenna violations left on $(@D)/demura.def ($(@D)/check.rpt)"; rm -f $@; exit 1; }
	@# a stage that passes its input on copies it with its date, older than the stamp
	@touch $@

# final layout
# FINAL_STAGE names the routed stage whose layout becomes the final one: the antenna stage, after the
# ECO and the trim stage.
FINAL_STAGE ?= antenna
GDS_CELL_FILES = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
  $(addprefix $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/,$(addsuffix .gds,$(SRAM_MASTERS)))

$(FINAL_DIR)/inputs.sha: $(RUN_DIR)/$(FINAL_STAGE)/demura.odb FORCE
	$(call input_stamp,$(RUN_DIR)/$(FINAL_STAGE)/demura.def flow/def2gds.py $(GDS_LEF_FILES),FINAL_STAGE)

$(FINAL_DIR)/demura.gds: $(FINAL_DIR)/inputs.sha
	for file in demura.def demura.odb demura.v demura.spef; do cp $(RUN_DIR)/$(FINAL_STAGE)/$$file $(@D)/; done
	echo $(FINAL_STAGE) > $(@D)/stage
	GDS_LEF_FILES="$(GDS_LEF_FILES)" GDS_CELL_FILES="$(GDS_CELL_FILES)" \
	  python3 flow/def2gds.py $(@D)/demura.def $@ $(PLATFORM_DIR)/sky130hd.lyt > $(@D)/gds.log 2>&1 || \
	  { tail -5 $(@D)/gds.log; rm -f $@; exit 1; }
	@cat $(@D)/gds.log

# global-route overflow by region and cells by kind of the final layout (scripts/strip_cost.py)
.PHONY: route-regions
route-regions: $(FINAL_DIR)/regions.tsv
$(FINAL_DIR)/regions.tsv: $(FINAL_DIR)/demura.gds flow/report_route_regions.tcl flow/regions.tcl
	REPORT=$@ $(PNR) flow/report_route_regions.tcl > $(FINAL_DIR)/regions.log 2>&1 || \
	  { tail -5 $(FINAL_DIR)/regions.log; rm -f $@; exit 1; }

# timing of the final layout in each mode, from its own extraction
.PHONY: report-modes
report-modes: $(FINAL_DIR)/demura.gds
	for mode in func shift; do \
	  SDC_FILE=constraints/demura_$$mode.sdc FINAL_DIR=$(FINAL_DIR) REPORT=$(FINAL_DIR)/timing_$$mode.rpt \
	    $(PNR) flow/report_mode.tcl > $(FINAL_DIR)/report_$$mode.log 2>&1 || { tail -5 $(FINAL_DIR)/report_$$mode.log; exit 1; }; \
	  echo "== $$mode"; sed -n '1,/^standard-cell/p' $(FINAL_DIR)/timing_$$mode.rpt; \
	done

# picture of the placed layout

.PHONY: layout_image layout_image_final
layout_image: $(RUN_DIR)/place/demura.odb
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(RUN_DIR)/place/demura_placed.def LAYOUT_IMAGE=doc/layout_placed.png \
	  LAYOUT_WIDTH=1600 $(OPENROAD) -exit flow/layout_image.tcl > $(RUN_DIR)/place/layout_image.log 2>&1

# small picture of the final layout with its wires
LAYOUT_FINAL_IMAGE ?= doc/layout_$(RUN_NAME)_routed.png
layout_image_final:
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FINAL_DIR)/demura.def LAYOUT_IMAGE=$(LAYOUT_FINAL_IMAGE) LAYOUT_WIRES=1 \
	  LAYOUT_WIDTH=800 $(OPENROAD) -exit flow/layout_image.tcl > $(FINAL_DIR)/layout_image.log 2>&1
