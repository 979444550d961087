# Final layout, netlist and parasitics, with the reports at both corners
source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set final $::env(FINAL_DIR)

read_db $results/6_2_lanes.odb
read_repair_corners
source $SET_RC_TCL

# Layout and netlist
# These are written ahead of the extraction, which drops the router's patches.
write_db $final/final.odb
write_def $final/final.def
write_verilog -remove_cells [concat $TAP_CELL_NAME $FILL_CELLS] $final/final.v

# Parasitics
# The kit has one set of extraction rules, so every corner gets the same parasitics under its own name.
read_extraction $final/final_SS.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $final/final_SS.spef
foreach corner {TT FF} { file copy -force $final/final_SS.spef $final/final_$corner.spef }

# Reports
set block [ord::get_db_block]
report_checks -path_delay max -group_path_count 5 -fields {fanout slew cap} > $reports/6_3_final_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout slew cap} >> $reports/6_3_final_paths.rpt
report_worst_slack -max > $reports/6_3_final_slack.rpt
report_worst_slack -min >> $reports/6_3_final_slack.rpt
report_tns >> $reports/6_3_final_slack.rpt
foreach corner {slow fast} {
    report_clock_latency -clock core_clk -corner $corner >> $reports/6_3_final_slack.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_3_final_limits.rpt
report_design_area > $reports/6_3_final_area.rpt
report_cell_usage >> $reports/6_3_final_area.rpt
