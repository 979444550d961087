# Scan flops: every DFFHQN becomes its SDFH twin, with SE on scan_en and SI left for the stitch
#
# The reset synchronizers stay plain flops and off the chains. They are found from the reset ports: the flops
# reached through inverters and buffers alone, three deep.
source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS_DIR)

read_db $results/2_2_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

proc is_inverter_or_buffer {inst} {
    regexp {^(INV|BUF|CKINV|HB)} [[$inst getMaster] getName]
}

proc is_flop {inst} {
    regexp {^DFFHQN} [[$inst getMaster] getName]
}

# Flops whose D pin the net reaches through inverters and buffers
proc flops_behind {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
                lappend found $inst
            } elseif {[is_inverter_or_buffer $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    return $found
}

set synchronizers {}
foreach port {core_rst_n cfg_rst_n} {
    set stage [flops_behind [[$block findBTerm $port] getNet]]
    for {set depth 1} {$depth <= 3} {incr depth} {
        if {![llength $stage]} { error "reset synchronizer of $port ends at stage $depth" }
        set next {}
        foreach flop $stage {
            lappend synchronizers [$flop getName]
            lappend next {*}[flops_behind [[$flop findITerm QN] getNet]]
        }
        set stage $next
    }
}
puts "scan swap: [llength $synchronizers] reset synchronizer flops stay off the chains"

# Swap
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx[0-9]+)_(ASAP7_75t_[A-Z]+)$} $name -> drive suffix]} continue
    if {[$inst getName] in $synchronizers} continue
    if {![dict exists $SCAN_FLOP_MAP $drive]} { error "no scan twin for $name" }
    set twin [$db findMaster [dict get $SCAN_FLOP_MAP $drive]_$suffix]
    if {$twin eq "NULL"} { error "no master [dict get $SCAN_FLOP_MAP $drive]_$suffix" }
    # The twin has two more pins, which swapMaster refuses, so the flop is made anew under its own name.
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets { [$inst findITerm $pin] connect $net }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops now scan flops"

write_db $results/2_3_scan.odb
write_def $results/2_3_scan.def
