# Design repair and detailed placement, with the checks that end the CI flow
source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_db $results/3_1_global.odb
foreach lib $SLOW_LIB_FILES { read_liberty $lib }
read_sdc $::env(SDC_FILE)
source $SET_RC_TCL
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Repair
# scan_en is held by case analysis, so it gets its buffer tree only with -case_ports.
estimate_parasitics -placement
repair_design -case_ports
global_connect

# Legal placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Checks
# Every endpoint must be timed and every supply shape joined, or the stage fails. Three gaps are allowed:
# the asynchronous reset ports, which a maximum delay bounds in place of an input delay, the data pins of
# the reset synchronizers behind them, the only flops left without scan, and the forwarded clock ports,
# which are clock sources.
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
with_output_to_variable setup_report { check_setup -verbose }
set report_file [open $reports/3_2_check_setup.rpt w]
puts $report_file $setup_report
close $report_file
set gaps {}
foreach line [split $setup_report "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name] || $name in $ASYNC_INPUTS || $name in $clock_ports} continue
    if {[regexp {^(.*)/D$} $name -> flop]} {
        set inst [$block findInst $flop]
        if {$inst ne "NULL" && [string match DFFHQN* [[$inst getMaster] getName]]} continue
    }
    lappend gaps $name
}
if {[llength $gaps]} {
    puts $setup_report
    error "the constraints leave [llength $gaps] gaps, such as [lrange $gaps 0 4]"
}
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $reports/power_grid_$net.rpt
}

# Reports at the slow corner, ideal clocks
report_checks -path_delay max -group_path_count 100 -format end > $reports/3_2_place_ends.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout slew cap} > $reports/3_2_place_paths.rpt
report_worst_slack -max > $reports/3_2_place_slack.rpt
report_tns >> $reports/3_2_place_slack.rpt
report_design_area >> $reports/3_2_place_slack.rpt

write_db $results/3_2_place.odb
write_def $results/3_2_place.def
write_verilog -remove_cells [list $TAP_CELL_NAME] $results/3_2_place.v
