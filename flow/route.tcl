# Global route, repair on routed wires, detailed route and fill
source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

open_stage $results/4_3_repair.odb
set_wire_rc -clock -layer $CTS_WIRE_LAYER

# Global route
# Overflow stops the stage, since a detailed route would not close. The constraints are read on the routed
# estimate, so that the port budgets start from the register nearest the mean clock arrival.
global_route -congestion_report_file $reports/5_1_congestion.rpt
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -global_routing
report_worst_slack -max > $reports/5_1_global_slack.rpt
report_worst_slack -min >> $reports/5_1_global_slack.rpt
report_tns >> $reports/5_1_global_slack.rpt

# Repair on global routes
global_route -start_incremental
# The scan controls are held constant in functional mode, so the timer leaves the slew of their trees unseen,
# while they switch in shift mode. Their case analysis is lifted for the repair of slew and load.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -case_ports -slew_margin $ROUTE_LIMIT_MARGIN -cap_margin $ROUTE_LIMIT_MARGIN
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin $SETUP_MARGIN
repair_timing -hold -hold_margin $HOLD_MARGIN
detailed_placement
global_connect
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max >> $reports/5_1_global_slack.rpt
report_worst_slack -min >> $reports/5_1_global_slack.rpt
report_tns >> $reports/5_1_global_slack.rpt
write_db $results/5_1_global_route.odb

# Detailed route
detailed_route -output_drc $reports/5_2_route_drc.rpt -verbose 1
set markers [regexp -all -line {^violation type:} [read [open $reports/5_2_route_drc.rpt]]]
if {$markers > 0} { error "detailed route leaves $markers violations, listed in $reports/5_2_route_drc.rpt" }
check_antennas -report_file $reports/5_2_antenna.rpt

# Fill
filler_placement $FILL_CELLS
global_connect
check_placement -verbose

write_db $results/5_2_route.odb
write_def $results/5_2_route.def
