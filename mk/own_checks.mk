# The project's own sign-off checks, for what the sign-off command does not measure
#
# make own-checks                  every check on the final layout and netlist
# make own-checks OWN_STAGE=place  the same on the placed database, with wires estimated from placement
# make own-clock                  one check (also own-lanes, own-slvt, own-outline, own-scan, own-xcheck and
#                                 own-xcheck-netlist)

OWN_DIR := $(BUILD)/own
OWN_STAGE ?= final
OWN_CORNERS := SS TT FF
OWN_MODES := func shift

ifeq ($(OWN_STAGE),final)
OWN_DEF ?= $(BUILD)/flow/final.def
OWN_NETLIST ?= $(BUILD)/flow/final.v
OWN_SPEF ?= $(BUILD)/flow/final_CORNER.spef
else ifeq ($(OWN_STAGE),place)
OWN_DEF ?= $(BUILD)/flow/results/3_2_place.def
OWN_NETLIST ?= $(BUILD)/flow/results/3_2_place.v
OWN_SPEF ?=
else
OWN_DEF ?= $(BUILD)/flow/results/$(OWN_STAGE).def
OWN_NETLIST ?= $(BUILD)/flow/results/$(OWN_STAGE).v
OWN_SPEF ?=
endif
OWN_FLOORPLAN_DEF ?= $(BUILD)/flow/results/2_1_floorplan.def
OWN_CHAINS ?= $(BUILD)/flow/reports/scan_chains.txt
OWN_OUTLINE_ARGS ?=
OWN_SDC_DIR ?= constraints

# The checks judge whatever layout and netlist they are given and never start the flow, so every run of the
# timer and the simulator is redone each time. Figures go into a folder named after the layout.
OWN_TIMING := $(OWN_DIR)/timing/$(basename $(notdir $(OWN_DEF)))
own_spef = $(subst CORNER,$(1),$(OWN_SPEF))

.PHONY: own-checks own-clock own-lanes own-slvt own-outline own-scan own-xcheck own-xcheck-netlist own-force

# Every check runs, and the make fails after the last one if any of them missed.
own-checks:
	@failed=""; \
	for check in own-clock own-lanes own-slvt own-outline own-scan own-xcheck own-xcheck-netlist; do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

own-clock: $(foreach corner,$(OWN_CORNERS),$(foreach mode,$(OWN_MODES),$(OWN_TIMING)/$(corner)_$(mode).txt))
	@cd scripts && python3 check_clock.py $(abspath $^) --corners $(OWN_CORNERS) --modes $(OWN_MODES)

own-lanes: $(foreach corner,$(OWN_CORNERS),$(OWN_TIMING)/$(corner)_func.txt)
	@cd scripts && python3 check_lanes.py $(abspath $^) --corners $(OWN_CORNERS) --out $(abspath $(OWN_DIR)/lane_windows)

own-slvt:
	@python3 scripts/check_slvt.py $(OWN_NETLIST)

own-outline:
	@python3 scripts/check_outline.py --def $(OWN_DEF) --floorplan-def $(OWN_FLOORPLAN_DEF) --settings flow/settings.tcl \
	    $(OWN_OUTLINE_ARGS)

own-scan: $(OWN_DIR)/scan/scan.log
	@python3 scripts/check_log.py $< "SCAN PASS" "scan shift"

own-xcheck: $(OWN_DIR)/xcheck/rtl.log
	@python3 scripts/check_log.py $< "XCHECK PASS" "four-state reset on the RTL"

own-xcheck-netlist: $(OWN_DIR)/xcheck/netlist.log
	@python3 scripts/check_log.py $< "XCHECK PASS" "four-state reset on the netlist"
