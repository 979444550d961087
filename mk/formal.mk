# Formal proofs of the mutants that no legal stimulus shows (formal/)
#
# make formal       every proof, from a clean build/formal; fails unless each ends PASS
# make formal-bad   every proof's bad input; fails unless each ends FAIL
#
# Each proof is one SymbiYosys task, run on one CPU (taskset) with the time
# limit of its .sby file. The proofs run side by side, on CPUs taken in turn from
# FORMAL_CPUS. Mutated copies of RTL units are made in build/formal/mutants
# by formal/mutate.py and never committed.

FORMAL_DIR := $(BUILD)/formal
FORMAL_CPUS ?= 8 9 10

# NAME:TASK, NAME being formal/NAME.sby
FORMAL_PROOFS := refresh_drain:prove queue_19:prove pchan_94:prove
FORMAL_BAD := refresh_drain:broken queue_19:bad queue_19:outputs pchan_94:bad pchan_94:outputs
FORMAL_MUTANTS := sch_queue_19=19 sch_queue_19_noclear=19_noclear sch_pchan_94=94

.PHONY: formal formal-bad formal-mutants

formal-mutants:
	@mkdir -p $(FORMAL_DIR)/mutants
	@set -e; for pair in $(FORMAL_MUTANTS); do \
	  python3 formal/mutate.py $${pair#*=} $(FORMAL_DIR)/mutants/$${pair%%=*}.sv; \
	done

# $(1): the list of NAME:TASK, $(2): the verdict each must give
define formal_run
	@cpus=($(FORMAL_CPUS)); i=0; start=$$(date +%s); \
	for run in $(1); do \
	  name=$${run%%:*}; task=$${run#*:}; cpu=$${cpus[$$((i % $${#cpus[@]}))]}; i=$$((i + 1)); \
	  rm -rf $(FORMAL_DIR)/$${name}_$$task; \
	  ( t0=$$(date +%s); \
	    taskset -c $$cpu sby -f formal/$$name.sby -d $(FORMAL_DIR)/$${name}_$$task $$task \
	      > $(FORMAL_DIR)/$${name}_$$task.log 2>&1; \
	    echo $$(( $$(date +%s) - t0 )) > $(FORMAL_DIR)/$${name}_$$task.seconds ) & \
	done; wait; \
	failed=0; \
	for run in $(1); do \
	  name=$${run%%:*}; task=$${run#*:}; dir=$(FORMAL_DIR)/$${name}_$$task; \
	  verdict=$$(cut -d' ' -f1 $$dir/status 2>/dev/null || echo ERROR); \
	  [ "$$verdict" = $(2) ] || failed=1; \
	  printf '%-22s %-7s %4s s  %s\n' $${name}:$$task $$verdict $$(cat $$dir.seconds) \
	    "$$(grep -h -E 'summary: (engine_0|successful|  failed)' $$dir/logfile.txt | sed 's/^.*summary: //' | tr '\n' ';' )"; \
	done; \
	printf '%-22s %12s\n' total "$$(( $$(date +%s) - start )) s"; \
	exit $$failed
endef

formal:
	@rm -rf $(FORMAL_DIR)
	@$(MAKE) --no-print-directory formal-mutants
	$(call formal_run,$(FORMAL_PROOFS),PASS)

formal-bad: formal-mutants
	$(call formal_run,$(FORMAL_BAD),FAIL)
