# Functional ECO on a released layout: the netlist patch, its placement, scan, clock and an incremental route
source [file join [file dirname [info script]] .. flow settings.tcl]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

open_stage $::env(BASE_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# Fill of the release layout
# Fill is taken out to make room and put back under its own names wherever no new cell sits, so that the
# frozen comparison sees only the fill that a new cell displaced.
source [file join [file dirname [info script]] fill.tcl]
set fill [save_fill $block]
remove_fillers
global_route -start_incremental

# Netlist patch
set touched {}
set added {}
set removed {}
proc touch {net} {
    if {$net ne "NULL" && ![$net isSpecial]} { dict set ::touched [$net getName] $net }
}
proc find {kind name} {
    set object [$::block find$kind $name]
    if {$object eq "NULL"} { error "eco: no [string tolower $kind] $name" }
    return $object
}
proc eco_add_net {name} {
    if {[$::block findNet $name] ne "NULL"} { error "eco: net $name exists already" }
    odb::dbNet_create $::block $name
}
proc eco_add_inst {name master} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} { error "eco: no cell $master" }
    lappend ::added [odb::dbInst_create $::block $cell $name]
}
proc eco_connect {name pin net} {
    set iterm [[find Inst $name] findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $name has no pin $pin" }
    set net [find Net $net]
    $iterm connect $net
    touch $net
}
proc eco_disconnect {name pin} {
    set iterm [[find Inst $name] findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
}
proc eco_remove_inst {name} {
    set inst [find Inst $name]
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
    lappend ::removed $name
    odb::dbInst_destroy $inst
}
source $::env(ECO_EDITS)
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
}
puts "eco: [llength $added] cells added, [llength $removed] removed"

# Starting places
# Each new cell starts at the mean of the placed pins on its nets. Nets of more than 24 pins are left out, as
# they span too much to say where a cell belongs. Three passes let cells joined only to new cells follow.
foreach pass {1 2 3} {
    foreach inst $added {
        set x 0
        set y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 24} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
                lassign [$neighbour getLocation] other_x other_y
                incr x $other_x
                incr y $other_y
                incr count
            }
        }
        if {$count > 0} {
            $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $added {
    if {[$inst getPlacementStatus] eq "NONE"} { error "eco: [$inst getName] has no placed neighbour" }
}

# Legal places
# Every cell of the release layout is locked, so only new cells move.
proc legalize {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::added $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}
legalize

# Clock of the new flops
# Each new flop joins the core_clk leaf whose buffer is nearest. Leaves that clock a lane or a register file are
# left out, because their branches are balanced for the lane windows and the macros' hold.
set leaves {}
foreach net [$block getNets] {
    if {![regexp {^clknet_leaf_\d+_core_clk$} [$net getName]]} continue
    set driver ""
    set fit 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} { set driver $inst; continue }
        set master [[$inst getMaster] getName]
        if {![regexp {^(SDFH|DFFHQN)} $master] || [regexp {u_lane} [$inst getName]]} { set fit 0 }
    }
    if {$fit && $driver ne ""} { lappend leaves [list $net {*}[$driver getLocation]] }
}
set new_flops {}
foreach inst $added {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} { lappend new_flops $inst }
}
set clock_record [open $reports/eco_clock.txt w]
foreach flop $new_flops {
    lassign [$flop getLocation] x y
    set best ""
    foreach leaf $leaves {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} { set best $net; set best_distance $distance }
    }
    [$flop findITerm CLK] connect $best
    touch $best
    puts $clock_record "[$flop getName] [$best getName] [format %.2f [expr {$best_distance / 1000.0}]] um"
}
close $clock_record

