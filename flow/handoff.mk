# hand-off views of a revision's final layout
HANDOFF_NAME = $(notdir $(abspath $(RUN_DIR)))
HANDOFF_DIR ?= build/handoff/$(HANDOFF_NAME)
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_THREADS ?= 1
HANDOFF_TOLERANCE_PS ?= 30
OPENROAD ?= openroad
PYTHON ?= python3

# extraction rules of each corner, as at sign-off
RC_RULES_DIR = $(PDK_ROOT)/sky130A/libs.tech/openlane
RC_RULES_ss_100C_1v60 = $(RC_RULES_DIR)/rules.openrcx.sky130A.max.calibre
RC_RULES_tt_025C_1v80 = $(RC_RULES_DIR)/rules.openrcx.sky130A.nom.calibre
RC_RULES_ff_n40C_1v95 = $(RC_RULES_DIR)/rules.openrcx.sky130A.min.calibre

HANDOFF_SESSION = HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_DIR=$(HANDOFF_DIR) FINAL_DIR=$(FINAL_DIR) \
  MACRO_VIEWS=$(MACRO_VIEWS) VIEWS_SDC=$(HANDOFF_WORK)/demura_views.sdc
OPENROAD_SESSION = $(OPENROAD) -no_splash -no_init -threads $(HANDOFF_THREADS) -exit

HANDOFF_VIEWS = $(HANDOFF_DIR)/demura.gds $(HANDOFF_DIR)/demura.lef $(HANDOFF_DIR)/demura.v \
  $(HANDOFF_DIR)/demura_pg.v $(HANDOFF_DIR)/demura_pins.csv \
  $(HANDOFF_DIR)/demura_func.sdc $(HANDOFF_DIR)/demura_shift.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/demura_$(corner).lib $(HANDOFF_DIR)/demura_$(corner).spef)

.PHONY: handoff handoff-views handoff-check

handoff: handoff-views
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory handoff-check

handoff-views: $(HANDOFF_VIEWS)
	@echo "hand-off views of $(FINAL_DIR) in $(HANDOFF_DIR)"

# The views read the final layout through this stamp and never name its files as prerequisites, because
# those would bring in the layout's own rules and rebuild the revision. A missing layout stops here.
LAYOUT_STAMP = $(HANDOFF_WORK)/layout.sha

$(LAYOUT_STAMP): FORCE
	@for file in demura.def demura.gds; do \
	  test -f $(FINAL_DIR)/$$file || { echo "$(FINAL_DIR)/$$file is missing: $(RUN_DIR) has no final layout"; exit 1; }; \
	done
	@mkdir -p $(@D)
	@sha256sum $(FINAL_DIR)/demura.def $(FINAL_DIR)/demura.gds $(MACRO_VIEWS)/*.lef $(MACRO_VIEWS)/*.lib > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(HANDOFF_DIR)/demura.gds: $(LAYOUT_STAMP)
	cp $(FINAL_DIR)/demura.gds $@

$(HANDOFF_DIR)/demura_%.sdc: constraints/demura_%.sdc
	@mkdir -p $(@D)
	cp $< $@

# The timing models are written from the functional SDC without its port driver, clock uncertainty
# and derates. The model writer would count the clock port's driver into every arc and apply the
# derates to its checks, and the top applies its own uncertainty and derates to the model.
$(HANDOFF_WORK)/demura_views.sdc: constraints/demura_func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell\|^set_clock_uncertainty\|^set_timing_derate' $< > $@
	@if grep -q 'driving_cell\|set_drive\|clock_uncertainty\|timing_derate' $@; then \
	  echo "$@ still sets a port driver, clock uncertainty or derate"; rm $@; exit 1; fi

$(HANDOFF_DIR)/demura.lef $(HANDOFF_DIR)/demura.v $(HANDOFF_DIR)/demura_pg.v $(HANDOFF_DIR)/demura_pins.csv &: $(LAYOUT_STAMP) \
    flow/handoff_abstract.tcl flow/handoff_read.tcl
	@mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_SESSION) $(PNR) flow/handoff_abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 || \
	  { tail -5 $(HANDOFF_WORK)/abstract.log; exit 1; }

# extraction as at sign-off, one corner a session
$(HANDOFF_DIR)/demura_%.spef: $(LAYOUT_STAMP) flow/handoff_extract.tcl flow/handoff_read.tcl
	@mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_SESSION) RC_RULES=$(RC_RULES_$*) SPEF_FILE=$@ $(OPENROAD_SESSION) flow/handoff_extract.tcl \
	  > $(HANDOFF_WORK)/extract_$*.log 2>&1 || { tail -5 $(HANDOFF_WORK)/extract_$*.log; exit 1; }

# one corner's Liberty loaded in each session, so that no corner borrows another's clock-to-output
$(HANDOFF_DIR)/demura_%.lib: $(HANDOFF_DIR)/demura_%.spef $(HANDOFF_WORK)/demura_views.sdc flow/handoff_model.tcl
	$(HANDOFF_SESSION) CORNER=$* SPEF_FILE=$< LIB_FILE=$@ $(PNR) flow/handoff_model.tcl \
	  > $(HANDOFF_WORK)/model_$*.log 2>&1 || { tail -5 $(HANDOFF_WORK)/model_$*.log; exit 1; }

# checks of the written views; each one that fails is named, and any failure fails the target
handoff-check: $(LAYOUT_STAMP)
	@status=0; \
	echo "== lef"; \
	CHECK_STEP=lef CHECK_OUT=$(HANDOFF_WORK)/lef_pins.txt LEF_FILE=$(HANDOFF_DIR)/demura.lef HANDOFF_THREADS=1 \
	  $(OPENROAD_SESSION) flow/check_views.tcl > $(HANDOFF_WORK)/check_lef.log 2>&1 \
	  && $(PYTHON) scripts/check_views.py lef $(HANDOFF_DIR)/demura.lef $(HANDOFF_WORK)/lef_pins.txt $(FINAL_DIR)/demura.def \
	  || { tail -3 $(HANDOFF_WORK)/check_lef.log; echo "FAILED: lef"; status=1; }; \
	for corner in $(HANDOFF_CORNERS); do \
	  echo "== liberty $$corner"; \
	  $(HANDOFF_SESSION) CHECK_STEP=timing CHECK_OUT=$(HANDOFF_WORK)/timing_$$corner.csv CORNER=$$corner \
	    SPEF_FILE=$(HANDOFF_DIR)/demura_$$corner.spef $(OPENROAD_SESSION) flow/check_views.tcl \
	    > $(HANDOFF_WORK)/check_$$corner.log 2>&1 \
	    && $(PYTHON) scripts/check_views.py liberty $(HANDOFF_DIR)/demura_$$corner.lib $(HANDOFF_WORK)/timing_$$corner.csv \
	      --tolerance-ps $(HANDOFF_TOLERANCE_PS) \
	    || { tail -3 $(HANDOFF_WORK)/check_$$corner.log; echo "FAILED: liberty $$corner"; status=1; }; \
	done; \
	echo "== gds"; \
	$(PYTHON) scripts/check_views.py gds $(HANDOFF_DIR)/demura.gds $(FINAL_DIR)/demura.def || { echo "FAILED: gds"; status=1; }; \
	exit $$status
