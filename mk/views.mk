# Hand-off views of the final layout
#
# make views                           every view of release 2.1 (build/release_2_1/flow/final.*) in build/views,
#                                      and doc/pin_table.rst
# make views RELEASE=2.0               every view of release 2.0 (build/release_2_0/flow/final.*) in build/views_2_0
# make views RELEASE=1.2               every view of release 1.2 (build/eco_1_2/flow/final.*) in build/views_1_2
# make views RELEASE=1.1               every view of release 1.1 (build/eco/flow/final.*) in build/views_1_1
# make views RELEASE=1.0               every view of release 1.0 (build/flow/final.*) in build/views_1_0
# make views VIEWS_DIR=build/trial     the same views in another folder
# make views-ports                     the timing models' port figures against a sign-off run of the same layout
#                                      (VIEWS_PORTS_RUN=build/signoff/NAME), in VIEWS_DIR/ports

RELEASE ?= 2.1
ifeq ($(RELEASE),1.0)
VIEWS_DIR ?= $(BUILD)/views_1_0
VIEWS_LAYOUT_DIR ?= $(BUILD)/flow
PIN_TABLE_DOC ?= $(VIEWS_DIR)/pin_table.rst
VIEWS_PORTS_RUN ?= $(BUILD)/signoff/full
else ifeq ($(RELEASE),1.1)
VIEWS_DIR ?= $(BUILD)/views_1_1
VIEWS_LAYOUT_DIR ?= $(BUILD)/eco/flow
PIN_TABLE_DOC ?= $(VIEWS_DIR)/pin_table.rst
VIEWS_PORTS_RUN ?= $(BUILD)/signoff/eco_full
else ifeq ($(RELEASE),1.2)
VIEWS_DIR ?= $(BUILD)/views_1_2
VIEWS_LAYOUT_DIR ?= $(BUILD)/eco_1_2/flow
PIN_TABLE_DOC ?= $(VIEWS_DIR)/pin_table.rst
VIEWS_PORTS_RUN ?= $(BUILD)/signoff/eco12_full
else ifeq ($(RELEASE),2.0)
VIEWS_DIR ?= $(BUILD)/views_2_0
VIEWS_LAYOUT_DIR ?= $(BUILD)/release_2_0/flow
PIN_TABLE_DOC ?= $(VIEWS_DIR)/pin_table.rst
VIEWS_PORTS_RUN ?= $(BUILD)/signoff/rel20_full
else ifeq ($(RELEASE),2.1)
VIEWS_DIR ?= $(BUILD)/views
VIEWS_LAYOUT_DIR ?= $(BUILD)/release_2_1/flow
VIEWS_PORTS_RUN ?= $(BUILD)/signoff/rel21_full
else
$(error RELEASE is 1.0, 1.1, 1.2, 2.0 or 2.1)
endif
VIEWS_CPUS ?= 12-14
VIEWS_THREADS ?= 3
VIEWS_PIN := taskset -c $(VIEWS_CPUS)
VIEW_CORNERS := slow typical fast
LANE_CORNERS := SS TT FF
PIN_TABLE_DOC ?= doc/pin_table.rst
SIGNAL_PORTS := 623

VIEWS_DEF := $(VIEWS_LAYOUT_DIR)/final.def
VIEWS_CHAINS := $(VIEWS_LAYOUT_DIR)/reports/scan_chains.txt
VIEWS_SOURCES := $(VIEWS_DEF) $(VIEWS_LAYOUT_DIR)/final.odb $(VIEWS_LAYOUT_DIR)/final.v $(VIEWS_LAYOUT_DIR)/final.gds \
    $(foreach corner,$(LANE_CORNERS),$(VIEWS_LAYOUT_DIR)/final_$(corner).spef) $(VIEWS_CHAINS)
