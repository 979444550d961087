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

# Lane flops and their inverters
set lane_flops {}
set lane_inverters {}
foreach bterm [$block getBTerms] {
    if {![regexp {^lane(\d)_cmd} [$bterm getName]  -> lane]} continue
    set inverter [[driver_of [$bterm getNet]] getInst]
    if {![regexp {^INV} [[$inverter getMaster] getName]]} continue
    set flop [[driver_of [[$inverter findITerm A] getNet]] getInst]
    if {![regexp {^SDFH} [[$flop getMaster] getName]]} { error "[$bterm getName] leaves [$flop getName], not a scan flop" }
    dict lappend lane_flops $lane $flop
    dict set lane_inverters [$flop getName] $inverter
}

# Lane clock leaves
# The tree builder clusters sinks by place, so a lane's flops and its forwarded clock's gate can hang on
# different branches, and OCV then counts on every branch below their common point. One layout lost 40 ps of a
# lane's window so. Each lane's flops and its gate get a leaf buffer of their own, driven from the branch that
# clocks most of them, and the forwarded clock and the bits share the tree down to that buffer.
set lane_buffer_master [[ord::get_db] findMaster $LANE_CLOCK_BUFFER]
foreach lane {0 1 2 3} {
    set flops [dict get $lane_flops $lane]
    set gate [lindex [lane_clock_cells $block $lane] 0]
    set branches {}
    foreach flop $flops {
        set leaf [[driver_of [[$flop findITerm CLK] getNet]] getInst]
        dict incr branches [[[$leaf findITerm A] getNet] getName]
    }
    set parent ""
    dict for {branch count} $branches {
        if {$parent eq "" || $count > [dict get $branches $parent]} { set parent $branch }
    }

    set buffer [odb::dbInst_create $block $lane_buffer_master clkbuf_lane$lane]
    set net [odb::dbNet_create $block clkbuf_lane${lane}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$block findNet $parent]
    [$buffer findITerm Y] connect $net
    set old_leaves {}
    set x 0
    set y 0
    foreach sink [concat $flops [list $gate]] {
        set clock [$sink findITerm CLK]
        dict set old_leaves [[$clock getNet] getName] 1
        $clock disconnect
        $clock connect $net
        lassign [$sink getLocation] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
    }
    set sinks [expr {[llength $flops] + 1}]
    $buffer setLocation [expr {$x / $sinks}] [expr {$y / $sinks}]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1

    # Leaves left without sinks go
    set removed 0
    foreach name [dict keys $old_leaves] {
        set leaf_net [$block findNet $name]
        if {[llength [$leaf_net getITerms]] > 1} continue
        set leaf [[driver_of $leaf_net] getInst]
        odb::dbInst_destroy $leaf
        odb::dbNet_destroy $leaf_net
        incr removed
    }
    puts [format "lanes: lane %d clock leaf under %s, %d flops from %d branches, %d empty leaves removed" \
        $lane $parent [llength $flops] [dict size $branches] $removed]
}
global_connect
estimate_parasitics -placement

# Scan branch of each lane flop
# Hold repair on the scan chain would put its buffer ahead of the lane inverter too, which delays that bit (13 ps
# at SS on one layout). The rest of the flop's load moves behind a buffer of its own, and the flop's output net
# is kept as it is.
set isolated 0
dict for {lane flops} $lane_flops {
    foreach flop $flops {
        set net [[$flop findITerm QN] getNet]
        set inverter [dict get $lane_inverters [$flop getName]]
        set others {}
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $flop || [$iterm getInst] eq $inverter} continue
            lappend others [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
        if {[llength $others]} {
            insert_buffer -buffer_cell $LANE_SCAN_BUFFER -load_pins $others -buffer_name lane_scan -net_name lane_scan
            incr isolated
        }
        $net setDoNotTouch 1
    }
}
puts "lanes: $isolated scan branches behind their own buffer"
estimate_parasitics -placement

# Delay chains
set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set summary {}
foreach lane {0 1 2 3} {
    set port [$block findBTerm fwd_clk$lane]
    set gate [lindex [lane_clock_cells $block $lane] 0]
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
# inverters behind them or the nets to the pins.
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
