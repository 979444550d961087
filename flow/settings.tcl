# Layout settings of ontinyent_sch, by stage

# Design and kit
set DESIGN_NAME ontinyent_sch
set PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7
set TECH_LEF $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef
set SC_LEF [list \
    $PLATFORM_DIR/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $PLATFORM_DIR/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $PLATFORM_DIR/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set ADDITIONAL_LEFS [list $PLATFORM_DIR/lef/fakeregfile_32x46.lef $PLATFORM_DIR/lef/fakeregfile_128x64.lef]
set LIB_DIR $PLATFORM_DIR/lib/NLDM
set SLOW_LIB_FILES {}
foreach vt {R L SL} {
    lappend SLOW_LIB_FILES $LIB_DIR/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        lappend SLOW_LIB_FILES {*}[glob $LIB_DIR/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
    }
}
lappend SLOW_LIB_FILES $LIB_DIR/fakeregfile_32x46.lib $LIB_DIR/fakeregfile_128x64.lib
set SET_RC_TCL $PLATFORM_DIR/setRC.tcl
set MAKE_TRACKS $PLATFORM_DIR/openRoad/make_tracks.tcl
# Repair uses the cells that synthesis may use, so no flop without a scan twin comes back.
set DONT_USE_CELLS {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* DHL* DLL* DFFL* DFFASRHQN*}

# Floorplan
# Cells and macros of the synthesized netlist fill CORE_UTILIZATION percent of the core. The die is
# DIE_ASPECT_RATIO times as wide as it is high, with the long side south, and the core sits CORE_MARGIN inside.
set CORE_UTILIZATION 54
set DIE_ASPECT_RATIO 1.5
set CORE_MARGIN 1.08
set PLACE_SITE asap7sc7p5t

# Macros
# Each pair of facing macros shares a pin channel, measured between their pin edges. The macros' pins are on M4
# at a 0.096 um step, so their lower edges go on the M4 track pitch. The halo keeps rows, and so cells, clear
# of every macro edge. The path patterns give the channel and the
# pseudo-channel of each macro from its instance name.
set PAYLOAD_MACRO fakeregfile_32x46
set DESCRIPTOR_MACRO fakeregfile_128x64
set PAYLOAD_PATH {u_channel(\d).*g_pchan\[(\d)\]}
set DESCRIPTOR_PATH {u_channel(\d)}
set PAYLOAD_CHANNEL 6.48
set DESCRIPTOR_CHANNEL 7.56
set MACRO_GRID_Y 0.048
set MACRO_ROWS_HALO_X 0.54
set MACRO_ROWS_HALO_Y 0.54

# Pins
set IO_PLACER_H M4
set IO_PLACER_V M3
set LANE_PIN_PITCH 0.288
set EDGE_PIN_PITCH 0.384

# Taps
set TAP_CELL_NAME TAPCELL_ASAP7_75t_R
set TAP_DISTANCE 20

# Power grid
set PDN_RAIL_WIDTH 0.018
set PDN_M5_WIDTH 0.12
set PDN_M5_SPACING 0.072
set PDN_M5_PITCH 5.4
set PDN_M8_WIDTH 0.96
set PDN_M8_SPACING 0.96
set PDN_M8_PITCH 12.96
set PDN_M9_WIDTH 0.96
set PDN_M9_SPACING 0.96
set PDN_M9_PITCH 17.28
set PDN_M6_M7_CUT_PITCH 0.078
set PDN_M8_M9_CUT_PITCH 0.114

# Placement
# Inputs without an input delay, which the constraints bound by a maximum delay instead
set ASYNC_INPUTS {core_rst_n cfg_rst_n}
set PLACE_DENSITY 0.62
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7
set MIN_CLK_ROUTING_LAYER M4

# Scan
set SCAN_CHAINS 16
set SCAN_FLOP_MAP {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set SCAN_STRIP_HEIGHT 2.16
