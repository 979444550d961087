# Release 2.0: the function of release 1.2, implemented again from its RTL on the outline, ports and pins of
# release 1.0, with the register files' ports and rarely loaded register groups clock-gated
#
# make rel20-src        the RTL and testbench of release 1.2 with the release 2.0 patches, in build/release_2_0/src
# make rel20-final      every layout stage of release 2.0, from synthesis to the final DEF and netlist
# make rel20-gds        its GDS
# make rel20-place      the stages through detailed placement, and rel20-equiv the equivalence of the placed netlist
# make rel20-picture    doc/layout.png from its GDS
# make own-checks-rel20 the own checks on its layout, netlist, scan chains and RTL
#
# The stages are those of release 1.0 (the make rules, scripts and settings of the flow), run in a make of their
# own on the release's folders, so that each is redone only when its inputs' content changes and the folders of
# the earlier releases are never touched.

REL20_DIR := $(BUILD)/release_2_0
REL20_SRC := $(REL20_DIR)/src
REL20_PATCHES := $(ECO12_PATCHES) release/rtl_2_0.patch $(wildcard release/tb_2_0.patch)
REL20_RTL_FILES := $(REL20_SRC)/rtl/sch_pkg.sv \
    $(addprefix $(REL20_SRC)/,$(filter-out rtl/sch_pkg.sv,$(sort $(wildcard rtl/*.sv))))
REL20_SYNTH_DIR := $(REL20_DIR)/synth
REL20_SYNTH := $(REL20_SYNTH_DIR)/$(TOP).v
REL20_FLOW := $(REL20_DIR)/flow
REL20_RESULTS := $(REL20_FLOW)/results
REL20_REPORTS := $(REL20_FLOW)/reports
REL20_PLACED_DEF := $(REL20_RESULTS)/3_2_place.def
REL20_FINAL_DEF := $(REL20_FLOW)/final.def
REL20_FINAL_NETLIST := $(REL20_FLOW)/final.v
REL20_FINAL_GDS := $(REL20_FLOW)/final.gds

# The flow's make, on the release's folders
REL20_MAKE = $(MAKE) --no-print-directory REL20_INNER=1 FLOW_DIR=$(REL20_FLOW) SYNTH_DIR=$(REL20_SYNTH_DIR) \
    RTL_FILES="$(REL20_RTL_FILES)" EQUIV_DIR=$(REL20_DIR)/equiv \
    EQUIV_REAL=$(abspath $(realpath $(BUILD)))/release_2_0/equiv

.PHONY: rel20-src rel20-synth rel20-place rel20-equiv rel20-final rel20-gds rel20-force rel20-picture own-checks-rel20

# The flow's make reads this file too, and must not see these rules for its own targets.
ifndef REL20_INNER

# Patched copy, made as the ECOs' copies are (mk/eco.mk): afresh whenever a source or a patch changes, replacing
# only the files whose content differs
rel20-src: $(REL20_SRC)/applied
$(REL20_SRC)/applied: $(ECO_SOURCES) $(REL20_PATCHES)
	@rm -rf $(REL20_SRC).new && mkdir -p $(REL20_SRC).new $(REL20_SRC)
	@cp -r rtl tb $(REL20_SRC).new/
	@for patch in $(REL20_PATCHES); do \
	    patch -d $(REL20_SRC).new -p1 --forward --no-backup-if-mismatch --quiet < $$patch || exit 1; done
	@rsync -rc --delete --exclude /applied $(REL20_SRC).new/ $(REL20_SRC)/ && rm -rf $(REL20_SRC).new
	@touch $@
$(REL20_RTL_FILES): $(REL20_SRC)/applied ;

# The stages, in the flow's own make. It decides from the content of each stage's inputs what to redo.
rel20-force:

rel20-synth: $(REL20_SRC)/applied
	@$(REL20_MAKE) synth

rel20-place: $(REL20_SRC)/applied
	@$(REL20_MAKE) place

rel20-equiv: $(REL20_SRC)/applied
	@$(REL20_MAKE) ci-flow ci-equiv

rel20-final: $(REL20_FINAL_DEF)
$(REL20_FINAL_DEF) $(REL20_FINAL_NETLIST): $(REL20_SRC)/applied rel20-force
	@$(REL20_MAKE) final

rel20-gds: $(REL20_FINAL_GDS)
$(REL20_FINAL_GDS): $(REL20_FINAL_DEF) rel20-force
	@$(REL20_MAKE) gds

# Layout picture of the latest release
rel20-picture: $(REL20_FINAL_GDS)
	@$(REL20_MAKE) picture

# Own checks on the layout, its netlist, its scan chains and the patched RTL
own-checks-rel20: $(REL20_SRC)/applied
	@$(MAKE) --no-print-directory own-checks OWN_DIR=$(REL20_DIR)/own OWN_DEF=$(REL20_FINAL_DEF) \
	    OWN_NETLIST=$(REL20_FINAL_NETLIST) OWN_SPEF=$(REL20_FLOW)/final_CORNER.spef \
	    OWN_FLOORPLAN_DEF=$(REL20_RESULTS)/2_1_floorplan.def OWN_CHAINS=$(REL20_REPORTS)/scan_chains.txt \
	    OWN_OUTLINE_ARGS="--sizing-def $(FLOORPLAN_DEF)" \
	    OWN_XCHECK_RTL="$(REL20_RTL_FILES) $(sort $(wildcard rtl/sim/*.sv))" \
	    OWN_XCHECK_TB=$(REL20_SRC)/tb/xcheck/xcheck_tb.sv

endif
