# Floorplan: outline, macros, pins and taps
source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# Design
read_lef $TECH_LEF
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] { read_lef $lef }
foreach lib $SLOW_LIB_FILES { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $DESIGN_NAME
read_sdc $::env(SDC_FILE)
source $SET_RC_TCL
set_dont_use $DONT_USE_CELLS

# Outline
initialize_floorplan -site $PLACE_SITE -die_area $DIE_AREA -core_area $CORE_AREA
source $MAKE_TRACKS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
lassign $DIE_AREA die_left die_bottom die_right die_top
lassign $CORE_AREA core_left core_bottom core_right core_top
set width [expr {$die_right - $die_left}]
set height [expr {$die_top - $die_bottom}]
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]

set outline [open $reports/floorplan.txt w]
puts $outline [format "cell_area_um2 %.3f" $cell_area]
puts $outline [format "macro_area_um2 %.3f" $macro_area]
puts $outline [format "die_um %.3f %.3f" $width $height]
puts $outline [format "core_area_um2 %.3f" $core_area]
puts $outline [format "utilization_pct %.2f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $outline

# Macros and pins
source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] pins.tcl]

# Taps
tapcell -distance $TAP_DISTANCE -tapcell_master $TAP_CELL_NAME -endcap_master $TAP_CELL_NAME \
    -halo_width_x $MACRO_ROWS_HALO_X -halo_width_y $MACRO_ROWS_HALO_Y

write_db $results/2_1_floorplan.odb
write_def $results/2_1_floorplan.def
