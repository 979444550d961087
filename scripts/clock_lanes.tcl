# Clock tree and lane window figures of one layout, at one corner and in one mode
source [file join [file dirname [info script]] .. flow settings.tcl]

set corner $::env(CORNER)
set mode $::env(MODE)
set spef [expr {[info exists ::env(SPEF_FILE)] ? $::env(SPEF_FILE) : ""}]
set output [open $::env(OUTPUT).tmp w]
puts $output "corner $corner"
puts $output "mode $mode"
puts $output "layout $::env(LAYOUT_DEF)"

# Libraries of the corner
# The register files have a typical view only, which stands in at every corner.
set corner_libs {}
foreach vt {R L SL} {
    lappend corner_libs {*}[glob $LIB_DIR/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib]
    foreach group {AO INVBUF OA SIMPLE} {
        lappend corner_libs {*}[lsort [glob $LIB_DIR/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib.gz]]
    }
}
lappend corner_libs $LIB_DIR/fakeregfile_32x46.lib $LIB_DIR/fakeregfile_128x64.lib

# Design
read_lef $TECH_LEF
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] { read_lef $lef }
foreach lib $corner_libs { read_liberty $lib }
read_def $::env(LAYOUT_DEF)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Parasitics
if {$spef ne ""} {
    read_spef $spef
    puts $output "parasitics $spef"
} else {
    source $SET_RC_TCL
    estimate_parasitics -placement
    puts $output "parasitics estimated from placement"
}

proc clock_names {pin} {
    set names {}
    foreach clock [get_property $pin clocks] { lappend names [get_name $clock] }
    return [lsort -unique $names]
}

# Some timers take no port, nor a port's pin, in get_nets -of_objects, so a port's net is found by its name,
# which the layout gives it.
proc net_of {object} {
    if {![catch {get_property $object is_port} port] && $port} {
        return [get_nets -quiet [get_full_name $object]]
    }
    if {[catch {get_nets -quiet -of_objects $object} net] || $net eq ""} {
        set net [get_nets -quiet [get_full_name $object]]
    }
    return $net
}

proc output_pins {pin} {
    set cell [get_cells -of_objects $pin]
    return [get_pins -of_objects $cell -filter "direction == output"]
}

# Clock tree by walking from each clock port
# A load whose cell passes a clock on (buffer, inverter, gate) is part of the tree. Any other load is a sink,
# which is a flop or register file clock pin, or a forwarded clock port.
set tree_pins {}
set sinks {}
set frontier {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[get_property $source is_port] && [get_property $source direction] eq "input"} {
            lappend frontier $source
        }
    }
}
set visited [dict create]
while {[llength $frontier]} {
    set driver [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    set name [get_full_name $driver]
    if {[dict exists $visited $name]} continue
    dict set visited $name 1
    lappend tree_pins $driver
    set net [net_of $driver]
    if {$net eq ""} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        lappend tree_pins $load
        set passed 0
        foreach next [output_pins $load] {
            if {[llength [clock_names $next]]} {
                lappend frontier $next
                set passed 1
            }
        }
        if {!$passed} { lappend sinks $load }
    }
    foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
        lappend tree_pins $port
    }
}

# Annotation
# A driver that the parasitics leave out would be timed with no wire at all. Those of the clock tree and the
# lane pins are listed, and the checks fail on them.
set unannotated [dict create]
if {$spef ne ""} {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    foreach line [split $annotation "\n"] {
        if {[regexp {^\s+(\S+)\s*$} $line -> name]} { dict set unannotated $name 1 }
    }
}
puts $output "unannotated_drivers [dict size $unannotated]"

# Clock pin slew against the limits of the constraints and the library
set worst_slew 0
set worst_pin ""
set tree_names [dict create]
foreach pin $tree_pins {
    set name [get_full_name $pin]
    dict set tree_names $name 1
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin $name
    }
}
puts $output [format "tree_pins %d" [dict size $tree_names]]
foreach name [dict keys $tree_names] {
    if {[dict exists $unannotated $name]} { puts $output "unannotated_clock $name" }
}
puts $output [format "worst_slew %.2f %s" $worst_slew $worst_pin]

