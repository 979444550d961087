# Scan chains by location
#
# Chains 0 to 14 take the core_clk scan flops and chain 15 the cfg_clk ones. The flops of each clock are
# ordered along a serpentine over thin horizontal strips of the core, and the core_clk order is cut into 15
# chains of equal length, so every chain stays local. A chain never ends on the first stage of a
# synchronizer, whose output would then reach a port straight from a crossing.

set block [ord::get_db_block]
set strip [ord::microns_to_dbu $SCAN_STRIP_HEIGHT]

proc master_of {inst} { [$inst getMaster] getName }

# The clock port that a flop's clock pin comes from, through buffers and clock gates
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { error "clock of [$inst getName] has no driver" }
        if {[regexp {^ICG} [master_of $driver]]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} [master_of $driver]]} {
            set net [[$driver findITerm A] getNet]
        } else {
            error "clock of [$inst getName] passes [$driver getName] ([master_of $driver])"
        }
    }
    error "clock of [$inst getName] is too deep"
}

# Flops in the fan-in of a flop's D pin, up to four cells back
# A synchronizer's stages have a synchronous reset, so its first stage takes the other clock's flop through a
# gate and not only through buffers.
proc data_sources {inst} {
    set sources {}
    set nets [list [[$inst findITerm D] getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set driver [$iterm getInst]
                if {[regexp {^(SDFH|DFFHQN)} [master_of $driver]]} {
                    lappend sources $driver
                } elseif {![[$driver getMaster] isBlock]} {
                    foreach input [$driver getITerms] {
                        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
                    }
                }
            }
        }
        set nets $next
    }
    return $sources
}

# Flops by clock
set flops [dict create core_clk {} cfg_clk {}]
set clock_of [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFFHQN)} [master_of $inst]]} continue
    set root [clock_root $inst]
    dict set clock_of [$inst getName] $root
    if {![regexp {^SDFH} [master_of $inst]]} continue
    if {![dict exists $flops $root]} { error "scan flop [$inst getName] is clocked from $root" }
    dict lappend flops $root $inst
}

# First stages of synchronizers, and every other flop that takes data from a flop of the other clock
set first_stages {}
foreach inst [concat [dict get $flops core_clk] [dict get $flops cfg_clk]] {
    foreach source [data_sources $inst] {
        if {[dict get $clock_of [$source getName]] ne [dict get $clock_of [$inst getName]]} {
            lappend first_stages [$inst getName]
            break
        }
    }
}
puts "scan: [llength $first_stages] flops take data from the other clock and end no chain"

# Serpentine order: strip by strip from the south, west to east and back
proc serpentine {insts strip} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {$y / $strip}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    lmap item [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] { lindex $item 2 }
}

set core_order [serpentine [dict get $flops core_clk] $strip]
set core_chains [expr {$SCAN_CHAINS - 1}]
set chains {}
set total [llength $core_order]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last [expr {($chain + 1) * $total / $core_chains - 1}]
    lappend chains [lrange $core_order $first $last]
}
lappend chains [serpentine [dict get $flops cfg_clk] $strip]

# Move a synchronizer's first stage back from the end of its chain
set chains [lmap chain $chains {
    set end [expr {[llength $chain] - 1}]
    while {$end > 0 && [[lindex $chain $end] getName] in $first_stages} { incr end -1 }
    if {$end < 0 || [[lindex $chain $end] getName] in $first_stages} { error "a chain holds only synchronizer stages" }
    concat [lrange $chain 0 $end-1] [lrange $chain $end+1 end] [list [lindex $chain $end]]
}]

# The port's old driver, a constant in the RTL, is removed with the buffers and tie cell behind it once they
# drive nothing else.
proc remove_dead_driver {net} {
    if {[llength [$net getBTerms]]} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
        set driver [$iterm getInst]
    }
    if {$driver eq "" || ![regexp {^(TIE|BUF)} [master_of $driver]]} return
    set input [$driver findITerm A]
    set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$upstream ne "NULL"} { remove_dead_driver $upstream }
}

proc drive_port {bterm net} {
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    if {$old ne "NULL"} { remove_dead_driver $old }
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    if {[$iterm getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return [$iterm getNet]
}

# Stitch
set record [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
    set members [lindex $chains $chain]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$chain"]
        [$block findBTerm "scan_in\[$chain\]"] connect $previous
    }
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        puts $record "$chain [$inst getName]"
        set previous [output_net $inst]
    }
    drive_port [$block findBTerm "scan_out\[$chain\]"] $previous
    puts [format "scan chain %2d: %5d flops" $chain [llength $members]]
}
close $record
