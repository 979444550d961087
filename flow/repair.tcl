# Timing repair behind the clock tree, at SS and FF
source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

open_stage $results/4_2_lanes.odb
set_wire_rc -clock -layer $CTS_WIRE_LAYER

# Constraints on the built tree
# The port budgets count from the register nearest the mean clock arrival, which is chosen when the constraints
# are read, so they are read once the wires are estimated. The loads that they set need a new estimate.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# Repair
# In scan mode the reset synchronizers pass their reset pin straight through, and that path from the pin to
# every synchronously reset flop must meet the 1.1 ns reset bound in shift mode too. Functional mode holds
# scan_mode at 0 and so leaves the path unseen, so its case analysis is lifted for setup repair.
repair_design -case_ports
unset_case_analysis [get_ports scan_mode]
repair_timing -setup -setup_margin $SETUP_MARGIN
set_case_analysis 0 [get_ports scan_mode]
repair_timing -hold -hold_margin $HOLD_MARGIN
global_connect

# Legal placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Reports
report_clock_latency -clock core_clk > $reports/4_3_clock.rpt
report_clock_skew -clock core_clk >> $reports/4_3_clock.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout slew cap} > $reports/4_3_repair_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {fanout slew cap} >> $reports/4_3_repair_paths.rpt
report_worst_slack -max > $reports/4_3_repair_slack.rpt
report_worst_slack -min >> $reports/4_3_repair_slack.rpt
report_tns >> $reports/4_3_repair_slack.rpt
report_design_area >> $reports/4_3_repair_slack.rpt

write_db $results/4_3_repair.odb
write_def $results/4_3_repair.def
