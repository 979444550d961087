# Lane windows on the routed layout at one corner, for each flavour of every lane's gate and delay cell
#
# One corner is loaded a session, because with several corners a generated clock's latency mixes them. Every
# flavour of a cell has the same footprint and pins, so each candidate is timed on the routed wires as they are.
source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set corner $::env(LANE_CORNER)

read_db $results/6_1_eco.odb
foreach lib [dict get [list SS $SLOW_LIB_FILES TT $TYPICAL_LIB_FILES FF $FAST_LIB_FILES] $corner] { read_liberty $lib }
source $SET_RC_TCL
read_spef $results/6_1_eco.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $results/6_1_eco.spef
set block [ord::get_db_block]

set table [open $reports/6_2_lanes_$corner.txt w]
puts $table "# corner lane gate_flavour delay_flavour setup_ps hold_ps current"
foreach lane {0 1 2 3} {
    set cells [lane_clock_cells $block $lane]
    set masters [lmap inst $cells { [$inst getMaster] getName }]
    foreach inst $cells { $inst setDoNotTouch 0 }
    foreach gate_flavour $LANE_FLAVOURS {
        foreach delay_flavour $LANE_FLAVOURS {
            set wanted [list [lane_flavour [lindex $masters 0] $gate_flavour]]
            foreach master [lrange $masters 1 end] { lappend wanted [lane_flavour $master $delay_flavour] }
            foreach inst $cells master $wanted { replace_cell [$inst getName] $master }
            lassign [lane_slack $lane] setup hold
            puts $table [format "%s %d %s %s %.2f %.2f %d" $corner $lane $gate_flavour $delay_flavour $setup $hold \
                [expr {$wanted eq $masters}]]
        }
    }
    foreach inst $cells master $masters { replace_cell [$inst getName] $master }
}
close $table
