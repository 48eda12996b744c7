REVISION ?= A
ifeq ($(REVISION),B)
RUN_NAME ?= demura_revb
else
RUN_NAME ?= demura
endif
RUN_DIR ?= build/$(RUN_NAME)
REVISION_A_DIR ?= build/demura
NETLIST ?= build/demura/synth/demura.v
SDC_FILE ?= constraints/demura_func.sdc
MACRO_VIEWS ?= $(RUN_DIR)/macros
SRAM_MASTERS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8

# floorplan
export CORE_UTILIZATION = 43
export CORE_ASPECT_RATIO = 1.6
export CHANNEL_MIN_HEIGHT = 40
export PIN_SIDE_SPACE = 40
export MACRO_HALO = 10
export COLUMN_MIN_WIDTH = 200
export COLUMN_MAX_DENSITY = 0.60
export REVB_STRIP_SHARE = 0.1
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
export SCAN_CHAIN_COUNT = 8

# global route
export GROUTE_MAX_OVERFLOW = 0

export REVISION NETLIST SDC_FILE MACRO_VIEWS RUN_DIR REVISION_A_DIR
export PNR_THREADS

FLOORPLAN_SETTINGS = REVISION CORE_UTILIZATION CORE_ASPECT_RATIO CHANNEL_MIN_HEIGHT PIN_SIDE_SPACE \
  MACRO_HALO COLUMN_MIN_WIDTH COLUMN_MAX_DENSITY REVB_STRIP_SHARE TAP_DISTANCE MIN_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER \
  MAX_ROUTING_LAYER PDN_MET4_WIDTH PDN_MET4_PITCH PDN_MET4_OFFSET PDN_MET5_WIDTH PDN_MET5_PITCH PDN_MET5_OFFSET
PLACE_SETTINGS = PLACE_DENSITY SCAN_CHAIN_COUNT

# A stage reruns only when the hash of its inputs changes: the stamp is rewritten only then, so its
# date moves only then.
define input_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) | cut -d ' ' -f 1; $(foreach setting,$(2),echo '$(setting)=$($(setting))';) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

.PHONY: floorplan place groute FORCE
FORCE:

floorplan: $(RUN_DIR)/floorplan/demura.odb
place: $(RUN_DIR)/place/demura.odb
groute: $(RUN_DIR)/groute/demura.odb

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
	STAGE_DIR=$(@D) $(PNR) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 || { tail -20 $(@D)/floorplan.log; rm -f $@; exit 1; }

# revision B holds its west, east and south pins to revision A's floorplan
ifeq ($(REVISION),B)
PIN_REFERENCE = $(REVISION_A_DIR)/floorplan/demura.def
endif

$(RUN_DIR)/place/inputs.sha: $(RUN_DIR)/floorplan/demura.odb FORCE
	$(call input_stamp,$(RUN_DIR)/floorplan/demura.odb $(PIN_REFERENCE) $(SDC_FILE) flow/setup.tcl flow/scan.tcl \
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

# picture of the placed layout
OPENROAD ?= openroad

.PHONY: layout_image
layout_image: $(RUN_DIR)/place/demura.odb
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(RUN_DIR)/place/demura_placed.def LAYOUT_IMAGE=doc/layout_placed.png \
	  $(OPENROAD) -exit flow/layout_image.tcl > $(RUN_DIR)/place/layout_image.log 2>&1
