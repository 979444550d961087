# Functional ECO: timing on extracted wires, and repair where the patch made a miss
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] fill.tcl]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

open_stage $results/eco_route.odb
set block [ord::get_db_block]
set db [ord::get_db]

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
file delete $reports/eco_repair.rpt
read_extraction $results/eco_route.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $results/eco_route.spef
report_state "ECO routed, extracted" $reports/eco_repair.rpt
set prefix $::env(ECO_PREFIX)
report_checks -path_delay max -through [get_pins -of_objects [get_cells $prefix*]] -format end -group_path_count 10 \
    > $reports/eco_new_paths.rpt
report_checks -path_delay min -through [get_pins -of_objects [get_cells $prefix*]] -format end -group_path_count 10 \
    >> $reports/eco_new_paths.rpt
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]

# Repair
# Only a miss is repaired. Cells of the release layout are kept as they are, so repair may only add buffers
# and size the cells of the patch, and the legalization moves nothing else.
# The patch's cells are its new gates, named with its prefix, and the flops that it adds, as its summary lists.
set patch_cells {}
set summary [open $::env(ECO_SUMMARY)]
foreach line [split [read $summary] "\n"] {
    if {[regexp {^added_register (\S+)$} $line -> name]} { dict set patch_cells $name 1 }
}
close $summary
set release_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    if {[string match $prefix* [$inst getName]] || [dict exists $patch_cells [$inst getName]]} {
        dict set patch_cells [$inst getName] 1
    } else {
        lappend release_cells $inst
    }
}
set repair_cells {}
if {$setup < 0 || $hold < 0 || $limits > 0} {
    set fill [save_fill $block]
    remove_fillers
    set before [llength [$block getInsts]]
    # The repair's own legalization moves placed neighbours of a new buffer, so the release's cells are locked
    # from here on as well as untouchable.
    set locked {}
    foreach inst $release_cells {
        $inst setDoNotTouch 1
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED; lappend locked $inst }
    }
    global_route -start_incremental
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
    if {$limits > 0} { repair_design -slew_margin $ECO_LIMIT_MARGIN -cap_margin $ECO_LIMIT_MARGIN }
    if {$setup < 0} { repair_timing -setup -setup_margin 0 -skip_cell_moves }
    if {$hold < 0} { repair_timing -hold -hold_margin 0 -skip_cell_moves }
    set release_names {}
    foreach inst $release_cells { dict set release_names [$inst getName] 1 }
    set added {}
    foreach inst [$block getInsts] {
        if {[dict exists $release_names [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
        lappend added $inst
        if {![dict exists $patch_cells [$inst getName]]} { lappend repair_cells [$inst getName] }
    }
    foreach inst $release_cells { $inst setDoNotTouch 0 }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    set touched {}
    foreach inst $added {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    set displaced [restore_fill $block $db $fill $added $::env(ECO_FILL_PREFIX)REPAIR_]
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/eco_repair_drc.rpt -verbose 1
    set markers [regexp -all -line {^violation type:} [read [open $reports/eco_repair_drc.rpt]]]
    if {$markers > 0} { error "the repair route leaves $markers violations, listed in $reports/eco_repair_drc.rpt" }
    check_antennas -report_file $reports/eco_repair_antenna.rpt
    puts "eco repair: [expr {[llength [$block getInsts]] - $before}] cells added, [dict size $touched] nets rerouted"
    unset_case_analysis [get_ports {scan_en scan_mode}]
    read_extraction $results/6_1_eco.spef
    report_state "after the repair" $reports/eco_repair.rpt
} else {
    file copy -force $results/eco_route.spef $results/6_1_eco.spef
    puts "eco repair: nothing to repair"
}

set record [open $reports/eco_repair_cells.txt w]
puts -nonewline $record [join [lmap name $repair_cells { string map {\\ {}} $name }] "\n"]
close $record

check_placement -verbose
write_db $results/6_1_eco.odb
write_def $results/6_1_eco.def
