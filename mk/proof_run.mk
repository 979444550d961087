# Runs of SymbiYosys tasks against the verdict each must give (eco-formal, eco12-formal, rel20-formal and their
# -bad runs)

# $(1): the .sby file, which reads its RTL folder from FORMAL_RTL
# $(2): the RTL folders, as LABEL=FOLDER
# $(3): the runs, as LABEL:TASK:VERDICT[:RULES]
# $(4): the output folder
# $(5): the CPUs
#
# Each CPU runs its share of the list in turn, so that no two tasks ever share one. RULES are the labels of the
# assertions that may fail, joined by commas. A FAIL by another assertion is reported as FAIL_OTHER, and an
# UNKNOWN counts only where the induction step failed an assertion, otherwise it is UNDECIDED.
define proof_run
	@mkdir -p $(4)
	@declare -A rtl; for pair in $(2); do rtl[$${pair%%=*}]=$${pair#*=}; done; \
	runs=($(3)); cpus=($(5)); start=$$(date +%s); \
	for slot in $${!cpus[@]}; do \
	  ( for ((i = slot; i < $${#runs[@]}; i += $${#cpus[@]})); do \
	      IFS=: read -r label task expected rules <<< "$${runs[$$i]}"; dir=$(4)/$${label}_$$task; \
	      rm -rf $$dir; t0=$$(date +%s); \
	      if [ -n "$${rtl[$$label]}" ]; then \
	        FORMAL_RTL=$${rtl[$$label]} taskset -c $${cpus[$$slot]} sby -f $(1) -d $$dir $$task > $$dir.log 2>&1; \
	      else \
	        echo "no RTL folder for $$label" > $$dir.log; \
	      fi; \
	      echo $$(( $$(date +%s) - t0 )) > $$dir.seconds; \
	    done ) & \
	done; wait; \
	failed=0; \
	for run in $${runs[@]}; do \
	  IFS=: read -r label task expected rules <<< "$$run"; dir=$(4)/$${label}_$$task; \
	  verdict=$$(cut -d' ' -f1 $$dir/status 2>/dev/null || echo ERROR); \
	  failing=$$(grep -h -o -E '(Assert failed in|Unreached cover statement at) [^:]+: [^ ]+' $$dir/logfile.txt \
	    2>/dev/null | sed 's/.*: //' | sort -u | tr '\n' ' '); \
	  if [ "$$verdict" = UNKNOWN ] && ! grep -q 'engine_0.induction: .*Assert failed' $$dir/logfile.txt; then \
	    verdict=UNDECIDED; \
	  fi; \
	  if [ "$$verdict" = FAIL ] && [ -n "$$rules" ] && ! grep -q -w -E "$${rules//,/|}" <<< "$$failing"; then \
	    verdict=FAIL_OTHER; \
	  fi; \
	  [ "$$verdict" = "$$expected" ] || failed=1; \
	  printf '%-14s %-18s %-10s %5s s  %s\n' $$label $$task $$verdict "$$(cat $$dir.seconds 2>/dev/null)" "$$failing"; \
	done; \
	printf '%-44s %7s\n' total "$$(( $$(date +%s) - start )) s"; \
	exit $$failed
endef