# Scan
# The new flops go into a core_clk chain as one run, after the chain's flop nearest to them. That flop's
# successor then takes its scan input from the last new flop, and the chain report grows by the same run.
set chains {}
set order {}
set source [open $::env(BASE_CHAINS)]
foreach line [split [read $source] "\n"] {
    if {$line eq ""} continue
    lassign $line chain name
    dict lappend chains $chain $name
    lappend order [list $chain $name]
}
close $source
set x 0
set y 0
foreach flop $new_flops {
    lassign [$flop getLocation] flop_x flop_y
    incr x $flop_x
    incr y $flop_y
}
set x [expr {$x / [llength $new_flops]}]
set y [expr {$y / [llength $new_flops]}]
set best ""
dict for {chain names} $chains {
    foreach name [lrange $names 0 end-1] successor [lrange $names 1 end] {
        set inst [find Inst $name]
        if {![regexp {^clknet_leaf_\d+_core_clk$} [[[$inst findITerm CLK] getNet] getName]]} continue
        if {[regexp {u_lane|sync} $name]} continue
        lassign [$inst getLocation] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [list $chain $name $successor]
            set best_distance $distance
        }
    }
}
lassign $best chain after successor
set successor_si [[find Inst $successor] findITerm SI]
set chain_net [$successor_si getNet]
set scan_enable [[[find Inst $after] findITerm SE] getNet]

# The run follows the nearest neighbour from the chain's flop.
set run {}
set left $new_flops
lassign [[find Inst $after] getLocation] at_x at_y
while {[llength $left]} {
    set next ""
    foreach flop $left {
        lassign [$flop getLocation] flop_x flop_y
        set distance [expr {abs($flop_x - $at_x) + abs($flop_y - $at_y)}]
        if {$next eq "" || $distance < $next_distance} { set next $flop; set next_distance $distance }
    }
    lappend run $next
    set left [lsearch -all -inline -not -exact $left $next]
    lassign [$next getLocation] at_x at_y
}
# Each new flop takes the scan enable of the chain's flop, or with ECO_SCAN_ENABLE = nearest that of the
# nearest scan flop of the release. Flops spread over the die would otherwise hang many far loads on one
# enable net and break its slew limit.
set enables {}
if {[info exists ::env(ECO_SCAN_ENABLE)] && $::env(ECO_SCAN_ENABLE) eq "nearest"} {
    set release_flops {}
    foreach inst [$block getInsts] {
        if {[regexp {^SDFH} [[$inst getMaster] getName]] && [lsearch -exact $added $inst] < 0} {
            set net [[$inst findITerm SE] getNet]
            if {$net ne "NULL"} { lappend release_flops [list $net {*}[$inst getLocation]] }
        }
    }
    foreach flop $run {
        lassign [$flop getLocation] x y
        set best ""
        foreach entry $release_flops {
            lassign $entry net flop_x flop_y
            set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
            if {$best eq "" || $distance < $best_distance} { set best $net; set best_distance $distance }
        }
        lappend enables $best
    }
} else {
    foreach flop $run { lappend enables $scan_enable }
}
set previous $chain_net
foreach flop $run enable $enables {
    [$flop findITerm SI] connect $previous
    [$flop findITerm SE] connect $enable
    touch $previous
    touch $enable
    set previous [[$flop findITerm QN] getNet]
}
touch $chain_net
$successor_si disconnect
$successor_si connect $previous
touch $previous

set report [open $reports/scan_chains.txt w]
foreach entry $order {
    lassign $entry entry_chain name
    puts $report "$entry_chain $name"
    if {$entry_chain eq $chain && $name eq $after} {
        foreach flop $run { puts $report "$chain [$flop getName]" }
    }
}
close $report
puts "eco: [llength $run] flops in chain $chain after $after, before $successor"

# Fill back
set displaced [restore_fill $block $db $fill $added $::env(ECO_FILL_PREFIX)]
set record [open $reports/eco_displaced_fill.txt w]
puts $record [join $displaced "\n"]
close $record
puts "eco: [llength $displaced] fill cells displaced"

# Route
# Every net whose pins changed loses its wires and is routed anew.
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set record [open $reports/eco_nets.txt w]
puts $record [join [lsort [dict keys $touched]] "\n"]
close $record
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
set markers [regexp -all -line {^violation type:} [read [open $reports/eco_route_drc.rpt]]]
if {$markers > 0} { error "the ECO route leaves $markers violations, listed in $reports/eco_route_drc.rpt" }
check_antennas -report_file $reports/eco_antenna.rpt
check_placement -verbose

write_db $results/eco_route.odb
write_def $results/eco_route.def