with_output_to_variable slew_report { report_check_types -max_slew -violators -verbose }
set violators 0
set marked 0
set over_limit {}
foreach line [split $slew_report "\n"] {
    if {[regexp {VIOLATED} $line]} { incr marked }
    if {[regexp {^Pin\s+(\S+)} $line -> name]} {
        incr violators
        if {[dict exists $tree_names $name]} { lappend over_limit $name }
    }
    if {[regexp {^\s*max slew\s+(-?[0-9.]+)} $line -> limit]} { set limit_of($name) $limit }
}
puts $output "slew_violators $violators $marked"
foreach name $over_limit {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports $name] }
    puts $output [format "slew_over %s %.2f %s" $name [get_property $pin slew_max] $limit_of($name)]
}

# Lane windows
# Each lane's bits are timed against its forwarded clock at the pins with no external delay and no uncertainty,
# so the setup slack is minus the latest data offset after the clock edge and the hold slack the earliest one.
# The derates of the constraints stay on both arms, and reconvergence credit removes them from the shared path.
if {$mode eq "func"} {
    foreach lane {0 1 2 3} {
        set clock fwd_clk$lane
        set_clock_uncertainty 0 [get_clocks $clock]
        set bits [get_ports lane${lane}_cmd[*]]
        set_output_delay -clock $clock -max 0 $bits
        set_output_delay -clock $clock -min 0 $bits
        # The timer gives no arrival on a port, so the clock edge is read at the cell that drives it.
        set driver [get_pins -of_objects [net_of [get_ports $clock]] -filter "direction == output"]
        puts $output [format "lane_clock %d %.2f %.2f" $lane \
            [get_property $driver arrival_min_rise] [get_property $driver arrival_max_rise]]
        for {set bit 0} {$bit < 72} {incr bit} {
            set port [get_ports lane${lane}_cmd\[$bit\]]
            foreach driver [get_pins -quiet -of_objects [net_of $port] -filter "direction == output"] {
                if {[dict exists $unannotated [get_full_name $driver]]} {
                    puts $output "unannotated_lane $lane $bit [get_full_name $driver]"
                }
            }
            set figures {}
            # A path end lives only until the next search, so its slack is read at once.
            foreach edge {rise fall} {
                foreach delay {min max} sign {1 -1} {
                    set ends [find_timing_paths -to $port -${edge}_to $port -path_delay $delay]
                    if {[llength $ends] == 1} { lappend figures [expr {$sign * [get_property $ends slack]}] }
                }
            }
            if {[llength $figures] == 4} {
                puts $output [format "lane_bit %d %d %.2f %.2f %.2f %.2f" $lane $bit {*}$figures]
                continue
            }

            # A bit with no timed path must be tied, through buffers at most.
            set driver [get_pins -of_objects [net_of $port] -filter "direction == output"]
            for {set depth 0} {$depth < 8 && [llength $driver] == 1} {incr depth} {
                set cell [get_cells -of_objects $driver]
                set master [get_name [get_lib_cells -of_objects $cell]]
                if {[string match TIE* $master]} break
                set input [get_pins -of_objects $cell -filter "direction == input"]
                if {[llength $input] != 1} break
                set driver [get_pins -of_objects [net_of $input] -filter "direction == output"]
            }
            if {[string match TIE* $master]} {
                puts $output "lane_tied $lane $bit [get_full_name $cell]"
            } else {
                puts $output "lane_untimed $lane $bit"
            }
        }
    }
}

# Insertion delay and skew of core_clk without derates
unset_timing_derate
set latest -1e30
set earliest 1e30
set count 0
foreach sink $sinks {
    if {[get_property $sink is_port]} continue
    if {"core_clk" ni [clock_names $sink]} continue
    set late [get_property $sink arrival_max_rise]
    set early [get_property $sink arrival_min_rise]
    incr count
    if {$late > $latest} {
        set latest $late
        set latest_pin [get_full_name $sink]
    }
    if {$early < $earliest} {
        set earliest $early
        set earliest_pin [get_full_name $sink]
    }
}
if {$count} {
    puts $output [format "core_sinks %d" $count]
    puts $output [format "core_latest %.2f %s" $latest $latest_pin]
    puts $output [format "core_earliest %.2f %s" $earliest $earliest_pin]
}
puts $output "end"
close $output
file rename -force $::env(OUTPUT).tmp $::env(OUTPUT)
