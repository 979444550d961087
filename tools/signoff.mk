# Hand-off views and the whole sign-off run
#
# make views      the timer's sessions for the Liberty models, LEF, SDC and lane figures (mk/views.mk holds the rest)
# make signoff    every stage from the RTL to the GDS of every release, the fingerprints of the earlier releases'
#                 layouts, then the sign-off command and the own checks of each release in SIGNOFF_RELEASES
#                 (2.1 alone by default; SIGNOFF_RELEASES="1.0 1.1 1.2 2.0 2.1" signs off all five)
#                 SIGNOFF_ARGS=--record renews runs/signoff.csv; SIGNOFF_ARGS=--release holds each release to the
#                 release bars and compares its figures with that record

SIGNOFF_RELEASES ?= 2.1
SIGNOFF_JOBS ?= 4
SIGNOFF_ARGS ?=

# Configuration, output folder and own-check targets of each release
SIGNOFF_1.0 := signoff/$(TOP).toml $(BUILD)/signoff/full own-checks
SIGNOFF_1.1 := signoff/$(TOP)_eco.toml $(BUILD)/signoff/eco_full own-checks-eco eco-frozen-check
SIGNOFF_1.2 := signoff/$(TOP)_1_2.toml $(BUILD)/signoff/eco12_full own-checks-eco12 eco12-frozen-check
SIGNOFF_2.0 := signoff/$(TOP)_2_0.toml $(BUILD)/signoff/rel20_full own-checks-rel20
SIGNOFF_2.1 := signoff/$(TOP)_2_1.toml $(BUILD)/signoff/rel21_full own-checks-rel21
SIGNOFF_OUT := $(word 2,$(SIGNOFF_1.0))
ECO_SIGNOFF_OUT := $(word 2,$(SIGNOFF_1.1))
ECO12_SIGNOFF_OUT := $(word 2,$(SIGNOFF_1.2))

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

# The whole sign-off, one run at a time. The layouts of releases 1.0 to 2.0 are rebuilt and must match the
# fingerprints of their releases. The own checks run on each layout even when its run fails, and any failure fails
# the target.
signoff: $(FINAL_GDS) $(FINAL_NETLIST) $(ECO_FINAL_GDS) $(ECO_FINAL_NETLIST) $(ECO12_FINAL_GDS) $(ECO12_FINAL_NETLIST) \
    $(REL20_FINAL_GDS) $(REL20_FINAL_NETLIST) $(REL21_FINAL_GDS) $(REL21_FINAL_NETLIST) $(ECO_SRC)/applied \
    $(ECO12_SRC)/applied $(REL20_SRC)/applied $(REL21_SRC)/applied
	sha256sum --check --strict flow/releases.sha256
	@failed=""; for release in $(SIGNOFF_RELEASES); do \
	    case $$release in 1.0) set -- $(SIGNOFF_1.0);; 1.1) set -- $(SIGNOFF_1.1);; 1.2) set -- $(SIGNOFF_1.2);; \
	        2.0) set -- $(SIGNOFF_2.0);; 2.1) set -- $(SIGNOFF_2.1);; \
	        *) echo "no release $$release"; exit 1;; esac; \
	    config=$$1; out=$$2; shift 2; mkdir -p $$(dirname $$out); \
	    echo "release $$release: signoff run $$config --out $$out"; \
	    $(PIN) signoff run $$config -j $(SIGNOFF_JOBS) --out $$out $(SIGNOFF_ARGS) || failed="$$failed $$release"; \
	    $(MAKE) --no-print-directory $$@ || failed="$$failed $$release"; \
	done; \
	[ -z "$$failed" ] || { echo "the sign-off or an own check failed for release$$failed"; false; }
