# Release 1.1: the PIM_FORCED register as a functional ECO on the release 1.0 layout
#
# make eco-src             the RTL and testbench of 1.0 with the patches of eco/ applied, in build/eco/src
# make eco-frozen-table    the [frozen] table of the ECO's sign-off, written anew from the ECO build
# make eco-frozen-check    the committed table against the ECO build
# make own-checks-eco      the own checks on the ECO's layout and netlist, in build/eco/own

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch eco/xcheck.patch $(wildcard eco/tb.patch)
ECO_SOURCES := $(sort $(wildcard rtl/*.sv rtl/sim/*.sv tb/*.sv tb/*.svh tb/*.txt tb/*/*.sv))
ECO_RTL_FILES := $(ECO_SRC)/rtl/sch_pkg.sv \
    $(addprefix $(ECO_SRC)/,$(filter-out rtl/sch_pkg.sv,$(sort $(wildcard rtl/*.sv))))
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_PATCH_DIR := $(ECO_DIR)/patch
ECO_CHANGED := $(ECO_PATCH_DIR)/changed.txt
ECO_EDITS := $(ECO_PATCH_DIR)/edits.tcl
ECO_FLOW := $(ECO_DIR)/flow
ECO_RESULTS := $(ECO_FLOW)/results
ECO_REPORTS := $(ECO_FLOW)/reports
ECO_LOGS := $(ECO_FLOW)/logs
ECO_ROUTE_DEF := $(ECO_RESULTS)/eco_route.def
ECO_REPAIR_DEF := $(ECO_RESULTS)/6_1_eco.def
ECO_LANES_DEF := $(ECO_RESULTS)/6_2_lanes.def
ECO_FINAL_DEF := $(ECO_FLOW)/final.def
ECO_FINAL_NETLIST := $(ECO_FLOW)/final.v
ECO_FINAL_GDS := $(ECO_FLOW)/final.gds
ECO_FROZEN_TABLE := signoff/ontinyent_sch_eco.frozen.toml

.PHONY: eco-src eco-frozen-table eco-frozen-check own-checks-eco

# Patched copies
# The copy is made afresh whenever a source or a patch changes, so that no file of an earlier copy survives.
eco-src: $(ECO_SRC)/applied
$(ECO_SRC)/applied: $(ECO_SOURCES) $(ECO_PATCHES)
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch --quiet < $$patch || exit 1; done
	@touch $@
$(ECO_RTL_FILES): $(ECO_SRC)/applied

# Frozen table
ECO_FROZEN_INPUTS := --summary $(ECO_PATCH_DIR)/summary.txt --repair-cells $(ECO_REPORTS)/eco_repair_cells.txt
eco-frozen-table: $(ECO_REPAIR_DEF)
	python3 eco/frozen_except.py $(ECO_FROZEN_INPUTS) --out $(ECO_FROZEN_TABLE)

eco-frozen-check: $(ECO_REPAIR_DEF)
	@python3 eco/frozen_except.py $(ECO_FROZEN_INPUTS) --out $(ECO_FROZEN_TABLE) --check

# Own checks on the ECO's layout, its netlist, its scan chains and the patched RTL
own-checks-eco: $(ECO_SRC)/applied
	@$(MAKE) --no-print-directory own-checks OWN_DIR=$(ECO_DIR)/own OWN_DEF=$(ECO_FINAL_DEF) OWN_NETLIST=$(ECO_FINAL_NETLIST) \
	    OWN_SPEF=$(ECO_FLOW)/final_CORNER.spef OWN_CHAINS=$(ECO_REPORTS)/scan_chains.txt \
	    OWN_XCHECK_RTL="$(ECO_RTL_FILES) $(sort $(wildcard rtl/sim/*.sv))" OWN_XCHECK_TB=$(ECO_SRC)/tb/xcheck/xcheck_tb.sv

# Layout picture of release 1.1
.PHONY: eco-picture
eco-picture: $(ECO_FINAL_GDS) $(ECO_FINAL_DEF)
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) python3 flow/picture.py $(ECO_FINAL_GDS) $(LAYOUT_PICTURE) --def $(ECO_FINAL_DEF)
