# Release 1.1 ECO: synthesis of the patched RTL (gatesyn), the changed registers (eqcheck) and the layout
# stages on the release 1.0 database (laypnr)
#
# make eco-synth     the patched RTL through the release's synthesis script
# make eco-patch     the registers whose next state differs, and the database edits
# make eco-final     the ECO's final layout in build/eco/flow, then eco-gds

ECO_ROUNDS ?= 4

.PHONY: eco-synth eco-patch eco-route eco-repair eco-lanes eco-final eco-gds

# Synthesis of the patched RTL, with the release's script and settings
eco-synth: $(ECO_SYNTH)
$(ECO_SYNTH): $(ECO_RTL_FILES) constraints/func.sdc tools/synth.tcl
	$(call if_changed,$(QUEUE_DEPTH),FLOW_THREADS=$(FLOW_THREADS) RTL_FILES="$(ECO_RTL_FILES)" \
	    $(PIN) gatesyn tools/synth.tcl $(ECO_SYNTH_DIR) $(QUEUE_DEPTH) > $(FLOW_LOGS)/eco_synth.log 2>&1 \
	    || { tail -20 $(FLOW_LOGS)/eco_synth.log; false; })

# Changed registers
# Each round patches the release's synthesized netlist with the cones of the registers found so far and proves
# it against the new synthesis, register by register. A round that fails names registers whose next state still
# differs, and they join the list. Only a proof ends the loop, so the list is complete.
ECO_EQUIV := $(abspath $(realpath $(BUILD)))/eco/equiv
ECO_EQUIV_LIB_ARGS = $(foreach lib,$(EQUIV_LIBS),--lib $(lib))
eco-patch: $(ECO_EDITS)
$(ECO_CHANGED): $(ECO_SYNTH) $(SYNTH_NETLIST) eco/netlist.py eco/netlist_patch.py eco/changed_registers.py
	$(call if_changed,,rm -rf $(ECO_EQUIV) $@ && mkdir -p $(ECO_EQUIV)/inputs $(ECO_PATCH_DIR) && : > $@.tmp \
	    && cp $(ECO_SYNTH) $(ECO_EQUIV)/inputs/new.v && for round in $$(seq $(ECO_ROUNDS)); do \
	        python3 eco/netlist_patch.py --new $(ECO_SYNTH) --base $(SYNTH_NETLIST) --changed $@.tmp \
	            --verilog $(ECO_EQUIV)/inputs/patched.v --summary $(ECO_PATCH_DIR)/synth_summary.txt || exit 1; \
	        (cd $(ECO_EQUIV) && $(PIN) eqcheck inputs/new.v inputs/patched.v --top $(TOP) $(ECO_EQUIV_LIB_ARGS) \
	            --paired --clock core_clk --clock cfg_clk --threads $(FLOW_THREADS) --wall 900 \
	            --report round$$round.json --log round$$round.log > round$$round.txt 2>&1); \
	        grep -A3 -E '^(EQUIVALENT|NOT-EQUIVALENT|INCONCLUSIVE)' $(ECO_EQUIV)/round$$round.txt; \
	        python3 eco/changed_registers.py $(ECO_EQUIV)/round$$round.json $@.tmp; status=$$?; \
	        if [ $$status = 0 ]; then mv $@.tmp $@; break; elif [ $$status != 3 ]; then break; fi; \
	    done; test -f $@ && test ! -f $@.tmp || { echo "no proof after $(ECO_ROUNDS) rounds"; false; })

# Edits of the release database, from its final netlist
$(ECO_EDITS): $(ECO_CHANGED) $(ECO_SYNTH) $(FINAL_NETLIST) eco/netlist.py eco/netlist_patch.py
	$(call if_changed,,python3 eco/netlist_patch.py --new $(ECO_SYNTH) --base $(FINAL_NETLIST) --changed $(ECO_CHANGED) \
	    --layout --verilog $(ECO_PATCH_DIR)/final_patched.v --edits $@ --summary $(ECO_PATCH_DIR)/summary.txt)

# Layout stages
ECO_LAYOUT_ENV = FLOW_HOME=$(FLOW_HOME) RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_REPORTS) \
    SDC_FILE=constraints/func.sdc BASE_DB=$(FLOW_DIR)/final.odb BASE_CHAINS=$(FLOW_REPORTS)/scan_chains.txt \
    ECO_EDITS=$(ECO_EDITS)
eco_stage = $(call if_changed,,mkdir -p $(ECO_LOGS) && $(ECO_LAYOUT_ENV) $(LAYPNR) $(1) > $(ECO_LOGS)/$(2).log 2>&1 \
    || { tail -20 $(ECO_LOGS)/$(2).log; false; })

eco-route: $(ECO_ROUTE_DEF)
$(ECO_ROUTE_DEF): $(ECO_EDITS) $(FINAL_DEF) flow/settings.tcl eco/layout.tcl
	$(call eco_stage,eco/layout.tcl,eco_route)

eco-repair: $(ECO_REPAIR_DEF)
$(ECO_REPAIR_DEF): $(ECO_ROUTE_DEF) constraints/func.sdc flow/settings.tcl eco/fill.tcl eco/repair.tcl
	$(call eco_stage,eco/repair.tcl,eco_repair)

# The lane stages of the release run again on the ECO's layout. They time every candidate of each lane at SS,
# TT and FF, and change a lane's cells only where another pair centres its window better.
eco-lanes: $(ECO_LANES_DEF)
$(ECO_LANES_DEF): $(ECO_REPAIR_DEF) constraints/func.sdc flow/settings.tcl flow/lane_measure.tcl flow/lane_eco.tcl
	$(call if_changed,,for corner in SS TT FF; do \
	    $(ECO_LAYOUT_ENV) LANE_CORNER=$$corner $(LAYPNR) flow/lane_measure.tcl > $(ECO_LOGS)/6_2_lanes_$$corner.log 2>&1 \
	    || { tail -20 $(ECO_LOGS)/6_2_lanes_$$corner.log; exit 1; }; done \
	    && $(ECO_LAYOUT_ENV) $(LAYPNR) flow/lane_eco.tcl > $(ECO_LOGS)/6_2_lanes.log 2>&1 \
	    || { tail -20 $(ECO_LOGS)/6_2_lanes.log; false; })

eco-final: $(ECO_FINAL_DEF)
$(ECO_FINAL_NETLIST): $(ECO_FINAL_DEF)
	@test -f $@ && touch $@
$(ECO_FINAL_DEF): $(ECO_LANES_DEF) constraints/func.sdc constraints/shift.sdc flow/settings.tcl flow/finish.tcl
	$(call if_changed,,$(ECO_LAYOUT_ENV) FINAL_DIR=$(ECO_FLOW) $(LAYPNR) flow/finish.tcl > $(ECO_LOGS)/6_3_finish.log 2>&1 \
	    || { tail -20 $(ECO_LOGS)/6_3_finish.log; false; })

eco-gds: $(ECO_FINAL_GDS)
$(ECO_FINAL_GDS): $(ECO_FINAL_DEF) flow/settings.tcl flow/merge_gds.py
	$(call if_changed,,FLOW_HOME=$(FLOW_HOME) $(PIN) python3 flow/merge_gds.py --def $(ECO_FINAL_DEF) \
	    --settings flow/settings.tcl --out $@ > $(ECO_LOGS)/6_4_gds.log 2>&1 || { tail -20 $(ECO_LOGS)/6_4_gds.log; false; })
