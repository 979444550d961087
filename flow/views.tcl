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
if {$mode eq "func"} {
    write_timing_model -library_name ${DESIGN_NAME}_$corner -cell_name $DESIGN_NAME $views/${DESIGN_NAME}_$corner.lib
}

# Constraints and abstract, once
if {$corner eq "slow"} {
    write_sdc $views/${DESIGN_NAME}_$mode.sdc
    if {$mode eq "func"} { write_abstract_lef -bloat_occupied_layers $views/$DESIGN_NAME.lef }
}
