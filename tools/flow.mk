# Synthesis (gatesyn), layout (laypnr) and equivalence (eqcheck)

FLOW_THREADS ?= 8
FLOW_CPUS ?= 0-7
QUEUE_DEPTH ?=
PIN := taskset -c $(FLOW_CPUS)

RTL_FILES := rtl/sch_pkg.sv $(filter-out rtl/sch_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

FLOW_DIR := $(BUILD)/flow
FLOW_RESULTS := $(FLOW_DIR)/results
FLOW_REPORTS := $(FLOW_DIR)/reports
FLOW_LOGS := $(FLOW_DIR)/logs
FLOORPLAN_DEF := $(FLOW_RESULTS)/2_1_floorplan.def
PDN_DEF := $(FLOW_RESULTS)/2_2_pdn.def
SCAN_DEF := $(FLOW_RESULTS)/2_3_scan.def
GLOBAL_DEF := $(FLOW_RESULTS)/3_1_global.def
PLACED_DEF := $(FLOW_RESULTS)/3_2_place.def
PLACED_NETLIST := $(FLOW_RESULTS)/3_2_place.v

EQUIV_DIR := $(BUILD)/equiv
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(foreach vt,R L SL,$(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
    $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib.gz))) \
    $(ASAP7_LIB_DIR)/fakeregfile_32x46.lib $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib

LAYPNR = $(PIN) laypnr -threads $(FLOW_THREADS) -exit
LAYOUT_ENV = FLOW_HOME=$(FLOW_HOME) RESULTS_DIR=$(FLOW_RESULTS) REPORTS_DIR=$(FLOW_REPORTS) \
    NETLIST=$(SYNTH_NETLIST) SDC_FILE=constraints/func.sdc

# A stage runs only when the content of its inputs, or its parameters in $(1), differ from its last run.
# Otherwise the target is only touched, so that later stages see it as up to date.
define if_changed
	@mkdir -p $(dir $@) $(FLOW_LOGS) $(FLOW_RESULTS) $(FLOW_REPORTS); \
	key="$$(cat $^ | sha256sum | cut -c1-64) $(1)"; \
	if [ -f $@ ] && [ "$$(cat $@.key 2>/dev/null)" = "$$key" ]; then \
	    touch $@; echo "$(notdir $@): inputs unchanged"; \
	else \
	    rm -f $@.key; start=$$(date +%s); \
	    $(2) && echo "$$key" > $@.key && echo "$(notdir $@): $$(( $$(date +%s) - start )) s"; \
	fi
endef

.PHONY: synth floorplan pdn scan-swap global-place place ci-flow ci-equiv

# A layout stage runs flow/$(1).tcl into the log $(2), with $(3) added to its environment, and shows the
# log's end when it fails.
layout_stage = $(call if_changed,,$(LAYOUT_ENV) $(3) $(LAYPNR) flow/$(1).tcl > $(FLOW_LOGS)/$(2).log 2>&1 \
    || { tail -20 $(FLOW_LOGS)/$(2).log; false; })

# Synthesis
synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(RTL_FILES) constraints/func.sdc tools/synth.tcl
	$(call if_changed,$(QUEUE_DEPTH),FLOW_THREADS=$(FLOW_THREADS) RTL_FILES="$(RTL_FILES)" \
	    $(PIN) gatesyn tools/synth.tcl $(SYNTH_DIR) $(QUEUE_DEPTH) > $(FLOW_LOGS)/1_synth.log 2>&1 \
	    || { tail -20 $(FLOW_LOGS)/1_synth.log; false; })

# Layout stages
floorplan: $(FLOORPLAN_DEF)
$(FLOORPLAN_DEF): $(SYNTH_NETLIST) constraints/func.sdc flow/settings.tcl flow/floorplan.tcl flow/macros.tcl \
    flow/pins.tcl
	$(call layout_stage,floorplan,2_1_floorplan)

pdn: $(PDN_DEF)
$(PDN_DEF): $(FLOORPLAN_DEF) flow/settings.tcl flow/pdn.tcl
	$(call layout_stage,pdn,2_2_pdn)

scan-swap: $(SCAN_DEF)
$(SCAN_DEF): $(PDN_DEF) flow/settings.tcl flow/scan_swap.tcl
	$(call layout_stage,scan_swap,2_3_scan)

global-place: $(GLOBAL_DEF)
$(GLOBAL_DEF): $(SCAN_DEF) constraints/func.sdc flow/settings.tcl flow/global_place.tcl flow/scan_stitch.tcl
	$(call layout_stage,global_place,3_1_global)

place: $(PLACED_DEF)
$(PLACED_NETLIST): $(PLACED_DEF)
	@test -f $@ && touch $@
$(PLACED_DEF): $(GLOBAL_DEF) constraints/func.sdc flow/settings.tcl flow/place.tcl
	$(call layout_stage,place,3_2_place)

# The CI flow ends with placement. The stage scripts stop at an untimed endpoint or a supply shape that is
# not joined, the floorplan check at an illegal macro, and this rule at a constraint that matches nothing.
ci-flow: $(PLACED_DEF)
	@! grep -E '^\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(FLOW_LOGS)/2_1_floorplan.log \
	    $(FLOW_LOGS)/3_1_global.log $(FLOW_LOGS)/3_2_place.log || { echo "constraints name what the netlist lacks"; false; }

