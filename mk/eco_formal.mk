# Release 1.1: formal proofs of PIM_FORCED and its pulse on the patched RTL (eco/formal/)
#
# make eco-formal       every task of eco/formal/pim_forced.sby; fails unless each ends PASS
# make eco-formal-bad   each task on a copy of the patched RTL with one wrong edit,
#                       and each with a wrong property; fails unless each is refuted
#
# Each task runs on one CPU (taskset) with the time limit of the .sby file, the
# tasks side by side on CPUs taken in turn from ECO_FORMAL_CPUS. The wrong copies
# are made by eco/formal/bad_rtl.sh in build/eco_formal_bad/rtl and never committed.

ECO_FORMAL_DIR := $(ECO_DIR)/formal
ECO_FORMAL_BAD_DIR := $(BUILD)/eco_formal_bad
ECO_FORMAL_CPUS ?= 8 9 10 11

# COPY:TASK:VERDICT, COPY being patched (the patched RTL) or a copy made by bad_rtl.sh.
# The state 0xFFFF lies 65,535 pulses from reset, beyond any base case, so the
# wrong copy and the wrong property of saturate are refuted in the induction
# step only. Those runs end UNKNOWN and must show the failed assertion there.
ECO_FORMAL_PROOFS := patched:saturate:PASS patched:clear:PASS patched:count:PASS \
    patched:reset:PASS patched:read:PASS patched:window:PASS patched:ports:PASS \
    patched:cover:PASS
ECO_FORMAL_BAD := no_saturation:saturate:UNKNOWN clear_wins:clear:FAIL \
    double_step:count:FAIL no_reset:reset:FAIL read_high:read:FAIL \
    idle_counted:window:FAIL clear_address:ports:FAIL never_pulsed:cover:FAIL \
    patched:saturate_wrong:UNKNOWN patched:clear_wrong:FAIL patched:count_wrong:FAIL \
    patched:reset_wrong:FAIL patched:read_wrong:FAIL patched:window_wrong:FAIL \
    patched:ports_wrong:FAIL patched:cover_wrong:FAIL

.PHONY: eco-formal eco-formal-bad

# $(1): the list of COPY:TASK:VERDICT, $(2): the output directory
define eco_formal_run
	@mkdir -p $(2)
	@cpus=($(ECO_FORMAL_CPUS)); i=0; start=$$(date +%s); \
	for run in $(1); do \
	  IFS=: read -r copy task expected <<< "$$run"; cpu=$${cpus[$$((i % $${#cpus[@]}))]}; i=$$((i + 1)); \
	  rtl=$(ECO_FORMAL_BAD_DIR)/rtl/$$copy; [ $$copy = patched ] && rtl=$(ECO_SRC)/rtl; \
	  rm -rf $(2)/$${copy}_$$task; \
	  ( t0=$$(date +%s); \
	    ECO_FORMAL_RTL=$$rtl taskset -c $$cpu sby -f eco/formal/pim_forced.sby -d $(2)/$${copy}_$$task $$task \
	      > $(2)/$${copy}_$$task.log 2>&1; \
	    echo $$(( $$(date +%s) - t0 )) > $(2)/$${copy}_$$task.seconds ) & \
	done; wait; \
	failed=0; \
	for run in $(1); do \
	  IFS=: read -r copy task expected <<< "$$run"; dir=$(2)/$${copy}_$$task; \
	  verdict=$$(cut -d' ' -f1 $$dir/status 2>/dev/null || echo ERROR); \
	  if [ "$$verdict" = UNKNOWN ] && ! grep -q 'engine_0.induction: .*Assert failed' $$dir/logfile.txt; then \
	    verdict=UNDECIDED; fi; \
	  [ "$$verdict" = "$$expected" ] || failed=1; \
	  printf '%-30s %-9s %4s s  %s\n' $$copy:$$task $$verdict $$(cat $$dir.seconds) \
	    "$$(grep -h -o -E '(Assert failed|Unreached cover statement|summary: successful).*' $$dir/logfile.txt | sort -u | tr '\n' ';')"; \
	done; \
	printf '%-30s %14s\n' total "$$(( $$(date +%s) - start )) s"; \
	exit $$failed
endef

eco-formal: $(ECO_SRC)/applied
	@rm -rf $(ECO_FORMAL_DIR)
	$(call eco_formal_run,$(ECO_FORMAL_PROOFS),$(ECO_FORMAL_DIR))

eco-formal-bad: $(ECO_SRC)/applied
	@rm -rf $(ECO_FORMAL_BAD_DIR)
	@bash eco/formal/bad_rtl.sh $(ECO_SRC)/rtl $(ECO_FORMAL_BAD_DIR)/rtl
	$(call eco_formal_run,$(ECO_FORMAL_BAD),$(ECO_FORMAL_BAD_DIR))
