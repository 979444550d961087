# Macro row along the north edge
#
# Channel n owns the core column above lane n. Its two payload SRAMs face each other across their pin
# channel in the middle of the column's free width, and its descriptor SRAM faces the neighbouring channel's
# descriptor SRAM across the column edge (channels 0 with 1, and 2 with 3). The macros have their pins on
# the west edge in R0, so the west macro of each pair is mirrored (MY).

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set column_width [expr {($core_right - $core_left) / 4.0}]

proc snap {value grid} {
    expr {floor($value / $grid + 1e-6) * $grid}
}

proc find_macros {master_name path_pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        if {![regexp $path_pattern [string map {\\ {}} [$inst getName]] -> channel pseudo]} {
            error "macro [$inst getName] does not match $path_pattern"
        }
        if {$pseudo eq ""} {
            dict set found $channel $inst
        } else {
            dict set found [expr {2 * $channel + $pseudo}] $inst
        }
    }
    return $found
}

set payloads [find_macros $PAYLOAD_MACRO $PAYLOAD_PATH]
set descriptors [find_macros $DESCRIPTOR_MACRO $DESCRIPTOR_PATH]
if {[dict size $payloads] != 8 || [dict size $descriptors] != 4} {
    error "expected 8 $PAYLOAD_MACRO and 4 $DESCRIPTOR_MACRO, found [dict size $payloads] and [dict size $descriptors]"
}

set payload_master [[lindex [dict values $payloads] 0] getMaster]
set payload_width [ord::dbu_to_microns [$payload_master getWidth]]
set payload_height [ord::dbu_to_microns [$payload_master getHeight]]
set descriptor_master [[lindex [dict values $descriptors] 0] getMaster]
set descriptor_width [ord::dbu_to_microns [$descriptor_master getWidth]]
set descriptor_height [ord::dbu_to_microns [$descriptor_master getHeight]]
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]

proc put_macro {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "macro %-60s %-4s %9.3f %9.3f" [$inst getName] $orientation $x $y]
}

# Descriptor pin columns on the tracks
# The least move, in database units, that keeps the macro on the site grid and after which the next M3 and M5
# tracks east of the pin column's west edge lie at the offsets of DESCRIPTOR_TRACK_OFFSETS
proc track_shift {inst orientation} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set column ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set x [[$iterm getBBox] xMin]
        if {$column eq "" || $x < $column} { set column $x }
    }
    set grids {}
    dict for {layer offset} [dict get $::DESCRIPTOR_TRACK_OFFSETS $orientation] {
        set tracks [[$block findTrackGrid [$tech findLayer $layer]] getGridX]
        lappend grids [lindex $tracks 0] [expr {[lindex $tracks 1] - [lindex $tracks 0]}] [ord::microns_to_dbu $offset]
    }
    set row [lindex [$block getRows] 0]
    set site_origin [lindex [$row getOrigin] 0]
    set site_step [[$row getSite] getWidth]
    set x [lindex [$inst getLocation] 0]
    set reach [expr {[tcl::mathfunc::max {*}[lmap {origin step offset} $grids { set step }]] * $site_step}]
    for {set distance 0} {$distance <= $reach} {incr distance} {
        foreach shift [list $distance [expr {-$distance}]] {
            set met [expr {($x + $shift - $site_origin) % $site_step == 0}]
            foreach {origin step offset} $grids {
                if {($origin - ($column + $shift)) % $step != $offset % $step} { set met 0 }
            }
            if {$met} { return $shift }
        }
    }
    error "no shift within $reach puts [$inst getName] on its tracks"
}

proc put_descriptor {inst x y orientation} {
    put_macro $inst $x $y $orientation
    set shift [track_shift $inst $orientation]
    if {$shift != 0} {
        $inst setPlacementStatus PLACED
        put_macro $inst [expr {$x + [ord::dbu_to_microns $shift]}] $y $orientation
    }
}

# Descriptor pairs across the edges between columns 0 and 1, and 2 and 3
set descriptor_y [snap [expr {$core_top - $descriptor_height}] $MACRO_GRID_Y]
set descriptor_left {}
foreach {west east} {0 1 2 3} {
    set edge [expr {$core_left + ($west + 1) * $column_width}]
    set west_x [snap [expr {$edge - $DESCRIPTOR_CHANNEL / 2.0 - $descriptor_width}] $site_width]
    set east_x [snap [expr {$edge + $DESCRIPTOR_CHANNEL / 2.0}] $site_width]
    put_descriptor [dict get $descriptors $west] $west_x $descriptor_y MY
    put_descriptor [dict get $descriptors $east] $east_x $descriptor_y R0
    dict set span $west [list [expr {$core_left + $west * $column_width}] $west_x]
    dict set span $east [list [expr {$east_x + $descriptor_width}] [expr {$core_left + ($east + 1) * $column_width}]]
}

# Payload pairs in the middle of what each column has left
set payload_y [snap [expr {$core_top - $payload_height}] $MACRO_GRID_Y]
set pair_width [expr {2 * $payload_width + $PAYLOAD_CHANNEL}]
foreach channel {0 1 2 3} {
    lassign [dict get $span $channel] low high
    set west_x [snap [expr {($low + $high - $pair_width) / 2.0}] $site_width]
    set east_x [snap [expr {$west_x + $payload_width + $PAYLOAD_CHANNEL}] $site_width]
    put_macro [dict get $payloads [expr {2 * $channel}]] $west_x $payload_y MY
    put_macro [dict get $payloads [expr {2 * $channel + 1}]] $east_x $payload_y R0
}