VIEWS_MANIFEST := $(VIEWS_DIR)/layout.txt
VIEWS_LANE_TIMING := $(VIEWS_DIR)/lane_timing
VIEWS_LANE_FIGURES := $(foreach corner,$(LANE_CORNERS),$(VIEWS_LANE_TIMING)/$(corner)_func.txt)
VIEWS_LANE_REPORT := $(VIEWS_DIR)/lane_windows.txt $(VIEWS_DIR)/lane_windows.csv $(VIEWS_DIR)/lane_summary.csv
VIEWS_COPIES := $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).spef
VIEWS := $(VIEWS_COPIES) $(VIEWS_DIR)/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib) \
    $(VIEWS_DIR)/$(TOP)_func.sdc $(VIEWS_DIR)/$(TOP)_shift.sdc $(VIEWS_LANE_FIGURES) $(VIEWS_LANE_REPORT) \
    $(VIEWS_DIR)/pins.csv $(VIEWS_DIR)/scan_chains.csv $(PIN_TABLE_DOC)

.PHONY: all views views-ports

all: views

# A timer session takes about 1.1 GB, so the views are built one at a time even under make -j.
.NOTPARALLEL: views views-ports

# Every view is built after the final database is fingerprinted, and the fingerprint is checked again at the
# end. Another build that lands in the folder meanwhile fails the target instead of mixing two layouts.
views: $(VIEWS)
	@python3 scripts/views_layout.py verify $(VIEWS_MANIFEST) --built $(VIEWS) \
	    --copy $(VIEWS_DIR)/$(TOP).gds=$(VIEWS_LAYOUT_DIR)/final.gds $(VIEWS_DIR)/$(TOP).v=$(VIEWS_LAYOUT_DIR)/final.v \
	        $(VIEWS_DIR)/$(TOP).spef=$(VIEWS_LAYOUT_DIR)/final_SS.spef \
	    --names $(foreach figures,$(VIEWS_LANE_FIGURES),"$(figures)=layout $(VIEWS_DEF)") \
	    --stamp $(PIN_TABLE_DOC)=$(VIEWS_DEF)

# Final database
# Only the DEF, netlist and GDS have rules. The database and parasitics come from the DEF's stage, and the
# scan chain report from an earlier stage of the same build, and they are fingerprinted with them.
$(VIEWS_MANIFEST): $(VIEWS_DEF) $(VIEWS_LAYOUT_DIR)/final.v $(VIEWS_LAYOUT_DIR)/final.gds scripts/views_layout.py
	@mkdir -p $(VIEWS_DIR)
	@python3 scripts/views_layout.py record $@ $(VIEWS_SOURCES)

# Copies
$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_MANIFEST)
	cp $(VIEWS_LAYOUT_DIR)/final.gds $@
$(VIEWS_DIR)/$(TOP).v: $(VIEWS_MANIFEST)
	cp $(VIEWS_LAYOUT_DIR)/final.v $@
$(VIEWS_DIR)/$(TOP).spef: $(VIEWS_MANIFEST)
	cp $(VIEWS_LAYOUT_DIR)/final_SS.spef $@

# Constraints for the timing model
# The driving cell is left out, because the model would count it into every arc and the chip's own
# constraints give the real driver.
$(VIEWS_DIR)/%_views.sdc: constraints/%.sdc
	@mkdir -p $(VIEWS_DIR)
	grep -v '^set_driving_cell' $< > $@

# Lane window report
# A failed check leaves its report for reading but dates it back, so that the next make runs it again.
$(VIEWS_LANE_REPORT) &: $(VIEWS_LANE_FIGURES) scripts/check_lanes.py scripts/timing_figures.py
	@cd scripts && python3 check_lanes.py $(abspath $(VIEWS_LANE_FIGURES)) --corners $(LANE_CORNERS) --out $(abspath $(VIEWS_DIR)) \
	    || { touch -d @0 $(abspath $(VIEWS_LANE_REPORT)); false; }

# Pin table and scan chains
$(VIEWS_DIR)/pins.csv $(VIEWS_DIR)/scan_chains.csv $(PIN_TABLE_DOC) &: $(VIEWS_MANIFEST) scripts/pin_table.py
	@python3 scripts/pin_table.py $(VIEWS_DEF) --csv $(VIEWS_DIR)/pins.csv --rst $(PIN_TABLE_DOC) --ports $(SIGNAL_PORTS) \
	    --chains $(VIEWS_CHAINS) --chains-csv $(VIEWS_DIR)/scan_chains.csv

