# Functional ECOs on a released layout: release 1.1 (PIM_FORCED, on the release 1.0 layout) and release 1.2 (the
# PIM window's start rules, on the release 1.1 layout)
#
# make eco-src, eco12-src                  the patched RTL and testbench, in build/eco/src and build/eco_1_2/src
# make eco-frozen-table, eco12-...         the [frozen] table of the release's sign-off, written anew from its build
# make eco-frozen-check, eco12-...         the committed table against the build
# make own-checks-eco, own-checks-eco12    the own checks on the release's layout and netlist, in its own/ folder
#
# Each release names its sources, its base and its folders here. The rules are the same for every release, and
# tools/flow_eco.mk holds those of its synthesis and layout stages.

ECO_SOURCES := $(sort $(wildcard rtl/*.sv rtl/sim/*.sv tb/*.sv tb/*.svh tb/*.txt tb/*/*.sv))

# Folders and files of release $(1) in $(2)
define eco_release_files
$(1)_DIR := $(BUILD)/$(2)
$(1)_SRC := $(BUILD)/$(2)/src
$(1)_RTL_FILES := $(BUILD)/$(2)/src/rtl/sch_pkg.sv \
    $$(addprefix $(BUILD)/$(2)/src/,$$(filter-out rtl/sch_pkg.sv,$$(sort $$(wildcard rtl/*.sv))))
$(1)_SYNTH_DIR := $(BUILD)/$(2)/synth
$(1)_SYNTH := $(BUILD)/$(2)/synth/$(TOP).v
$(1)_PATCH_DIR := $(BUILD)/$(2)/patch
$(1)_CHANGED := $(BUILD)/$(2)/patch/changed.txt
$(1)_EDITS := $(BUILD)/$(2)/patch/edits.tcl
$(1)_FLOW := $(BUILD)/$(2)/flow
$(1)_RESULTS := $(BUILD)/$(2)/flow/results
$(1)_REPORTS := $(BUILD)/$(2)/flow/reports
$(1)_LOGS := $(BUILD)/$(2)/flow/logs
$(1)_ROUTE_DEF := $(BUILD)/$(2)/flow/results/eco_route.def
$(1)_REPAIR_DEF := $(BUILD)/$(2)/flow/results/6_1_eco.def
$(1)_LANES_DEF := $(BUILD)/$(2)/flow/results/6_2_lanes.def
$(1)_FINAL_DEF := $(BUILD)/$(2)/flow/final.def
$(1)_FINAL_NETLIST := $(BUILD)/$(2)/flow/final.v
$(1)_FINAL_GDS := $(BUILD)/$(2)/flow/final.gds
endef

# Release 1.1 on release 1.0
$(eval $(call eco_release_files,ECO,eco))
ECO_PATCHES := eco/rtl.patch eco/xcheck.patch eco/tb.patch
ECO_NAME := eco
ECO_RELEASE := 1.1
ECO_PREFIX := eco_
ECO_FILL_PREFIX := ECO_FILLER_
ECO_SCAN_ENABLE := chain
ECO_PATCH_ARGS :=
ECO_FROZEN_TABLE := signoff/ontinyent_sch_eco.frozen.toml
ECO_FROZEN_ARGS := --start build/flow/final.def
ECO_BASE_SYNTH = $(SYNTH_NETLIST)
ECO_BASE_NETLIST = $(FINAL_NETLIST)
ECO_BASE_DEF = $(FINAL_DEF)
ECO_BASE_DB = $(FLOW_DIR)/final.odb
ECO_BASE_CHAINS = $(FLOW_REPORTS)/scan_chains.txt

# Release 1.2 on release 1.1
$(eval $(call eco_release_files,ECO12,eco_1_2))
ECO12_PATCHES := $(ECO_PATCHES) eco/rtl_1_2.patch $(wildcard eco/tb_1_2.patch)
ECO12_NAME := eco12
ECO12_RELEASE := 1.2
ECO12_PREFIX := eco12_
ECO12_FILL_PREFIX := ECO12_FILLER_
ECO12_SCAN_ENABLE := nearest
ECO12_PATCH_ARGS := --buffer-taps
ECO12_FROZEN_TABLE := signoff/ontinyent_sch_1_2.frozen.toml
ECO12_FROZEN_ARGS := --start build/eco/flow/final.def --prefix $(ECO12_PREFIX) \
    --flops "the row and column readiness and the window's precharge wait" \
    --removed-what "the window's sequencing and the ID read"
ECO12_BASE_SYNTH = $(ECO_SYNTH)
ECO12_BASE_NETLIST = $(ECO_FINAL_NETLIST)
ECO12_BASE_DEF = $(ECO_FINAL_DEF)
ECO12_BASE_DB = $(ECO_FLOW)/final.odb
ECO12_BASE_CHAINS = $(ECO_REPORTS)/scan_chains.txt

# Rules of release $(1)
define eco_release_rules
.PHONY: $$($(1)_NAME)-src $$($(1)_NAME)-frozen-table $$($(1)_NAME)-frozen-check own-checks-$$($(1)_NAME)

# Patched copies
# The copy is made afresh whenever a source or a patch changes, so that no file of an earlier copy survives, and
# only files whose content differs replace those of the earlier copy. A testbench change then keeps the dates
# of the RTL files, and synthesis and layout are not redone. The empty recipe makes make read the RTL files'
# dates again after the copy.
$$($(1)_NAME)-src: $$($(1)_SRC)/applied
$$($(1)_SRC)/applied: $$(ECO_SOURCES) $$($(1)_PATCHES)
	@rm -rf $$($(1)_SRC).new && mkdir -p $$($(1)_SRC).new $$($(1)_SRC)
	@cp -r rtl tb $$($(1)_SRC).new/
	@for patch in $$($(1)_PATCHES); do \
	    patch -d $$($(1)_SRC).new -p1 --forward --no-backup-if-mismatch --quiet < $$$$patch || exit 1; done
	@rsync -rc --delete --exclude /applied $$($(1)_SRC).new/ $$($(1)_SRC)/ && rm -rf $$($(1)_SRC).new
	@touch $$@
$$($(1)_RTL_FILES): $$($(1)_SRC)/applied ;

# Frozen table
$$($(1)_NAME)-frozen-table: $$($(1)_REPAIR_DEF)
	python3 eco/frozen_except.py $$($(1)_FROZEN_ARGS) --summary $$($(1)_PATCH_DIR)/summary.txt \
	    --repair-cells $$($(1)_REPORTS)/eco_repair_cells.txt --out $$($(1)_FROZEN_TABLE)

$$($(1)_NAME)-frozen-check: $$($(1)_REPAIR_DEF)
	@python3 eco/frozen_except.py $$($(1)_FROZEN_ARGS) --summary $$($(1)_PATCH_DIR)/summary.txt \
	    --repair-cells $$($(1)_REPORTS)/eco_repair_cells.txt --out $$($(1)_FROZEN_TABLE) --check

# Own checks on the layout, its netlist, its scan chains and the patched RTL
own-checks-$$($(1)_NAME): $$($(1)_SRC)/applied
	@$$(MAKE) --no-print-directory own-checks OWN_DIR=$$($(1)_DIR)/own OWN_DEF=$$($(1)_FINAL_DEF) \
	    OWN_NETLIST=$$($(1)_FINAL_NETLIST) OWN_SPEF=$$($(1)_FLOW)/final_CORNER.spef \
	    OWN_CHAINS=$$($(1)_REPORTS)/scan_chains.txt \
	    OWN_XCHECK_RTL="$$($(1)_RTL_FILES) $$(sort $$(wildcard rtl/sim/*.sv))" \
	    OWN_XCHECK_TB=$$($(1)_SRC)/tb/xcheck/xcheck_tb.sv
endef
$(eval $(call eco_release_rules,ECO))
$(eval $(call eco_release_rules,ECO12))

# Layout picture of the latest release
.PHONY: eco-picture
eco-picture: $(ECO12_FINAL_GDS) $(ECO12_FINAL_DEF)
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) python3 flow/picture.py $(ECO12_FINAL_GDS) $(LAYOUT_PICTURE) \
	    --def $(ECO12_FINAL_DEF)
