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
# The die height solves (ratio * h - 2m)(h - 2m) = core area. It is then rounded to an even number of rows,
# which keeps the width exactly 1.5 times the height and puts both core edges on the site grid.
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
set core_area [expr {($cell_area + $macro_area) / ($CORE_UTILIZATION / 100.0)}]
set margin $CORE_MARGIN
set ratio $DIE_ASPECT_RATIO
set height [expr {((1 + $ratio) * $margin + sqrt(pow((1 + $ratio) * $margin, 2) - $ratio * (4 * $margin * $margin - $core_area))) / $ratio}]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $PLACE_SITE]
    if {$site ne "NULL"} break
}
set row_height [ord::dbu_to_microns [$site getHeight]]
set rows [expr {2 * round(($height - 2 * $margin) / (2 * $row_height))}]
set height [expr {$rows * $row_height + 2 * $margin}]
set width [expr {$ratio * $height}]
initialize_floorplan -site $PLACE_SITE \
    -die_area [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $MAKE_TRACKS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

set outline [open $reports/floorplan.txt w]
puts $outline [format "cell_area_um2 %.3f" $cell_area]
puts $outline [format "macro_area_um2 %.3f" $macro_area]
puts $outline [format "die_um %.3f %.3f" $width $height]
puts $outline [format "core_area_um2 %.3f" [expr {($width - 2 * $margin) * ($height - 2 * $margin)}]]
close $outline

# Macros and pins
source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] pins.tcl]

# Taps
tapcell -distance $TAP_DISTANCE -tapcell_master $TAP_CELL_NAME -endcap_master $TAP_CELL_NAME \
    -halo_width_x $MACRO_ROWS_HALO_X -halo_width_y $MACRO_ROWS_HALO_Y

write_db $results/2_1_floorplan.odb
write_def $results/2_1_floorplan.def
