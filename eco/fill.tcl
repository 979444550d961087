# Fill kept under its names across an ECO

proc save_fill {block} {
    set fill {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
    }
    return $fill
}

# Each saved fill cell returns under its name unless a new cell overlaps it. The gaps left get fill of new names
# with the prefix given. Returns the names of the fill cells that did not return.
proc restore_fill {block db fill added prefix} {
    set boxes {}
    foreach inst $added {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set displaced {}
    foreach entry $fill {
        lassign $entry name master x y orient
        set cell [$db findMaster $master]
        set x_max [expr {$x + [$cell getWidth]}]
        set y_max [expr {$y + [$cell getHeight]}]
        set free 1
        foreach box $boxes {
            lassign $box box_x box_y box_x_max box_y_max
            if {$x < $box_x_max && $box_x < $x_max && $y < $box_y_max && $box_y < $y_max} { set free 0; break }
        }
        if {!$free} { lappend displaced $name; continue }
        set inst [odb::dbInst_create $block $cell $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    filler_placement -prefix $prefix $::FILL_CELLS
    global_connect
    return $displaced
}
