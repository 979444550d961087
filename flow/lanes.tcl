# Matched delay on the forwarded clocks, judged at SS alone
#
# A lane bit leaves a scan flop and an inverter, while its forwarded clock leaves a clock gate, so the clock
# would reach the pins some 60 ps ahead of the bits. Buffers go after each lane's gate until the lane's window
# is centred, that is until its setup and hold slacks against the +/-45 ps window agree. Only the slow corner
# is loaded, because with several corners a generated clock's latency mixes them.
source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_db $results/4_1_cts.odb
foreach lib $SLOW_LIB_FILES { read_liberty $lib }
source $SET_RC_TCL
set_wire_rc -clock -layer $CTS_WIRE_LAYER
set_dont_use $DONT_USE_CELLS
set block [ord::get_db_block]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# Worst setup and hold slack over a lane's pins
proc lane_slack {lane} {
    set slacks {}
    foreach delay {max min} {
        with_output_to_variable text {
            report_checks -path_delay $delay -to [get_ports lane${lane}_cmd*] -format end -group_path_count 1
        }
        set worst ""
        foreach line [split $text "\n"] {
            if {[regexp {^\s*lane\S+\s+\(output\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> required arrival slack]} {
                if {$worst eq "" || $slack < $worst} { set worst $slack }
            }
        }
        if {$worst eq ""} { error "lane $lane: no $delay path to its pins" }
        lappend slacks $worst
    }
    return $slacks
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "[$net getName] has no driver"
}

# Lane bits through one inverter
# Placement repair can leave a buffer between a lane bit's inverter and its pin, which makes that bit later than
# the rest of its lane. Such buffers are taken out, so that every switching bit leaves through the same cells.
# Tied bits keep theirs.
set extra {}
foreach bterm [$block getBTerms] {
    if {![string match lane*_cmd* [$bterm getName]]} continue
    set inst [[driver_of [$bterm getNet]] getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
    if {[regexp {^TIE} [[[[driver_of [[$inst findITerm A] getNet]] getInst] getMaster] getName]]} continue
    lappend extra [get_cells [$inst getName]]
}
if {[llength $extra]} { remove_buffers {*}$extra }
puts "lanes: [llength $extra] buffers taken out of lane bits"
estimate_parasitics -placement

# Delay chains
set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set summary {}
foreach lane {0 1 2 3} {
    set port [$block findBTerm fwd_clk$lane]
    set gate [[driver_of [$port getNet]] getInst]
    while {![regexp {^ICG} [[$gate getMaster] getName]]} {
        set gate [[driver_of [[$gate findITerm A] getNet]] getInst]
    }
    set pin_box [$port getBBox]
    set port_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set place [list [ord::dbu_to_microns $port_x] [expr {$core_bottom + 1.0}]]

    lassign [lane_slack $lane] setup hold
    set before [list $setup $hold]
    set step 12.0
    set added 0
    while {($hold - $setup) / 2 > $step / 2 && $added < $LANE_DELAY_LIMIT} {
        set net [[$gate findITerm GCLK] getNet]
        set cell [insert_buffer -buffer_cell $LANE_DELAY_CELL -net [get_nets [$net getName]] -location $place \
            -buffer_name fwd_delay${lane}_$added -net_name fwd_clk${lane}_delay]
        set_dont_touch $cell
        incr added
        estimate_parasitics -placement
        set last $setup
        lassign [lane_slack $lane] setup hold
        set step [expr {max($setup - $last, 2.0)}]
    }
    if {$added == $LANE_DELAY_LIMIT} { error "lane $lane: $added delay cells leave setup $setup and hold $hold" }
    lappend summary [format "lane %d: %2d cells, setup %.1f -> %.1f ps, hold %.1f -> %.1f ps" \
        $lane $added [lindex $before 0] $setup [lindex $before 1] $hold]
}

# Lane paths stay as balanced
# Later repair sees these paths with several corners loaded, so it may not touch the chain, the lane flops, the
# inverters behind them or the nets to the pins. The flops' own output nets stay free for hold buffers on the
# scan chain.
foreach lane {0 1 2 3} {
    foreach bterm [$block getBTerms] {
        if {![string match "lane${lane}_cmd*" [$bterm getName]] && [$bterm getName] ne "fwd_clk$lane"} continue
        set net [$bterm getNet]
        $net setDoNotTouch 1
        set inst [[driver_of $net] getInst]
        while {1} {
            $inst setDoNotTouch 1
            set name [[$inst getMaster] getName]
            if {[regexp {^(SDFH|DFFHQN|ICG)} $name]} break
            set input [$inst findITerm A]
            if {$input eq "NULL" || [$input getNet] eq "NULL"} break
            set inst [[driver_of [$input getNet]] getInst]
        }
    }
}

detailed_placement
estimate_parasitics -placement

set record [open $reports/4_2_lanes.rpt w]
foreach line $summary { puts $line; puts $record $line }
foreach lane {0 1 2 3} {
    lassign [lane_slack $lane] setup hold
    puts $record [format "lane %d after placement: setup %.1f ps, hold %.1f ps" $lane $setup $hold]
}
close $record

write_db $results/4_2_lanes.odb
write_def $results/4_2_lanes.def
