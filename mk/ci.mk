# Landing checks, run by .ci/run, on the release under development, 2.1
#
# The bench checks run on ten CPUs. Beside them, one after another on the other five, run the reference model's
# tests, the proofs, the flow through detailed placement with its equivalence check, the early sign-off and the
# floorplan check. The bench checks of releases 1.0 to 2.0, whose RTL is frozen and whose testbench is locked, run
# in make signoff with SIGNOFF_RELEASES (test-bench, test-bench-eco, test-bench-eco12 and test-bench-rel20 run them
# alone).

SIGNOFF_CONFIG := signoff/$(TOP).toml
CI_CORES ?= 10
CI_BENCH_CPUS ?= 0-9
CI_SIDE_CPUS ?= 10-14
CI_SIDE_LIST ?= 10 11 12 13 14
CI_QUARTER_CORES ?= 3

.PHONY: test test-side test-bench-rel21 test-early-rel21 test-floorplan-rel21 test-benches test-bench test-bench-eco \
    test-bench-eco12 test-bench-rel20 test-early test-floorplan

test: rel21-src
	$(MAKE) --no-print-directory -j 2 test-bench-rel21 test-side

test-side:
	$(MAKE) --no-print-directory -j 1 model-test formal eco-formal rel21-formal test-early-rel21 test-floorplan-rel21 \
	    FLOW_CPUS=$(CI_SIDE_CPUS) FORMAL_CPUS="$(wordlist 1,3,$(CI_SIDE_LIST))" \
	    ECO_FORMAL_CPUS="$(wordlist 1,4,$(CI_SIDE_LIST))" REL21_FORMAL_CPUS="$(CI_SIDE_LIST)"

# Lock, design rules, every bench run on the RTL, mutants, and coverage of release 2.1
test-bench-rel21: rel21-src
	taskset -c $(CI_BENCH_CPUS) signoff run signoff/$(TOP)_2_1.toml -j $(CI_CORES) \
	    --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/bench_rel21

# Constraints and taps on the placed layout of release 2.1, after the flow's own checks and the equivalence check
test-early-rel21: rel21-equiv
	taskset -c $(CI_SIDE_CPUS) signoff run signoff/$(TOP)_2_1.toml -j 4 --early $(REL21_PLACED_DEF) \
	    --out $(BUILD)/signoff/early_rel21

# Floorplan and scan targets on the placed layout of release 2.1, whose outline release 1.0 sized
test-floorplan-rel21: rel21-place floorplan
	python3 scripts/check_floorplan.py --def $(REL21_PLACED_DEF) --settings flow/settings.tcl --sizing-def $(FLOORPLAN_DEF)

# The bench checks of the four earlier releases side by side, each on a quarter of the cores
test-benches: eco-src eco12-src rel20-src
	$(MAKE) --no-print-directory -j 4 test-bench test-bench-eco test-bench-eco12 test-bench-rel20 CI_CORES=$(CI_QUARTER_CORES)

test-bench:
	signoff run $(SIGNOFF_CONFIG) -j $(CI_CORES) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/bench

test-bench-eco: eco-src
	signoff run signoff/$(TOP)_eco.toml -j $(CI_CORES) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/bench_eco

test-bench-eco12: eco12-src
	signoff run signoff/$(TOP)_1_2.toml -j $(CI_CORES) --only lock,design,bench,mutants,coverage \
	    --out $(BUILD)/signoff/bench_eco12

test-bench-rel20: rel20-src
	signoff run signoff/$(TOP)_2_0.toml -j $(CI_CORES) --only lock,design,bench,mutants,coverage \
	    --out $(BUILD)/signoff/bench_rel20

# Constraints and taps, and floorplan and scan targets, on the placed layout of release 1.0
test-early: ci-flow
	signoff run $(SIGNOFF_CONFIG) -j $(CI_CORES) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

test-floorplan: ci-flow
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --settings flow/settings.tcl

# Further draws of the mutant check, outside CI: one run per seed, each in its own folder, side by side
MUTANT_SEEDS ?= 2 3 4
MUTANT_DRAW_CORES ?= 4
MUTANT_DRAW_CONFIG ?= $(SIGNOFF_CONFIG)
MUTANT_DRAW_NAME ?= $(TOP)

.PHONY: mutant-draws
mutant-draws: $(if $(findstring _eco,$(MUTANT_DRAW_CONFIG)),eco-src) $(if $(findstring _1_2,$(MUTANT_DRAW_CONFIG)),eco12-src) \
    $(if $(findstring _2_0,$(MUTANT_DRAW_CONFIG)),rel20-src) $(if $(findstring _2_1,$(MUTANT_DRAW_CONFIG)),rel21-src)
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
