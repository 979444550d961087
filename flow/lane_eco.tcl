# Lane windows centred on the routed layout
#
# Each lane's gate and delay cell take the pair of flavours whose worst margin to the +/-45 ps window, over SS,
# TT and FF together, is largest. The tables come from one timer session a corner. Only masters change, so the
# routing stays as it is and no stage after this one routes again.
source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_db $results/6_1_eco.odb
set block [ord::get_db_block]

# Tables
set corners {SS TT FF}
foreach corner $corners {
    set file $reports/6_2_lanes_$corner.txt
    if {![file exists $file]} { error "no lane table for $corner" }
    set source [open $file]
    foreach line [split [read $source] "\n"] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[llength $line] != 7} { error "unreadable line in $file: $line" }
        lassign $line row_corner lane gate delay setup hold current
        dict set slacks $lane [list $gate $delay] $corner [list $setup $hold]
        if {$current} { dict set now $lane $corner [list $gate $delay] }
    }
    close $source
}

# Choice
proc margin {by_corner} {
    set worst ""
    dict for {corner pair} $by_corner {
        foreach slack $pair { if {$worst eq "" || $slack < $worst} { set worst $slack } }
    }
    return $worst
}

set record [open $reports/6_2_lanes.rpt w]
puts $record [format "%-4s %-12s %-12s %s" lane before after "setup/hold ps at SS, TT, FF before -> after"]
foreach lane {0 1 2 3} {
    set current [lsort -unique [dict values [dict get $now $lane]]]
    if {[llength $current] != 1} { error "lane $lane: the tables disagree on its present cells" }
    set current [lindex $current 0]
    # Another pair replaces the present one only for more than 0.5 ps, so that timer noise moves no cell.
    set best $current
    dict for {pair by_corner} [dict get $slacks $lane] {
        if {[dict size $by_corner] != [llength $corners]} { error "lane $lane: $pair is missing a corner" }
        if {[margin $by_corner] > [margin [dict get $slacks $lane $best]] + 0.5} { set best $pair }
    }
    set cells [lane_clock_cells $block $lane]
    lassign $best gate_flavour delay_flavour
    foreach inst $cells {
        set flavour [expr {$inst eq [lindex $cells 0] ? $gate_flavour : $delay_flavour}]
        set master [[ord::get_db] findMaster [lane_flavour [[$inst getMaster] getName] $flavour]]
        $inst setDoNotTouch 0
        $inst swapMaster $master
        $inst setDoNotTouch 1
    }
    set figures {}
    foreach corner $corners {
        lassign [dict get $slacks $lane $current $corner] setup hold
        lassign [dict get $slacks $lane $best $corner] new_setup new_hold
        lappend figures [format "%s %.1f/%.1f -> %.1f/%.1f" $corner $setup $hold $new_setup $new_hold]
    }
    set line [format "%-4d %-12s %-12s %s" $lane [join $current /] [join $best /] [join $figures ", "]]
    puts $line
    puts $record $line
    puts $record [format "     margin %.1f -> %.1f ps, cells %s" [margin [dict get $slacks $lane $current]] \
        [margin [dict get $slacks $lane $best]] [lmap inst $cells { [$inst getMaster] getName }]]
}
close $record

write_db $results/6_2_lanes.odb
write_def $results/6_2_lanes.def
