# Pins by interface and edge
#
# North: the request port and core_clk at the centre. South: each lane's 72 bits centred on its channel's
# column, with its forwarded clock in the middle. East: the column reports, one pseudo-channel after the
# other. West: the register port, cfg_clk and the scan ports. Side pins stay below the macro row.

set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set die_top [ord::dbu_to_microns [$die yMax]]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set column_width [expr {($core_right - $core_left) / 4.0}]

set macro_bottom [ord::dbu_to_microns [$core yMax]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_bottom [expr {min($macro_bottom, [ord::dbu_to_microns [[$inst getBBox] yMin]])}]
    }
}

proc bits {name low high} {
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} { lappend names "$name\[$bit\]" }
    return $names
}

# Places the ports in order along one edge, centred on a point, one pitch apart.
proc place_row {ports edge centre pitch} {
    global die_left die_right die_bottom die_top IO_PLACER_H IO_PLACER_V placed_ports
    set first [expr {$centre - ([llength $ports] - 1) * $pitch / 2.0}]
    set index 0
    foreach port $ports {
        if {[[ord::get_db_block] findBTerm $port] eq "NULL"} { error "no port $port" }
        set along [expr {$first + $index * $pitch}]
        switch $edge {
            north { place_pin -pin_name $port -layer $IO_PLACER_V -location [list $along $die_top] -force_to_die_boundary }
            south { place_pin -pin_name $port -layer $IO_PLACER_V -location [list $along $die_bottom] -force_to_die_boundary }
            east { place_pin -pin_name $port -layer $IO_PLACER_H -location [list $die_right $along] -force_to_die_boundary }
            west { place_pin -pin_name $port -layer $IO_PLACER_H -location [list $die_left $along] -force_to_die_boundary }
        }
        lappend placed_ports $port
        incr index
    }
}

set placed_ports {}

# North, request port
set north [concat [bits noc_req_data 0 31] noc_req_valid core_rst_n core_clk noc_req_ready [bits noc_req_data 32 63]]
place_row $north north [expr {($die_left + $die_right) / 2.0}] $EDGE_PIN_PITCH

# South, PHY lanes
foreach lane {0 1 2 3} {
    set ports [concat [bits lane${lane}_cmd 0 35] fwd_clk$lane [bits lane${lane}_cmd 36 71]]
    place_row $ports south [expr {$core_left + ($lane + 0.5) * $column_width}] $LANE_PIN_PITCH
}

# East, column reports
set east {}
foreach pseudo {0 1 2 3 4 5 6 7} {
    lappend east "dp_col_stall\[$pseudo\]" "dp_col_valid\[$pseudo\]"
    lappend east {*}[bits dp_col_tag [expr {16 * $pseudo}] [expr {16 * $pseudo + 15}]]
}
place_row [lreverse $east] east [expr {($core_bottom + $macro_bottom) / 2.0}] $EDGE_PIN_PITCH

# West, register port and scan
set west [concat scan_en scan_mode [bits scan_in 0 15] [bits scan_out 0 15] cfg_rst_n cfg_clk csr_req csr_we \
    [bits csr_addr 0 15] [bits csr_wdata 0 31] csr_ack [bits csr_rdata 0 31]]
place_row [lreverse $west] west [expr {($core_bottom + $macro_bottom) / 2.0}] $EDGE_PIN_PITCH

# Every port must belong to one of the groups above
foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $placed_ports} { error "port [$bterm getName] has no place on an edge" }
}
