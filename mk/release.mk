# Releases 2.0 and 2.1, each implemented again from its RTL on the outline, ports and pins of release 1.2
#
# Release 2.0 has the function of release 1.2, with the register files' ports and rarely loaded register groups
# clock-gated. Release 2.1 repairs two defects of 2.0: HIT_CAP held back hits older than the waiting miss, and
# noc_req_ready and the other port outputs kept their values for one edge after the reset was asserted.
#
# make rel20-src, rel21-src        the RTL and testbench of release 1.2 with the release's patches, in build/release_X_Y/src
# make rel20-final, rel21-final    every layout stage, from synthesis to the final DEF and netlist
# make rel20-gds, rel21-gds        the GDS
# make rel20-place, rel21-place    the stages through detailed placement; rel20-equiv and rel21-equiv add the
#                                  equivalence of the placed netlist
# make rel21-picture               doc/layout.png from the GDS of the latest release
# make own-checks-rel20, -rel21    the own checks on the release's layout, netlist, scan chains and RTL
#
# The stages are those of release 1.0 (the make rules, scripts and settings of the flow), run in a make of their
# own on the release's folders, so that each is redone only when its inputs' content changes and the folders of
# the other releases are never touched.

# Layout rules of one release: $(1) its variable prefix, $(2) its target prefix, $(3) its folder under build/,
# $(4) its patches in the order they apply
define release_rules
$(1)_DIR := $$(BUILD)/$(3)
$(1)_SRC := $$($(1)_DIR)/src
$(1)_PATCHES := $(4)
$(1)_RTL_FILES := $$($(1)_SRC)/rtl/sch_pkg.sv \
    $$(addprefix $$($(1)_SRC)/,$$(filter-out rtl/sch_pkg.sv,$$(sort $$(wildcard rtl/*.sv))))
$(1)_SYNTH_DIR := $$($(1)_DIR)/synth
$(1)_SYNTH := $$($(1)_SYNTH_DIR)/$$(TOP).v
$(1)_FLOW := $$($(1)_DIR)/flow
$(1)_RESULTS := $$($(1)_FLOW)/results
$(1)_REPORTS := $$($(1)_FLOW)/reports
$(1)_PLACED_DEF := $$($(1)_RESULTS)/3_2_place.def
$(1)_FINAL_DEF := $$($(1)_FLOW)/final.def
$(1)_FINAL_NETLIST := $$($(1)_FLOW)/final.v
$(1)_FINAL_GDS := $$($(1)_FLOW)/final.gds

# The flow's make, on the release's folders
$(1)_MAKE = $$(MAKE) --no-print-directory RELEASE_INNER=1 FLOW_DIR=$$($(1)_FLOW) SYNTH_DIR=$$($(1)_SYNTH_DIR) \
    RTL_FILES="$$($(1)_RTL_FILES)" EQUIV_DIR=$$($(1)_DIR)/equiv \
    EQUIV_REAL=$$(abspath $$(realpath $$(BUILD)))/$(3)/equiv

.PHONY: $(2)-src $(2)-synth $(2)-place $(2)-equiv $(2)-final $(2)-gds $(2)-force $(2)-picture own-checks-$(2)

# The flow's make reads this file too, and must not see these rules for its own targets.
ifndef RELEASE_INNER

# Patched copy, made as the ECOs' copies are (mk/eco.mk): afresh whenever a source or a patch changes, replacing
# only the files whose content differs
$(2)-src: $$($(1)_SRC)/applied
$$($(1)_SRC)/applied: $$(ECO_SOURCES) $$($(1)_PATCHES)
	@rm -rf $$($(1)_SRC).new && mkdir -p $$($(1)_SRC).new $$($(1)_SRC)
	@cp -r rtl tb $$($(1)_SRC).new/
	@for patch in $$($(1)_PATCHES); do \
	    patch -d $$($(1)_SRC).new -p1 --forward --no-backup-if-mismatch --quiet < $$$$patch || exit 1; done
	@rsync -rc --delete --exclude /applied $$($(1)_SRC).new/ $$($(1)_SRC)/ && rm -rf $$($(1)_SRC).new
	@touch $$@
$$($(1)_RTL_FILES): $$($(1)_SRC)/applied ;

# The stages, in the flow's own make. It decides from the content of each stage's inputs what to redo.
$(2)-force:

$(2)-synth: $$($(1)_SRC)/applied
	@$$($(1)_MAKE) synth

$(2)-place: $$($(1)_SRC)/applied
	@$$($(1)_MAKE) place

$(2)-equiv: $$($(1)_SRC)/applied
	@$$($(1)_MAKE) ci-flow ci-equiv

$(2)-final: $$($(1)_FINAL_DEF)
$$($(1)_FINAL_DEF) $$($(1)_FINAL_NETLIST): $$($(1)_SRC)/applied $(2)-force
	@$$($(1)_MAKE) final

$(2)-gds: $$($(1)_FINAL_GDS)
$$($(1)_FINAL_GDS): $$($(1)_FINAL_DEF) $(2)-force
	@$$($(1)_MAKE) gds

$(2)-picture: $$($(1)_FINAL_GDS)
	@$$($(1)_MAKE) picture

# Own checks on the layout, its netlist, its scan chains and the patched RTL
own-checks-$(2): $$($(1)_SRC)/applied
	@$$(MAKE) --no-print-directory own-checks OWN_DIR=$$($(1)_DIR)/own OWN_DEF=$$($(1)_FINAL_DEF) \
	    OWN_NETLIST=$$($(1)_FINAL_NETLIST) OWN_SPEF=$$($(1)_FLOW)/final_CORNER.spef \
	    OWN_FLOORPLAN_DEF=$$($(1)_RESULTS)/2_1_floorplan.def OWN_CHAINS=$$($(1)_REPORTS)/scan_chains.txt \
	    OWN_OUTLINE_ARGS="--sizing-def $$(FLOORPLAN_DEF)" \
	    OWN_XCHECK_RTL="$$($(1)_RTL_FILES) $$(sort $$(wildcard rtl/sim/*.sv))" \
	    OWN_XCHECK_TB=$$($(1)_SRC)/tb/xcheck/xcheck_tb.sv

endif
endef

$(eval $(call release_rules,REL20,rel20,release_2_0,$(ECO12_PATCHES) release/rtl_2_0.patch $(wildcard release/tb_2_0.patch)))
$(eval $(call release_rules,REL21,rel21,release_2_1,$(REL20_PATCHES) release/rtl_2_1.patch $(wildcard release/tb_2_1.patch)))
