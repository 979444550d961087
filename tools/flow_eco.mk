# Functional ECOs (mk/eco.mk names each release): synthesis of the patched RTL (gatesyn), the changed registers
# (eqcheck) and the layout stages on the base release's database (laypnr)
#
# make eco-synth, eco12-synth     the patched RTL through the release's synthesis script
# make eco-patch, eco12-patch     the registers whose next state differs, and the database edits
# make eco-final, eco12-final     the ECO's final layout in its flow/ folder, then eco-gds or eco12-gds

ECO_ROUNDS ?= 4
ECO_EQUIV_LIB_ARGS = $(foreach lib,$(EQUIV_LIBS),--lib $(lib))

define eco_flow_rules
.PHONY: $$($(1)_NAME)-synth $$($(1)_NAME)-patch $$($(1)_NAME)-route $$($(1)_NAME)-repair $$($(1)_NAME)-lanes \
    $$($(1)_NAME)-final $$($(1)_NAME)-gds

# Synthesis of the patched RTL, with the release's script and settings
$$($(1)_NAME)-synth: $$($(1)_SYNTH)
$$($(1)_SYNTH): $$($(1)_RTL_FILES) constraints/func.sdc tools/synth.tcl
	$$(call if_changed,$$(QUEUE_DEPTH),FLOW_THREADS=$$(FLOW_THREADS) RTL_FILES="$$($(1)_RTL_FILES)" \
	    $$(PIN) gatesyn tools/synth.tcl $$($(1)_SYNTH_DIR) $$(QUEUE_DEPTH) > $$(FLOW_LOGS)/$$($(1)_NAME)_synth.log 2>&1 \
	    || { tail -20 $$(FLOW_LOGS)/$$($(1)_NAME)_synth.log; false; })

# Changed registers
# Each round patches the base release's synthesized netlist with the cones of the registers found so far and
# proves it against the new synthesis, register by register. A round that fails names registers whose next state
# still differs, and they join the list. Only a proof ends the loop, so the list is complete.
$(1)_EQUIV := $$(abspath $$(realpath $$(BUILD)))/$$(notdir $$($(1)_DIR))/equiv
$$($(1)_NAME)-patch: $$($(1)_EDITS)
$$($(1)_CHANGED): $$($(1)_SYNTH) $$($(1)_BASE_SYNTH) eco/netlist.py eco/netlist_patch.py eco/changed_registers.py
	$$(call if_changed,,rm -rf $$($(1)_EQUIV) $$@ && mkdir -p $$($(1)_EQUIV)/inputs $$($(1)_PATCH_DIR) && : > $$@.tmp \
	    && cp $$($(1)_SYNTH) $$($(1)_EQUIV)/inputs/new.v && for round in $$$$(seq $$(ECO_ROUNDS)); do \
	        python3 eco/netlist_patch.py --new $$($(1)_SYNTH) --base $$($(1)_BASE_SYNTH) --changed $$@.tmp \
	            --prefix $$($(1)_PREFIX) --verilog $$($(1)_EQUIV)/inputs/patched.v \
	            --summary $$($(1)_PATCH_DIR)/synth_summary.txt || exit 1; \
	        (cd $$($(1)_EQUIV) && $$(PIN) eqcheck inputs/new.v inputs/patched.v --top $$(TOP) $$(ECO_EQUIV_LIB_ARGS) \
	            --paired --clock core_clk --clock cfg_clk --threads $$(FLOW_THREADS) --wall 900 \
	            --report round$$$$round.json --log round$$$$round.log > round$$$$round.txt 2>&1); \
	        grep -A3 -E '^(EQUIVALENT|NOT-EQUIVALENT|INCONCLUSIVE)' $$($(1)_EQUIV)/round$$$$round.txt; \
	        python3 eco/changed_registers.py $$($(1)_EQUIV)/round$$$$round.json $$@.tmp; status=$$$$?; \
	        if [ $$$$status = 0 ]; then mv $$@.tmp $$@; break; elif [ $$$$status != 3 ]; then break; fi; \
	    done; test -f $$@ && test ! -f $$@.tmp || { echo "no proof after $$(ECO_ROUNDS) rounds"; false; })

# Edits of the base release's database, from its final netlist
$$($(1)_EDITS): $$($(1)_CHANGED) $$($(1)_SYNTH) $$($(1)_BASE_NETLIST) eco/netlist.py eco/netlist_patch.py
	$$(call if_changed,,python3 eco/netlist_patch.py --new $$($(1)_SYNTH) --base $$($(1)_BASE_NETLIST) \
	    --changed $$($(1)_CHANGED) --prefix $$($(1)_PREFIX) $$($(1)_PATCH_ARGS) --layout \
	    --verilog $$($(1)_PATCH_DIR)/final_patched.v \
	    --edits $$@ --summary $$($(1)_PATCH_DIR)/summary.txt)

