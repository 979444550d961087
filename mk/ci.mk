# Landing checks, run by .ci/run

SIGNOFF_CONFIG := signoff/$(TOP).toml
CI_CORES ?= 8
CI_THIRD_CORES ?= 5

.PHONY: test test-benches test-bench test-bench-eco test-bench-eco12 test-early test-floorplan

test: test-benches model-test formal eco-formal eco12-formal ci-flow ci-equiv test-early test-floorplan

# The bench checks of the three releases run side by side, each on a third of the cores, since mutants take most
# of CI's time.
test-benches: eco-src eco12-src
	$(MAKE) --no-print-directory -j 3 test-bench test-bench-eco test-bench-eco12 CI_CORES=$(CI_THIRD_CORES)

# Lock, design rules, every bench run on the RTL, mutants, and coverage since the RTL freeze
test-bench:
	signoff run $(SIGNOFF_CONFIG) -j $(CI_CORES) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/bench

# The same checks of release 1.1, on the patched RTL and testbench
test-bench-eco: eco-src
	signoff run signoff/$(TOP)_eco.toml -j $(CI_CORES) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/bench_eco

# The same checks of release 1.2
test-bench-eco12: eco12-src
	signoff run signoff/$(TOP)_1_2.toml -j $(CI_CORES) --only lock,design,bench,mutants,coverage \
	    --out $(BUILD)/signoff/bench_eco12

# Constraints and taps on the placed layout
test-early: ci-flow
	signoff run $(SIGNOFF_CONFIG) -j $(CI_CORES) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

# Floorplan and scan targets on the placed layout
test-floorplan: ci-flow
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --settings flow/settings.tcl

# Further draws of the mutant check, outside CI: one run per seed, each in its own folder, side by side
MUTANT_SEEDS ?= 2 3 4
MUTANT_DRAW_CORES ?= 4
MUTANT_DRAW_CONFIG ?= $(SIGNOFF_CONFIG)
MUTANT_DRAW_NAME ?= $(TOP)

.PHONY: mutant-draws
mutant-draws: $(if $(findstring _eco,$(MUTANT_DRAW_CONFIG)),eco-src) $(if $(findstring _1_2,$(MUTANT_DRAW_CONFIG)),eco12-src)
	@failed=0; for seed in $(MUTANT_SEEDS); do \
	  signoff run $(MUTANT_DRAW_CONFIG) -j $(MUTANT_DRAW_CORES) --only mutants --seed $$seed \
	    --out $(BUILD)/signoff/mutants_$(MUTANT_DRAW_NAME)_seed$$seed > $(BUILD)/signoff/mutants_$(MUTANT_DRAW_NAME)_seed$$seed.log 2>&1 & \
	done; wait; \
	for seed in $(MUTANT_SEEDS); do \
	  log=$(BUILD)/signoff/mutants_$(MUTANT_DRAW_NAME)_seed$$seed.log; \
	  line=$$(grep -E '^ *(PASS|FAIL) +mutants' $$log); \
	  [ -n "$$line" ] || line="FAIL  mutants: no verdict in $$log"; \
	  echo "seed $$seed: $$line"; \
	  case "$$line" in *PASS*) ;; *) failed=1;; esac; \
	done; exit $$failed
