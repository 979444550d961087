# Formal proofs of the mutants that no legal stimulus shows (formal/)
#
# make formal             the proofs of the default draw's survivors, from a clean build/formal
# make formal-bad         their bad inputs; fails unless each ends FAIL
# make formal-draws       the proofs of survivors of the draws of seeds 2 to 4, with the pin-cone check
# make formal-draws-bad   their bad inputs, and the pin-cone check with the scan pins free
# make formal-draws-1-2   the proofs of survivors on the release 1.2 RTL, with the pin-cone check on
#                         that RTL: four of the draws on release 1.0, and those of the draws on
#                         release 1.2 whose proofs ran on units that release 1.2 patched
# make formal-draws-1-2-bad   their bad inputs
#
# Each proof is one SymbiYosys task, run on one CPU (taskset) with the time
# limit of its .sby file. The proofs run side by side, on CPUs taken in turn from
# FORMAL_CPUS, one per CPU at a time. Mutated copies of RTL units are made in
# build/formal/mutants by formal/mutate.py and never committed. The sram_edge
# and pchan_s* miters rely on the pin-cone check of the register files and clock
# gates (formal/pin_cones.py). The draws' proofs run outside CI, as the draws do.

FORMAL_DIR := $(BUILD)/formal
FORMAL_CPUS ?= 8 9 10

# NAME:TASK, NAME being formal/NAME.sby
FORMAL_PROOFS := refresh_drain:prove queue_19:prove pchan_94:prove
FORMAL_BAD := refresh_drain:broken queue_19:bad queue_19:outputs pchan_94:bad pchan_94:outputs
FORMAL_DRAW_PROOFS := reset_sync_s3_11:prove pchan_s2_7:prove pchan_s3_105:prove sram_edge:payload \
  sram_edge:descriptor
FORMAL_DRAW_BAD := reset_sync_s3_11:bad pchan_s2_7:bad pchan_s2_7:outputs pchan_s3_105:outputs \
  sram_edge:payload_bad sram_edge:descriptor_bad
FORMAL_MUTANTS := sch_queue_19=19 sch_queue_19_noclear=19_noclear sch_pchan_94=94 \
  sch_reset_sync_s3_11=s3_11 sch_pchan_s2_7=s2_7 sch_pchan_s2_7_visible=s2_7_visible \
  sch_pchan_s3_105=s3_105 sch_sram_32x46_s3_13=s3_13 sch_sram_128x64_s4_15=s4_15

# Release 1.2: the mutated copies are made from the patched RTL in $(ECO12_SRC). The longest
# proofs come first, so that each batch of three ends about together.
FORMAL12_PROOFS := pchan_gate_1_2:s3_105 pchan_timer_1_2:default_94 pchan_gate_1_2:s2_7 \
  pchan_timer_1_2:s2_24 pchan_timer_1_2:s2_107 pchan_timer_1_2:s3_25 region_flight:prove \
  refresh_drain_1_2:prove csr_port_rdata:prove refresh_lag:prove
FORMAL12_BAD := pchan_timer_1_2:s2_24_bad pchan_timer_1_2:s2_107_bad pchan_timer_1_2:s3_25_bad \
  pchan_timer_1_2:s2_24_outputs pchan_timer_1_2:s2_107_outputs region_flight:bad \
  pchan_timer_1_2:default_94_bad pchan_timer_1_2:default_94_outputs pchan_gate_1_2:s2_7_bad \
  pchan_gate_1_2:s2_7_outputs pchan_gate_1_2:s3_105_outputs refresh_drain_1_2:broken csr_port_rdata:bad \
  refresh_lag:block refresh_lag:reach
FORMAL12_MUTANTS := sch_pchan_s2_24=s2_24 sch_pchan_s2_107=s2_107 sch_pchan_s3_25=s3_25 \
  sch_pchan_94_1_2=94 sch_pchan_s2_7_1_2=s2_7 sch_pchan_s2_7_visible_1_2=s2_7_visible \
  sch_pchan_s3_105_1_2=s3_105 sch_csr_port_s4_13=s4_13

