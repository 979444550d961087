# Landing checks, run by .ci/run

SIGNOFF_CONFIG := signoff/$(TOP).toml
CI_CORES ?= 8

.PHONY: test test-bench test-early test-floorplan

test: test-bench model-test formal ci-flow ci-equiv test-early test-floorplan

# Lock, design rules, every bench run on the RTL, mutants, and coverage since the RTL freeze
test-bench:
	signoff run $(SIGNOFF_CONFIG) -j $(CI_CORES) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/bench

# Constraints and taps on the placed layout
test-early: ci-flow
	signoff run $(SIGNOFF_CONFIG) -j $(CI_CORES) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

# Floorplan and scan targets on the placed layout
test-floorplan: ci-flow
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --settings flow/settings.tcl
