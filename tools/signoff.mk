# Hand-off views and the whole sign-off run
#
# make views      GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both modes, in build/views
# make signoff    every stage from the RTL to the GDS, then the sign-off command and the own checks
#                 (SIGNOFF_ARGS=--record renews runs/signoff.csv)

VIEWS_DIR := $(BUILD)/views
VIEW_CORNERS := slow typical fast
SIGNOFF_OUT := $(BUILD)/signoff/full
SIGNOFF_JOBS ?= 4
SIGNOFF_ARGS ?=

.PHONY: all views signoff

all: views

# The views are written from constraints without the driving cell, which the timing model would otherwise count
# into every arc, and which the chip's own constraints give anyway.
$(VIEWS_DIR)/%_views.sdc: constraints/%.sdc
	@mkdir -p $(VIEWS_DIR)
	grep -v '^set_driving_cell' $< > $@

$(VIEWS_DIR)/$(TOP)_%.lib: $(FINAL_DEF) $(VIEWS_DIR)/func_views.sdc flow/views.tcl
	FLOW_HOME=$(FLOW_HOME) FINAL_DIR=$(FLOW_DIR) VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=$* VIEW_MODE=func \
	    VIEW_SDC=$(VIEWS_DIR)/func_views.sdc $(LAYPNR) flow/views.tcl > $(VIEWS_DIR)/$*.log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/$*.log; false; }

$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP)_func.sdc: $(VIEWS_DIR)/$(TOP)_slow.lib
	@test -f $@ && touch $@

$(VIEWS_DIR)/$(TOP)_shift.sdc: $(FINAL_DEF) $(VIEWS_DIR)/shift_views.sdc flow/views.tcl
	FLOW_HOME=$(FLOW_HOME) FINAL_DIR=$(FLOW_DIR) VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=slow VIEW_MODE=shift \
	    VIEW_SDC=$(VIEWS_DIR)/shift_views.sdc $(LAYPNR) flow/views.tcl > $(VIEWS_DIR)/shift.log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/shift.log; false; }

$(VIEWS_DIR)/$(TOP).gds: $(FINAL_GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@
$(VIEWS_DIR)/$(TOP).v: $(FINAL_NETLIST)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@
$(VIEWS_DIR)/$(TOP).spef: $(FINAL_DEF)
	@mkdir -p $(VIEWS_DIR)
	cp $(FLOW_DIR)/final_SS.spef $@

views: $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib) \
    $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).spef $(VIEWS_DIR)/$(TOP)_func.sdc $(VIEWS_DIR)/$(TOP)_shift.sdc

# The whole sign-off, one run at a time. The own checks run even when the command fails, and either failure
# fails the target. The command's line holds no recursive make, so that make -n only prints it.
signoff: $(FINAL_GDS) $(FINAL_NETLIST)
	@rm -f $(SIGNOFF_OUT).failed
	$(PIN) signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || touch $(SIGNOFF_OUT).failed
	$(MAKE) --no-print-directory own-checks
	@! test -f $(SIGNOFF_OUT).failed || { echo "the sign-off command failed, see $(SIGNOFF_OUT)"; false; }