.PHONY: formal formal-bad formal-draws formal-draws-bad formal-mutants formal-cones formal-cones-bad \
  formal-mutants-1-2 formal-cones-1-2 formal-draws-1-2 formal-draws-1-2-bad

formal-mutants:
	@mkdir -p $(FORMAL_DIR)/mutants
	@set -e; for pair in $(FORMAL_MUTANTS); do \
	  python3 formal/mutate.py $${pair#*=} $(FORMAL_DIR)/mutants/$${pair%%=*}.sv; \
	done

formal-mutants-1-2: $(ECO12_SRC)/applied
	@mkdir -p $(FORMAL_DIR)/mutants
	@set -e; for pair in $(FORMAL12_MUTANTS); do \
	  python3 formal/mutate.py $${pair#*=} $(FORMAL_DIR)/mutants/$${pair%%=*}.sv --root $(ECO12_SRC); \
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
	  [ $$((i % $${#cpus[@]})) -ne 0 ] || wait; \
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

# Pin cones, in functional use and with the scan pins free (the bad input).
# pin_cones.py exits with 3 on a cone that breaks its rule.
CONE_SOURCES := rtl/sch_pkg.sv $(filter-out rtl/sch_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
  formal/macro_boxes.sv formal/cone_top.sv

CONE_SCRIPT := hierarchy -top cone_top; proc; flatten; memory_map; opt -fast

CONE12_SOURCES := $(ECO12_RTL_FILES) formal/macro_boxes.sv formal/cone_top.sv

# $(1): name, $(2): read_slang options, $(3): sources if not those of rtl/
define cone_netlist
	@mkdir -p $(FORMAL_DIR)
	taskset -c $(firstword $(FORMAL_CPUS)) yosys -q -l $(FORMAL_DIR)/$(1).log \
	  -p 'read_slang --top cone_top $(2) $(or $(3),$(CONE_SOURCES)); $(CONE_SCRIPT); write_json $(FORMAL_DIR)/$(1).json'
endef

formal-cones:
	$(call cone_netlist,cones,)
	python3 formal/pin_cones.py $(FORMAL_DIR)/cones.json > $(FORMAL_DIR)/cones.txt
	@tail -1 $(FORMAL_DIR)/cones.txt

formal-cones-1-2: $(ECO12_SRC)/applied
	$(call cone_netlist,cones_1_2,,$(CONE12_SOURCES))
	python3 formal/pin_cones.py $(FORMAL_DIR)/cones_1_2.json > $(FORMAL_DIR)/cones_1_2.txt
	@tail -1 $(FORMAL_DIR)/cones_1_2.txt

formal-cones-bad:
	$(call cone_netlist,cones_scan_free,-D SCAN_FREE)
	@rc=0; python3 formal/pin_cones.py $(FORMAL_DIR)/cones_scan_free.json > $(FORMAL_DIR)/cones_scan_free.txt || rc=$$?; \
	tail -1 $(FORMAL_DIR)/cones_scan_free.txt; [ $$rc -eq 3 ]

formal:
	@rm -rf $(FORMAL_DIR)
	@$(MAKE) --no-print-directory formal-mutants
	$(call formal_run,$(FORMAL_PROOFS),PASS)

formal-bad: formal-mutants
	$(call formal_run,$(FORMAL_BAD),FAIL)

formal-draws: formal-mutants formal-cones
	$(call formal_run,$(FORMAL_DRAW_PROOFS),PASS)

formal-draws-bad: formal-mutants formal-cones-bad
	$(call formal_run,$(FORMAL_DRAW_BAD),FAIL)

formal-draws-1-2: formal-mutants-1-2 formal-cones-1-2
	$(call formal_run,$(FORMAL12_PROOFS),PASS)

formal-draws-1-2-bad: formal-mutants-1-2
	$(call formal_run,$(FORMAL12_BAD),FAIL)
