# Hand-off views of the final layout, one corner a session
#
# With several corners loaded, a timing model takes the slow clock-to-output at the fast corner too, so every
# corner gets a session of its own.
source [file join [file dirname [info script]] settings.tcl]
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)

read_db $::env(FINAL_DIR)/final.odb
switch $corner {
    slow { set libraries $SLOW_LIB_FILES }
    typical { set libraries $TYPICAL_LIB_FILES }
    fast { set libraries $FAST_LIB_FILES }
    default { error "no corner $corner" }
}
foreach lib $libraries { read_liberty $lib }
source $SET_RC_TCL
read_spef $::env(FINAL_DIR)/final_SS.spef
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(FINAL_DIR)/final_SS.spef

# Timing model
# The writer's minimum period follows no path of the block (at SS it is the constraint's period), so
# scripts/timing_model.py sets it to the period less the worst register to register setup slack written here,
# the register files included.
if {$mode eq "func"} {
    write_timing_model -library_name ${DESIGN_NAME}_$corner -cell_name $DESIGN_NAME $views/${DESIGN_NAME}_$corner.lib

    set periods [open $views/${corner}_periods.txt w]
    puts $periods "# clock, period and worst register to register setup slack in ps, and its endpoint"
    foreach clock [all_clocks] {
        if {[$clock is_generated] || [$clock is_virtual]} continue
        set registers [all_registers -clock $clock -cells]
        if {![llength $registers]} continue
        set worst ""
        foreach path [find_timing_paths -path_delay max -from $registers -to $registers -group_path_count 1] {
            if {$worst eq "" || [$path slack] < [$worst slack]} { set worst $path }
        }
        if {$worst eq ""} continue
        puts $periods [format "%s %.3f %.3f %s" [get_name $clock] [expr {[$clock period] * 1e12}] \
            [expr {[$worst slack] * 1e12}] [get_full_name [$worst pin]]]
    }
    close $periods
}

# Constraints and abstract, once
if {$corner eq "slow"} {
    write_sdc $views/${DESIGN_NAME}_$mode.sdc
    if {$mode eq "func"} { write_abstract_lef -bloat_occupied_layers $views/$DESIGN_NAME.lef }
}
