# ECO round on the routed layout: repair against extracted wires, then an incremental route
source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

open_stage $results/5_2_route.odb
set block [ord::get_db_block]

proc report_state {title file} {
    set out [open $file a]
    puts $out "# $title"
    puts $out "setup [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
    puts $out "hold [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
    puts $out "tns [format %.2f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
    puts $out "slew [sta::max_slew_violation_count] cap [sta::max_capacitance_violation_count] fanout [sta::max_fanout_violation_count]"
    close $out
}

# Timing on extracted wires
# As in sign-off, the constraints are read on extracted wires, because the port budgets start from the register
# nearest the mean clock arrival. The loads that they set are timed right only from the next reading.
file delete $reports/6_1_eco.rpt
read_extraction $results/6_1_eco_before.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $results/6_1_eco_before.spef
report_state "routed, extracted" $reports/6_1_eco.rpt
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

# Cells before the repair, to find what it changes
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair
# Slew and load keep a margin, because the sign-off timer reads the wires a little worse. Setup and hold are
# repaired only where they miss, a few cells at a time. Only new and resized cells may move, so unchanged
# cells are locked around the legalization.
remove_fillers
global_route -start_incremental
# The scan controls are held constant in functional mode, so the timer leaves the slew of their trees unseen,
# while they switch in shift mode. Their case analysis is lifted for the repair of slew and load.
# The reset bypass of scan mode stays visible for setup repair, as in the repair stage.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -case_ports -slew_margin $ECO_LIMIT_MARGIN -cap_margin $ECO_LIMIT_MARGIN
set_case_analysis 0 [get_ports scan_en]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$setup < 0} { repair_timing -setup -setup_margin 0 -few_cells -skip_cell_moves }
set_case_analysis 0 [get_ports scan_mode]
if {$hold < 0} { repair_timing -hold -hold_margin 0 -skip_cell_moves }
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Wires of every net whose pins changed are taken off, so the router lays them anew.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $touched] nets rerouted"
global_connect
global_route -end_incremental

# Incremental route and fill
if {[dict size $touched]} {
    detailed_route -output_drc $reports/6_1_eco_drc.rpt -verbose 1
    set markers [regexp -all -line {^violation type:} [read [open $reports/6_1_eco_drc.rpt]]]
    if {$markers > 0} { error "the ECO route leaves $markers violations, listed in $reports/6_1_eco_drc.rpt" }
    check_antennas -report_file $reports/6_1_eco_antenna.rpt
}
filler_placement $FILL_CELLS
global_connect

read_extraction $results/6_1_eco.spef
report_state "after the ECO round" $reports/6_1_eco.rpt

check_placement -verbose
write_db $results/6_1_eco.odb
write_def $results/6_1_eco.def
