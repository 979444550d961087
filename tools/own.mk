# The own checks' runs of the timer (laypnr) and the simulator (Poppy)
#
# mk/own_checks.mk names the layout and netlist (OWN_DEF, OWN_NETLIST, OWN_SPEF) and judges what these leave.

OWN_CPUS ?= 8-11
OWN_PIN := taskset -c $(OWN_CPUS)
ASAP7_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
OWN_SIM_LIMIT ?= 1200
OWN_SIM_ARGS ?=
OWN_XCHECK_TB ?= tb/xcheck/xcheck_tb.sv

# Timer, one corner and mode a session
# $(1) corner, $(2) mode
define own_timing_rule
$(OWN_TIMING)/$(1)_$(2).txt: own-force
	@mkdir -p $$(dir $$@)
	@rm -f $$@
	@echo "timer: $(notdir $(OWN_DEF)) at $(1) in $(2)"
	@LAYOUT_DEF=$(OWN_DEF) CORNER=$(1) MODE=$(2) SDC_FILE=$(OWN_SDC_DIR)/$(2).sdc SPEF_FILE=$(call own_spef,$(1)) \
	    OUTPUT=$$@ $(OWN_PIN) laypnr -threads 2 -exit scripts/clock_lanes.tcl > $(OWN_TIMING)/$(1)_$(2).log 2>&1 \
	    || { tail -20 $(OWN_TIMING)/$(1)_$(2).log; echo "FAIL  timer: no figures at $(1) in $(2)"; false; }
endef
$(foreach corner,$(OWN_CORNERS),$(foreach mode,$(OWN_MODES),$(eval $(call own_timing_rule,$(corner),$(mode)))))

# Cell models for gate-level runs
# The kit models only its RVT cells, so the LVT and SLVT names get renamed copies. Their UDPs are guarded by
# macros, so the copies define them once.
OWN_CELLS := $(OWN_DIR)/cells
OWN_CELL_SOURCES := $(wildcard $(ASAP7_VERILOG)/asap7sc7p5t_*_RVT_*.v) $(ASAP7_VERILOG)/empty.v
$(OWN_CELLS)/cells.f: $(OWN_CELL_SOURCES)
	@mkdir -p $(OWN_CELLS)
	@for vt in R L SL; do for source in $(OWN_CELL_SOURCES); do \
	    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$source > $(OWN_CELLS)/$$(basename $$source .v)_$$vt.v; \
	done; done
	@ls $(OWN_CELLS)/*.v > $@

# Scan shift on the netlist
# A run that fails still leaves its log, ended by the simulator's exit status, for the check to judge.
OWN_SCAN_DIR := $(OWN_DIR)/scan
$(OWN_SCAN_DIR)/scan.log: $(OWN_CELLS)/cells.f own-force
	@mkdir -p $(OWN_SCAN_DIR)
	@rm -f $@
	@echo "simulator: scan shift on $(notdir $(OWN_NETLIST))"
	@timeout $(OWN_SIM_LIMIT) $(OWN_PIN) poppy sim -f $(OWN_CELLS)/cells.f rtl/sim/fakeregfile_32x46.sv rtl/sim/fakeregfile_128x64.sv \
	    $(OWN_NETLIST) tb/scan/scan_tb.sv --top scan_tb -nospecify --timescale 1ns/1ps --threads 4 \
	    --cache $(OWN_SCAN_DIR)/cache +chains=$(OWN_CHAINS) > $@.tmp 2>&1; \
	    echo "exit status $$?" >> $@.tmp; mv $@.tmp $@

# Four-state reset run on the RTL
OWN_XCHECK_DIR := $(OWN_DIR)/xcheck
OWN_XCHECK_RTL := rtl/sch_pkg.sv $(filter-out rtl/sch_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard rtl/sim/*.sv))
$(OWN_XCHECK_DIR)/rtl.log: own-force
	@mkdir -p $(OWN_XCHECK_DIR)
	@rm -f $@
	@echo "simulator: four-state reset run on the RTL"
	@timeout $(OWN_SIM_LIMIT) $(OWN_PIN) poppy sim $(OWN_XCHECK_RTL) $(OWN_XCHECK_TB) --top xcheck_tb --timescale 1ns/1ps --threads 4 \
	    --cache $(OWN_XCHECK_DIR)/cache-rtl $(OWN_SIM_ARGS) > $@.tmp 2>&1; \
	    echo "exit status $$?" >> $@.tmp; mv $@.tmp $@

# The same run on the netlist, from X with timing off
$(OWN_XCHECK_DIR)/netlist.log: $(OWN_CELLS)/cells.f own-force
	@mkdir -p $(OWN_XCHECK_DIR)
	@rm -f $@
	@echo "simulator: four-state reset run on $(notdir $(OWN_NETLIST))"
	@timeout $(OWN_SIM_LIMIT) $(OWN_PIN) poppy sim -f $(OWN_CELLS)/cells.f rtl/sim/fakeregfile_32x46.sv rtl/sim/fakeregfile_128x64.sv \
	    $(OWN_NETLIST) $(OWN_XCHECK_TB) --top xcheck_tb -nospecify --timescale 1ns/1ps --threads 4 \
	    --cache $(OWN_XCHECK_DIR)/cache-netlist $(OWN_SIM_ARGS) > $@.tmp 2>&1; \
	    echo "exit status $$?" >> $@.tmp; mv $@.tmp $@