# Layout stages
$(1)_LAYOUT_ENV = FLOW_HOME=$$(FLOW_HOME) RESULTS_DIR=$$($(1)_RESULTS) REPORTS_DIR=$$($(1)_REPORTS) \
    SDC_FILE=constraints/func.sdc BASE_DB=$$($(1)_BASE_DB) BASE_CHAINS=$$($(1)_BASE_CHAINS) \
    ECO_EDITS=$$($(1)_EDITS) ECO_SUMMARY=$$($(1)_PATCH_DIR)/summary.txt ECO_PREFIX=$$($(1)_PREFIX) \
    ECO_FILL_PREFIX=$$($(1)_FILL_PREFIX) ECO_SCAN_ENABLE=$$($(1)_SCAN_ENABLE)

$$($(1)_NAME)-route: $$($(1)_ROUTE_DEF)
$$($(1)_ROUTE_DEF): $$($(1)_EDITS) $$($(1)_BASE_DEF) flow/settings.tcl eco/layout.tcl
	$$(call eco_stage,$(1),eco/layout.tcl,eco_route)

$$($(1)_NAME)-repair: $$($(1)_REPAIR_DEF)
$$($(1)_REPAIR_DEF): $$($(1)_ROUTE_DEF) constraints/func.sdc flow/settings.tcl eco/fill.tcl eco/repair.tcl
	$$(call eco_stage,$(1),eco/repair.tcl,eco_repair)

# The lane stages of the release run again on the ECO's layout. They time every candidate of each lane at SS,
# TT and FF, and change a lane's cells only where another pair centres its window better.
$$($(1)_NAME)-lanes: $$($(1)_LANES_DEF)
$$($(1)_LANES_DEF): $$($(1)_REPAIR_DEF) constraints/func.sdc flow/settings.tcl flow/lane_measure.tcl flow/lane_eco.tcl
	$$(call if_changed,,for corner in SS TT FF; do \
	    $$($(1)_LAYOUT_ENV) LANE_CORNER=$$$$corner $$(LAYPNR) flow/lane_measure.tcl \
	        > $$($(1)_LOGS)/6_2_lanes_$$$$corner.log 2>&1 \
	    || { tail -20 $$($(1)_LOGS)/6_2_lanes_$$$$corner.log; exit 1; }; done \
	    && $$($(1)_LAYOUT_ENV) $$(LAYPNR) flow/lane_eco.tcl > $$($(1)_LOGS)/6_2_lanes.log 2>&1 \
	    || { tail -20 $$($(1)_LOGS)/6_2_lanes.log; false; })

$$($(1)_NAME)-final: $$($(1)_FINAL_DEF)
$$($(1)_FINAL_NETLIST): $$($(1)_FINAL_DEF)
	@test -f $$@ && touch $$@
$$($(1)_FINAL_DEF): $$($(1)_LANES_DEF) constraints/func.sdc constraints/shift.sdc flow/settings.tcl flow/finish.tcl
	$$(call if_changed,,$$($(1)_LAYOUT_ENV) FINAL_DIR=$$($(1)_FLOW) $$(LAYPNR) flow/finish.tcl \
	    > $$($(1)_LOGS)/6_3_finish.log 2>&1 || { tail -20 $$($(1)_LOGS)/6_3_finish.log; false; })

$$($(1)_NAME)-gds: $$($(1)_FINAL_GDS)
$$($(1)_FINAL_GDS): $$($(1)_FINAL_DEF) flow/settings.tcl flow/merge_gds.py
	$$(call if_changed,,FLOW_HOME=$$(FLOW_HOME) $$(PIN) python3 flow/merge_gds.py --def $$($(1)_FINAL_DEF) \
	    --settings flow/settings.tcl --out $$@ > $$($(1)_LOGS)/6_4_gds.log 2>&1 \
	    || { tail -20 $$($(1)_LOGS)/6_4_gds.log; false; })
endef

# $(1) release, $(2) script, $(3) log
eco_stage = $(call if_changed,,mkdir -p $($(1)_LOGS) && $($(1)_LAYOUT_ENV) $(LAYPNR) $(2) > $($(1)_LOGS)/$(3).log 2>&1 \
    || { tail -20 $($(1)_LOGS)/$(3).log; false; })

$(eval $(call eco_flow_rules,ECO))
$(eval $(call eco_flow_rules,ECO12))
