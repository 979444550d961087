# Release 1.1: the PIM_FORCED register as a functional ECO on the release 1.0 layout
#
# make eco-src      the RTL and testbench of 1.0 with the patches of eco/ applied, in build/eco/src

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)
ECO_SOURCES := $(sort $(wildcard rtl/*.sv rtl/sim/*.sv tb/*.sv tb/*.svh tb/*.txt tb/*/*.sv))
ECO_RTL_FILES := $(ECO_SRC)/rtl/sch_pkg.sv \
    $(addprefix $(ECO_SRC)/,$(filter-out rtl/sch_pkg.sv,$(sort $(wildcard rtl/*.sv))))

.PHONY: eco-src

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
