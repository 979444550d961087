# Hand-off views and the whole sign-off run
#
# make views      the timer's sessions for the Liberty models, LEF, SDC and lane figures (mk/views.mk holds the rest)
# make signoff    every stage from the RTL to the GDS of both releases, then the sign-off command and the own checks
#                 (SIGNOFF_ARGS=--record renews runs/signoff.csv; SIGNOFF_ARGS=--release holds a release
#                 to the release bars and compares its figures with that record)

SIGNOFF_OUT := $(BUILD)/signoff/full
ECO_SIGNOFF_OUT := $(BUILD)/signoff/eco_full
SIGNOFF_JOBS ?= 4
SIGNOFF_ARGS ?=

.PHONY: signoff

# Views of the final database, one corner and mode a session
VIEWS_TIMER = $(VIEWS_PIN) laypnr -threads $(VIEWS_THREADS) -exit
VIEWS_ENV = FLOW_HOME=$(FLOW_HOME) FINAL_DIR=$(VIEWS_LAYOUT_DIR) VIEWS_DIR=$(VIEWS_DIR)

# The written model is finished by scripts/timing_model.py, and removed if either step fails.
$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_MANIFEST) $(VIEWS_DIR)/func_views.sdc flow/views.tcl scripts/timing_model.py
	@echo "timer: timing model at $*"
	@rm -f $@ $(VIEWS_DIR)/$*_periods.txt
	@$(VIEWS_ENV) VIEW_CORNER=$* VIEW_MODE=func VIEW_SDC=$(VIEWS_DIR)/func_views.sdc \
	    $(VIEWS_TIMER) flow/views.tcl > $(VIEWS_DIR)/$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/$*.log; rm -f $@; false; }
	@python3 scripts/timing_model.py $@ --periods $(VIEWS_DIR)/$*_periods.txt --sdc $(VIEWS_DIR)/func_views.sdc \
	    >> $(VIEWS_DIR)/$*.log || { rm -f $@; false; }

$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP)_func.sdc: $(VIEWS_DIR)/$(TOP)_slow.lib
	@test -f $@ && touch $@

$(VIEWS_DIR)/$(TOP)_shift.sdc: $(VIEWS_MANIFEST) $(VIEWS_DIR)/shift_views.sdc flow/views.tcl
	@echo "timer: constraints of shift"
	@$(VIEWS_ENV) VIEW_CORNER=slow VIEW_MODE=shift VIEW_SDC=$(VIEWS_DIR)/shift_views.sdc \
	    $(VIEWS_TIMER) flow/views.tcl > $(VIEWS_DIR)/shift.log 2>&1 || { tail -20 $(VIEWS_DIR)/shift.log; false; }

# Lane figures, from the same script as the own checks but on the views' database and into the views' folder
$(VIEWS_LANE_TIMING)/%_func.txt: $(VIEWS_MANIFEST) scripts/clock_lanes.tcl constraints/func.sdc
	@mkdir -p $(dir $@)
	@rm -f $@
	@echo "timer: lane figures at $*"
	@LAYOUT_DEF=$(VIEWS_DEF) CORNER=$* MODE=func SDC_FILE=constraints/func.sdc SPEF_FILE=$(VIEWS_LAYOUT_DIR)/final_$*.spef \
	    OUTPUT=$@ $(VIEWS_TIMER) scripts/clock_lanes.tcl > $(VIEWS_LANE_TIMING)/$*_func.log 2>&1 \
	    || { tail -20 $(VIEWS_LANE_TIMING)/$*_func.log; echo "FAIL  timer: no lane figures at $*"; false; }

# The whole sign-off of both releases, one run at a time: release 1.0 and then the ECO of release 1.1. The own
# checks run on both layouts even when a run fails, and any failure fails the target. The command's lines hold
# no recursive make, so that make -n only prints them.
signoff: $(FINAL_GDS) $(FINAL_NETLIST) $(ECO_FINAL_GDS) $(ECO_FINAL_NETLIST) $(ECO_SRC)/applied
	@mkdir -p $(dir $(SIGNOFF_OUT)) && rm -f $(SIGNOFF_OUT).failed $(ECO_SIGNOFF_OUT).failed
	$(PIN) signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || touch $(SIGNOFF_OUT).failed
	$(PIN) signoff run signoff/$(TOP)_eco.toml -j $(SIGNOFF_JOBS) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_ARGS) \
	    || touch $(ECO_SIGNOFF_OUT).failed
	$(MAKE) --no-print-directory own-checks || touch $(SIGNOFF_OUT).failed
	$(MAKE) --no-print-directory own-checks-eco eco-frozen-check || touch $(ECO_SIGNOFF_OUT).failed
	@! test -f $(SIGNOFF_OUT).failed || { echo "release 1.0: the sign-off or an own check failed, see $(SIGNOFF_OUT)"; false; }
	@! test -f $(ECO_SIGNOFF_OUT).failed || { echo "release 1.1: the sign-off or an own check failed, see $(ECO_SIGNOFF_OUT)"; false; }
