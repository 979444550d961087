# Port buffers, clock tree and the register file clocks
source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

open_stage $results/3_2_place.odb
read_sdc $::env(SDC_FILE)
set_wire_rc -clock -layer $CTS_WIRE_LAYER
set block [ord::get_db_block]

# Port buffers
# Every port that switches needs a buffer or inverter between it and the logic. Ports that reach logic
# directly get one here, ahead of the tree, so that the lanes are balanced and timed with it in place. Timing
# repair would take these buffers out again, so they are kept as they are.
proc passes_through {iterm} {
    regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set core [$block getCoreArea]
set buffered {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] in $clock_ports} continue
    set direct 0
    foreach iterm [$net getITerms] {
        if {![passes_through $iterm]} { set direct 1 }
        if {[$bterm getIoType] eq "INPUT" && [$iterm isOutputSignal]} { set direct 1 }
    }
    if {[$bterm getIoType] eq "OUTPUT"} {
        set direct 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && ![passes_through $iterm]} { set direct 1 }
        }
    }
    if {!$direct} continue
    set pin_box [$bterm getBBox]
    set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax])}]
    set cell [insert_buffer -buffer_cell $PORT_BUFFER -net [get_nets [$net getName]] -buffer_name port_buffer \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
    set_dont_touch $cell
    lappend buffered [$bterm getName]
}
puts "port buffers: [llength $buffered] ports, such as [lrange $buffered 0 5]"

# Register file clocks off the tree
# The tree builder would give the register files a macro tree of their own, clocked well ahead of the flops
# that they talk to. Their clock pins are taken off core_clk here and hung on the register tree below. Where a
# port's clock comes through its own clock gate, the gate's clock pin is taken off instead, and the gate then
# stands where the register file's buffer would.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

set macro_pins {}
set port_gates 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin $MACRO_CLOCK_PINS {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] eq "NULL"} continue
        set driver [driver_of [$iterm getNet]]
        if {$driver ne "" && [regexp {^ICG} [[[$driver getInst] getMaster] getName]]} {
            set iterm [[$driver getInst] findITerm CLK]
            incr port_gates
        }
        lappend macro_pins [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "clock tree: [llength $macro_pins] register file clock pins set aside, $port_gates of them behind a port's gate"

# Tree
# The clock nets get no non-default rule, because timing repair on such a tree can stop at them (ODB-0445).
estimate_parasitics -placement
clock_tree_synthesis -buf_list $CTS_BUFFERS -root_buf $CTS_ROOT_BUFFER -max_slew $CTS_MAX_SLEW \
    -max_skew $CTS_MAX_SKEW -apply_ndr none

# Register files beside the nearest ungated leaf
# Each register file clock pin loads 25 fF, so a register file gets a leaf buffer of its own, driven from the
# same net as the leaf buffer of the nearest ungated flop. It then sees about the latency of the flops around it.
proc ungated_from {net root} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[$net getName] eq $root} { return 1 }
        set driver [driver_of $net]
        if {$driver eq ""} { return 0 }
        set inst [$driver getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} { return 0 }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
    }
    return 0
}

set ungated {}
set flops {}
foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    set name [$net getName]
    if {![dict exists $ungated $name]} { dict set ungated $name [ungated_from $net core_clk] }
    if {[dict get $ungated $name]} { lappend flops $inst }
}

set macro_buffer [[ord::get_db] findMaster $MACRO_CLOCK_BUFFER]
set macros {}
set count 0
foreach pair $macro_pins { dict lappend macros [[lindex $pair 0] getInst] [lindex $pair 0] }
dict for {macro iterms} $macros {
    set box [[lindex $iterms 0] getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $flop
            set best $distance
        }
    }
    if {$nearest eq ""} { error "no ungated flop for [$macro getName]" }
    set leaf [[driver_of [[$nearest findITerm CLK] getNet]] getInst]
    set parent [[$leaf findITerm A] getNet]

    if {![[$macro getMaster] isBlock]} {
        foreach iterm $iterms { $iterm connect $parent }
        puts [format "clock tree: gate %s on %s beside %s, %.1f um from a flop" [$macro getName] [$parent getName] \
            [$leaf getName] [ord::dbu_to_microns $best]]
        continue
    }
    set name clkbuf_macro_$count
    incr count
    set buffer [odb::dbInst_create $block $macro_buffer $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms { $iterm connect $net }
    lassign [$leaf getLocation] lx ly
    $buffer setLocation [expr {($lx + $px) / 2}] [expr {($ly + $py) / 2}]
    $buffer setPlacementStatus PLACED
    puts [format "clock tree: %s on %s beside %s, %.1f um from a flop" [$macro getName] $name [$leaf getName] \
        [ord::dbu_to_microns $best]]
}
global_connect

# Legal placement of the tree
detailed_placement
estimate_parasitics -placement
report_clock_skew > $reports/4_1_cts_skew.rpt
report_clock_skew -hold >> $reports/4_1_cts_skew.rpt

write_db $results/4_1_cts.odb
write_def $results/4_1_cts.def