# Port figures against a sign-off run
# The run's layout and the model in a harness are timed alike, with the run's drivers, loads and clocks and
# every port delay at 0 from the clock's source, so that the figures differ only where the arcs do. A layout
# session takes about 4 minutes and 4 GB.
VIEWS_PORTS := $(VIEWS_DIR)/ports
VIEWS_PORTS_TIMER = $(VIEWS_PIN) openroad -no_splash -no_init -threads $(VIEWS_THREADS) -exit scripts/port_timing.tcl

views-ports: $(foreach corner,$(LANE_CORNERS),$(VIEWS_PORTS)/$(corner).txt)

.SECONDARY: $(foreach corner,$(LANE_CORNERS),$(VIEWS_PORTS)/$(corner)_layout.sdc $(VIEWS_PORTS)/$(corner)_layout.tsv)

$(VIEWS_PORTS)/harness.v: $(VIEWS_DIR)/$(TOP).v scripts/port_timing.py
	@mkdir -p $(dir $@)
	@python3 scripts/port_timing.py harness $< $(TOP) $@

$(VIEWS_PORTS)/%_layout.sdc: $(VIEWS_PORTS_RUN)/timing/func/%/effective.sdc scripts/port_timing.py
	@mkdir -p $(dir $@)
	@python3 scripts/port_timing.py constraints $< $@

$(VIEWS_PORTS)/%_model.sdc: $(VIEWS_PORTS_RUN)/timing/func/%/effective.sdc scripts/port_timing.py
	@mkdir -p $(dir $@)
	@python3 scripts/port_timing.py constraints $< $@ --model

$(VIEWS_PORTS)/%_layout.tsv: $(VIEWS_PORTS)/%_layout.sdc scripts/port_timing.tcl scripts/run_files.tcl
	@echo "timer: port figures of the layout at $*"
	@ROLE=layout RUN_DIR=$(VIEWS_PORTS_RUN) CORNER=$* SDC=$< OUTPUT=$@.part $(VIEWS_PORTS_TIMER) \
	    > $(VIEWS_PORTS)/$*_layout.log 2>&1 \
	    || { tail -20 $(VIEWS_PORTS)/$*_layout.log; echo "FAIL  timer: no port figures of the layout at $*"; false; }
	@mv $@.part $@

# $(1) corner of the run, $(2) corner of the views
define views_ports_rule
$(VIEWS_PORTS)/$(1)_model.tsv: $(VIEWS_PORTS)/$(1)_model.sdc $(VIEWS_PORTS)/harness.v $(VIEWS_DIR)/$(TOP)_$(2).lib \
    $(VIEWS_DIR)/$(TOP).lef scripts/port_timing.tcl scripts/run_files.tcl
	@echo "timer: port figures of the $(2) model"
	@ROLE=model RUN_DIR=$(VIEWS_PORTS_RUN) CORNER=$(1) SDC=$$< OUTPUT=$$@.part MODEL=$(VIEWS_DIR)/$(TOP)_$(2).lib \
	    MODEL_LEF=$(VIEWS_DIR)/$(TOP).lef HARNESS=$(VIEWS_PORTS)/harness.v HARNESS_TOP=$(TOP)_harness \
	    $(VIEWS_PORTS_TIMER) > $(VIEWS_PORTS)/$(1)_model.log 2>&1 \
	    || { tail -20 $(VIEWS_PORTS)/$(1)_model.log; echo "FAIL  timer: no port figures of the $(2) model"; false; }
	@mv $$@.part $$@
endef
$(eval $(call views_ports_rule,SS,slow))
$(eval $(call views_ports_rule,TT,typical))
$(eval $(call views_ports_rule,FF,fast))

$(VIEWS_PORTS)/%.txt: $(VIEWS_PORTS)/%_layout.tsv $(VIEWS_PORTS)/%_model.tsv $(VIEWS_MANIFEST) scripts/port_timing.py
	@python3 scripts/port_timing.py compare $(VIEWS_PORTS)/$*_layout.tsv $(VIEWS_PORTS)/$*_model.tsv --corner $* \
	    --sdc $(VIEWS_PORTS_RUN)/timing/func/$*/effective.sdc --manifest $(VIEWS_MANIFEST) \
	    --report $(VIEWS_PORTS_RUN)/report.json --output $@