# Equivalence of the placed netlist, with its scan chains, against the RTL. The scan outputs are taken off
# both sides and scan_en is held low. eqcheck refuses linked paths and inputs in its own folder.
EQUIV_REAL := $(abspath $(realpath $(BUILD)))/equiv
ci-equiv: $(EQUIV_DIR)/equivalent
$(EQUIV_DIR)/equivalent: $(PLACED_NETLIST) $(SYNTH_NETLIST) $(RTL_FILES) tools/eqcheck.yaml
	@mkdir -p $(EQUIV_REAL)/inputs
	@rm -rf $(EQUIV_REAL)/inputs/stages && cp -r $(SYNTH_DIR)/stages $(EQUIV_REAL)/inputs/stages
	@echo "equivalence: reference from the RTL"
	@$(PIN) gatesyn ref --top $(TOP) $(if $(QUEUE_DEPTH),-G QUEUE_DEPTH=$(QUEUE_DEPTH)) \
	    $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
	    -o $(EQUIV_REAL)/inputs/ref.v $(RTL_FILES) > $(EQUIV_REAL)/ref.log 2>&1 || { tail -20 $(EQUIV_REAL)/ref.log; false; }
	@perl -0pe 's/,\s*scan_out\s*\);/);/; s/^(\s*)output \[15:0\] scan_out;/$$1wire [15:0] scan_out;/m' \
	    $(PLACED_NETLIST) > $(EQUIV_REAL)/inputs/net.v
	@sed -e 's|@LIBS@|$(foreach lib,$(EQUIV_LIBS),$(lib),)|; s|,\]|]|; s|@THREADS@|$(FLOW_THREADS)|' \
	    tools/eqcheck.yaml > $(EQUIV_REAL)/job.yaml
	@echo "equivalence: $(notdir $(PLACED_NETLIST)) against the RTL"
	@cd $(EQUIV_REAL) && $(PIN) eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -30 eqcheck.log; false; }
	@grep -o 'Verdict: [A-Z]*' $(EQUIV_REAL)/eqcheck.log
	@touch $@

# Clock tree, routing, ECO and the final layout
CTS_DEF := $(FLOW_RESULTS)/4_1_cts.def
LANES_DEF := $(FLOW_RESULTS)/4_2_lanes.def
REPAIR_DEF := $(FLOW_RESULTS)/4_3_repair.def
ROUTE_DEF := $(FLOW_RESULTS)/5_2_route.def
ECO_DEF := $(FLOW_RESULTS)/6_1_eco.def
LANE_ECO_DEF := $(FLOW_RESULTS)/6_2_lanes.def
FINAL_DEF := $(FLOW_DIR)/final.def
FINAL_NETLIST := $(FLOW_DIR)/final.v
FINAL_GDS := $(FLOW_DIR)/final.gds
LAYOUT_PICTURE := doc/layout.png

.PHONY: cts lanes repair route eco lane-eco final gds picture

cts: $(CTS_DEF)
$(CTS_DEF): $(PLACED_DEF) constraints/func.sdc flow/settings.tcl flow/cts.tcl
	$(call layout_stage,cts,4_1_cts)

lanes: $(LANES_DEF)
$(LANES_DEF): $(CTS_DEF) constraints/func.sdc flow/settings.tcl flow/lanes.tcl
	$(call layout_stage,lanes,4_2_lanes)

repair: $(REPAIR_DEF)
$(REPAIR_DEF): $(LANES_DEF) constraints/func.sdc flow/settings.tcl flow/repair.tcl
	$(call layout_stage,repair,4_3_repair)

route: $(ROUTE_DEF)
$(ROUTE_DEF): $(REPAIR_DEF) constraints/func.sdc flow/settings.tcl flow/route.tcl
	$(call layout_stage,route,5_route)

eco: $(ECO_DEF)
$(ECO_DEF): $(ROUTE_DEF) constraints/func.sdc flow/settings.tcl flow/eco.tcl
	$(call layout_stage,eco,6_1_eco)

# The lane ECO times every candidate at SS, TT and FF, one session a corner, then swaps the chosen cells.
lane-eco: $(LANE_ECO_DEF)
$(LANE_ECO_DEF): $(ECO_DEF) constraints/func.sdc flow/settings.tcl flow/lane_measure.tcl flow/lane_eco.tcl
	$(call if_changed,,for corner in SS TT FF; do \
	    $(LAYOUT_ENV) LANE_CORNER=$$corner $(LAYPNR) flow/lane_measure.tcl > $(FLOW_LOGS)/6_2_lanes_$$corner.log 2>&1 \
	    || { tail -20 $(FLOW_LOGS)/6_2_lanes_$$corner.log; exit 1; }; done \
	    && $(LAYOUT_ENV) $(LAYPNR) flow/lane_eco.tcl > $(FLOW_LOGS)/6_2_lanes.log 2>&1 \
	    || { tail -20 $(FLOW_LOGS)/6_2_lanes.log; false; })

final: $(FINAL_DEF)
$(FINAL_NETLIST): $(FINAL_DEF)
	@test -f $@ && touch $@
$(FINAL_DEF): $(LANE_ECO_DEF) constraints/func.sdc constraints/shift.sdc flow/settings.tcl flow/finish.tcl
	$(call layout_stage,finish,6_3_finish,FINAL_DIR=$(FLOW_DIR))

# The GDS merge and the picture use open tools, so they run outside the pinned layout jobs.
gds: $(FINAL_GDS)
$(FINAL_GDS): $(FINAL_DEF) flow/settings.tcl flow/merge_gds.py
	$(call if_changed,,FLOW_HOME=$(FLOW_HOME) $(PIN) python3 flow/merge_gds.py --def $(FINAL_DEF) \
	    --settings flow/settings.tcl --out $@ > $(FLOW_LOGS)/6_4_gds.log 2>&1 || { tail -20 $(FLOW_LOGS)/6_4_gds.log; false; })

picture: $(FINAL_GDS) $(FINAL_DEF)
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) $(PIN) python3 flow/picture.py $(FINAL_GDS) $(LAYOUT_PICTURE) --def $(FINAL_DEF)
