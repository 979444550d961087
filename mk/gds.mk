# Repeat of the GDS merge on one final DEF
#
# make gds-repeat RELEASE=1.0    two merges of release 1.0's final DEF (build/flow), compared byte for byte,
#                                and the first against the GDS beside the DEF, record by record and by XOR
# make gds-repeat RELEASE=1.1    the same on release 1.1 (build/eco/flow)
# make gds-xor-bad RELEASE=1.0   the record and XOR checks on copies of that GDS with one wire or one pin
#                                label moved, where both must fail
#
# Without RELEASE both take the views' default release. Neither target starts the flow, and both read whatever
# final DEF and GDS the folder holds.

# RELEASE is read when a recipe runs, after the views have set its default.
GDS_LAYOUT_DIR_1.0 := $(BUILD)/flow
GDS_LAYOUT_DIR_1.1 := $(BUILD)/eco/flow
GDS_LAYOUT_DIR_1.2 := $(BUILD)/eco_1_2/flow
GDS_LAYOUT_DIR = $(GDS_LAYOUT_DIR_$(RELEASE))
GDS_REPEAT_DIR = $(BUILD)/gds_repeat/$(RELEASE)
GDS_CPUS ?= 13
GDS_PIN := taskset -c $(GDS_CPUS)

.PHONY: gds-repeat gds-xor-bad

gds-repeat:
	@test -n "$(GDS_LAYOUT_DIR)" || { echo "FAIL  gds repeat: no layout folder for release $(RELEASE)"; false; }
	@test -f $(GDS_LAYOUT_DIR)/final.def && test -f $(GDS_LAYOUT_DIR)/final.gds \
	    || { echo "FAIL  gds repeat: no final.def and final.gds in $(GDS_LAYOUT_DIR)"; false; }
	@rm -rf $(GDS_REPEAT_DIR) && mkdir -p $(GDS_REPEAT_DIR)
	@for run in 1 2; do \
	    FLOW_HOME=$(FLOW_HOME) $(GDS_PIN) python3 flow/merge_gds.py --def $(GDS_LAYOUT_DIR)/final.def \
	        --settings flow/settings.tcl --out $(GDS_REPEAT_DIR)/merge$$run.gds > $(GDS_REPEAT_DIR)/merge$$run.log 2>&1 \
	    || { tail -20 $(GDS_REPEAT_DIR)/merge$$run.log; exit 1; }; done
	@sha256sum $(GDS_LAYOUT_DIR)/final.def $(GDS_LAYOUT_DIR)/final.gds $(GDS_REPEAT_DIR)/merge*.gds \
	    | tee $(GDS_REPEAT_DIR)/sha256.txt
	@cmp $(GDS_REPEAT_DIR)/merge1.gds $(GDS_REPEAT_DIR)/merge2.gds \
	    && echo "PASS  gds repeat: two merges of $(GDS_LAYOUT_DIR)/final.def give the same bytes" \
	    || { echo "FAIL  gds repeat: two merges of $(GDS_LAYOUT_DIR)/final.def differ"; false; }
	@$(GDS_PIN) python3 scripts/gds_records.py $(GDS_LAYOUT_DIR)/final.gds $(GDS_REPEAT_DIR)/merge1.gds \
	    --ignore BGNLIB,BGNSTR | tee $(GDS_REPEAT_DIR)/records.txt; test $${PIPESTATUS[0]} = 0
	@$(GDS_PIN) python3 scripts/gds_xor.py $(GDS_LAYOUT_DIR)/final.gds $(GDS_REPEAT_DIR)/merge1.gds \
	    > $(GDS_REPEAT_DIR)/xor.txt; status=$$?; tail -1 $(GDS_REPEAT_DIR)/xor.txt; test $$status = 0

# Each bad input moves one element of the top cell 36 nm east and keeps every other byte: the first M3 wire
# (30/0), and then the first M3 pin label (30/2), which only the XOR's text comparison can see.
GDS_BAD_LAYERS := 30/0 30/2

gds-xor-bad:
	@test -n "$(GDS_LAYOUT_DIR)" || { echo "FAIL  gds xor bad input: no layout folder for release $(RELEASE)"; false; }
	@test -f $(GDS_LAYOUT_DIR)/final.gds || { echo "FAIL  gds xor bad input: no $(GDS_LAYOUT_DIR)/final.gds"; false; }
	@mkdir -p $(GDS_REPEAT_DIR)
	@for layer in $(GDS_BAD_LAYERS); do \
	    moved=$(GDS_REPEAT_DIR)/moved_$${layer/\//_}; \
	    $(GDS_PIN) python3 scripts/gds_move_shape.py $(GDS_LAYOUT_DIR)/final.gds $$moved.gds --layer $$layer || exit 1; \
	    $(GDS_PIN) python3 scripts/gds_records.py $(GDS_LAYOUT_DIR)/final.gds $$moved.gds --ignore BGNLIB,BGNSTR \
	        > $${moved}_records.txt; status=$$?; tail -1 $${moved}_records.txt; \
	    test $$status = 1 || { echo "FAIL  gds xor bad input: the record check gave $$status on $$layer, not 1"; exit 1; }; \
	    $(GDS_PIN) python3 scripts/gds_xor.py $(GDS_LAYOUT_DIR)/final.gds $$moved.gds > $${moved}_xor.txt; status=$$?; \
	    tail -1 $${moved}_xor.txt; \
	    test $$status = 1 || { echo "FAIL  gds xor bad input: the XOR gave $$status on $$layer, not 1"; exit 1; }; \
	    rm $$moved.gds; \
	done
	@echo "PASS  gds xor bad input: both checks fail on each moved element"
