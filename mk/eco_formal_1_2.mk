# Release 1.2: proofs of the PIM window's start rules (eco/formal/window_rules.sby)
#
# make eco12-formal       the proofs on the release 1.2 RTL; fails unless each ends PASS
# make eco12-formal-bad   the rules on the release 1.1 RTL and the wrong rules on 1.2;
#                         fails unless each is refuted by the rule named with it
#
# The RTL copies are those of mk/eco.mk, ECO12_SRC (release 1.2) and ECO_SRC
# (release 1.1). Each task runs on one CPU (taskset) with the time limit of the
# .sby file, one task per CPU at a time.

ECO12_FORMAL_DIR := $(BUILD)/eco12_formal
ECO12_FORMAL_BAD_DIR := $(BUILD)/eco12_formal_bad
ECO12_FORMAL_CPUS ?= 8 9 10 11 12

# RELEASE:TASK:VERDICT[:RULES], RULES being the labels of the assertions that
# may fail, joined by commas. The runs of release 1.1 must fail by the defect
# that release 1.2 fixes: T_RFC at ACTAB, and the column spacing or a
# turnaround at the first MAC or PWR.
ECO12_FORMAL_PROOFS := 1.2:precharge:PASS 1.2:refresh_high:PASS 1.2:refresh_low:PASS 1.2:spacing:PASS \
    1.2:columns:PASS
ECO12_FORMAL_BAD := 1.1:activate_1_1:FAIL:rfc_kept 1.1:columns_1_1:FAIL:ccd_l_kept,ccd_s_kept,wtr_kept,rtw_kept \
    1.2:activate_wrong:FAIL:rfc_kept 1.2:columns_wrong:FAIL:ccd_l_kept

.PHONY: eco12-formal eco12-formal-bad

# $(1): the list of RELEASE:TASK:VERDICT[:RULES], $(2): the output directory
define eco12_formal_run
	@mkdir -p $(2)
	@cpus=($(ECO12_FORMAL_CPUS)); i=0; start=$$(date +%s); \
	for run in $(1); do \
	  IFS=: read -r release task expected rules <<< "$$run"; cpu=$${cpus[$$((i % $${#cpus[@]}))]}; i=$$((i + 1)); \
	  rtl=$(ECO12_SRC)/rtl; [ $$release = 1.1 ] && rtl=$(ECO_SRC)/rtl; \
	  rm -rf $(2)/$$task; \
	  ( t0=$$(date +%s); \
	    WINDOW_RULES_RTL=$$rtl taskset -c $$cpu sby -f eco/formal/window_rules.sby -d $(2)/$$task $$task \
	      > $(2)/$$task.log 2>&1; \
	    echo $$(( $$(date +%s) - t0 )) > $(2)/$$task.seconds ) & \
	  [ $$((i % $${#cpus[@]})) -ne 0 ] || wait; \
	done; wait; \
	failed=0; \
	for run in $(1); do \
	  IFS=: read -r release task expected rules <<< "$$run"; dir=$(2)/$$task; \
	  verdict=$$(cut -d' ' -f1 $$dir/status 2>/dev/null || echo ERROR); \
	  failing=$$(grep -h -o -E 'Assert failed in window_rules_props: [^ ]+' $$dir/logfile.txt 2>/dev/null \
	    | sed 's/.*: //' | sort -u | tr '\n' ' '); \
	  if [ "$$verdict" = FAIL ] && ! grep -q -w -E "$${rules//,/|}" <<< "$$failing"; then verdict=FAIL_OTHER; fi; \
	  [ "$$verdict" = "$$expected" ] || failed=1; \
	  printf '%-8s %-16s %-14s %5s s  %s\n' $$release $$task $$verdict "$$(cat $$dir.seconds 2>/dev/null)" "$$failing"; \
	done; \
	printf '%-40s %7s\n' total "$$(( $$(date +%s) - start )) s"; \
	exit $$failed
endef

eco12-formal: $(ECO12_SRC)/applied
	@rm -rf $(ECO12_FORMAL_DIR)
	$(call eco12_formal_run,$(ECO12_FORMAL_PROOFS),$(ECO12_FORMAL_DIR))

eco12-formal-bad: $(ECO12_SRC)/applied $(ECO_SRC)/applied
	@rm -rf $(ECO12_FORMAL_BAD_DIR)
	$(call eco12_formal_run,$(ECO12_FORMAL_BAD),$(ECO12_FORMAL_BAD_DIR))
