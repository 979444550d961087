# Testbench runs in Verilator, as the sign-off command builds them, and in Poppy
#
# make sim            every run of tb/runs.txt
# make sim-NAME       one run, NAME being the test and seed (random-2, workload)
# make sim-poppy      every run in Poppy, four-state

SIM_DIR := $(BUILD)/tb
SIM_RTL := rtl/sch_pkg.sv $(filter-out rtl/sch_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard rtl/sim/*.sv))
SIM_TB := tb/sch_tb_pkg.sv tb/sch_tb_request_driver.sv tb/sch_tb_csr_driver.sv tb/sch_tb_monitor.sv \
	tb/sch_tb_tests.sv tb/sch_tb.sv
SIM_PERIOD_NS := 1.1111
SIM_BIN := $(SIM_DIR)/verilator/sch_tb
SIM_RUNS := tb/runs.txt

# A run passes when its last line, before the simulator's closing report and
# leaving out figures, is BENCH PASS
define sim_verdict
$$(grep -q -E '^%(Error|Fatal)|BENCH FAIL' $(1) && echo FAIL || \
	{ [ "$$(grep -v -E '^- |^FIGURE ' $(1) | tail -n 1)" = "BENCH PASS" ] && echo PASS || echo FAIL; })
endef

# A run's name is its test, then its seed: "+test=random +seed=2" is random-2
define sim_name
$$(echo "$(1)" | sed -E 's/\+test=//; s/ *\+seed=/-/; s/ *\+/-/g; s/=/-/g')
endef

$(SIM_DIR)/files.f: $(SIM_RTL) $(SIM_TB) $(wildcard tb/*.svh)
	mkdir -p $(SIM_DIR)
	printf '%s\n' +incdir+tb $(SIM_RTL) $(SIM_TB) > $@

$(SIM_BIN): $(SIM_DIR)/files.f
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		--top-module sch_tb -Mdir $(SIM_DIR)/verilator -o sch_tb -f $(SIM_DIR)/files.f \
		> $(SIM_DIR)/verilator.log 2>&1 || { tail -40 $(SIM_DIR)/verilator.log; exit 1; }

.PHONY: sim sim-poppy sim-build
sim-build: $(SIM_BIN)

sim: $(SIM_BIN)
	@failed=0; start=$$(date +%s.%N); \
	while read -r args; do \
		[ -z "$$args" ] && continue; \
		name=$(call sim_name,$$args); \
		t0=$$(date +%s.%N); \
		$(SIM_BIN) $$args +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/$$name.log 2>&1; \
		t1=$$(date +%s.%N); \
		verdict=$(call sim_verdict,$(SIM_DIR)/$$name.log); \
		[ $$verdict = PASS ] || failed=1; \
		printf '%-22s %6.2f s  %s\n' $$name $$(echo "$$t1 - $$t0" | bc) $$verdict; \
	done < $(SIM_RUNS); \
	printf '%-22s %6.2f s\n' total $$(echo "$$(date +%s.%N) - $$start" | bc); \
	exit $$failed

sim-%: $(SIM_BIN)
	@args=$$(while read -r line; do \
		[ "$(call sim_name,$$line)" = "$*" ] && echo "$$line"; done < $(SIM_RUNS)); \
	[ -n "$$args" ] || { echo "no run $* in $(SIM_RUNS)"; exit 1; }; \
	$(SIM_BIN) $$args +period_ns=$(SIM_PERIOD_NS) | tee $(SIM_DIR)/$*.log; \
	[ $(call sim_verdict,$(SIM_DIR)/$*.log) = PASS ]

sim-poppy: $(SIM_DIR)/files.f
	@failed=0; \
	while read -r args; do \
		[ -z "$$args" ] && continue; \
		name=$(call sim_name,$$args); \
		seed=$$(echo "$$args" | sed -nE 's/.*\+seed=([0-9]+).*/\1/p'); \
		poppy sim -f $(SIM_DIR)/files.f --top sch_tb --timescale 1ns/1ps --threads 4 \
			--cache $(SIM_DIR)/poppy --seed $${seed:-1} $$args +period_ns=$(SIM_PERIOD_NS) \
			> $(SIM_DIR)/poppy-$$name.log 2>&1 && verdict=$(call sim_verdict,$(SIM_DIR)/poppy-$$name.log) || verdict=FAIL; \
		[ $$verdict = PASS ] || failed=1; \
		printf '%-22s %s\n' $$name $$verdict; \
	done < $(SIM_RUNS); \
	exit $$failed
