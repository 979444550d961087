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
# The outline is frozen with the RTL. It was sized for 54% starting utilization at a ratio of 1.5 and stays
# fixed, so that no later netlist change moves it. The floorplan check holds the design to these figures.
set DIE_AREA {0 0 190.35 126.90}
set CORE_AREA {1.08 1.08 189.27 125.82}
set CORE_UTILIZATION 54
set DIE_ASPECT_RATIO 1.5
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
# The router reaches a descriptor SRAM's M4 pins without breaking spacing to the SRAM's own M4 supply stripes
# only where the M3 and M5 tracks cross its pin column at these offsets, in um from the column's west edge to the
# next track east of it, by orientation. Each descriptor SRAM moves by the least step that meets both and keeps
# it on the site grid.
set DESCRIPTOR_TRACK_OFFSETS {R0 {M3 0.027 M5 0.018} MY {M3 0.025 M5 0.028}}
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
# The M5 to M8 via stacks leave M6 pads as tall as the M8 straps, and M6 allows 640 nm at most.
set PDN_M8_WIDTH 0.544
set PDN_M8_SPACING 0.96
set PDN_M8_PITCH 12.96
set PDN_M9_WIDTH 0.96
set PDN_M9_SPACING 0.96
# The supply pins are the M9 straps. At a 17.28 um pitch a payload SRAM could lie 8 um from the nearest pin,
# and its current crossed that distance on the 0.544 um M8 straps; at 5.76 um no SRAM is more than 2.9 um away.
set PDN_M9_PITCH 5.76
set PDN_M6_M7_CUT_PITCH 0.078
set PDN_MACRO_M5_PITCH 0.54
set PDN_MACRO_M5_OFFSET 0.3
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

# Corners
# Repair after the clock tree weighs setup and hold at SS and hold at FF. The register files have a typical view
# only, which stands in every corner.
set FAST_LIB_FILES {}
set TYPICAL_LIB_FILES {}
foreach vt {R L SL} {
    lappend FAST_LIB_FILES $LIB_DIR/asap7sc7p5t_SEQ_${vt}VT_FF_nldm_220123.lib
    lappend TYPICAL_LIB_FILES $LIB_DIR/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        lappend FAST_LIB_FILES {*}[glob $LIB_DIR/asap7sc7p5t_${group}_${vt}VT_FF_nldm_*.lib.gz]
        lappend TYPICAL_LIB_FILES {*}[glob $LIB_DIR/asap7sc7p5t_${group}_${vt}VT_TT_nldm_*.lib.gz]
    }
}
lappend FAST_LIB_FILES $LIB_DIR/fakeregfile_32x46.lib $LIB_DIR/fakeregfile_128x64.lib
lappend TYPICAL_LIB_FILES $LIB_DIR/fakeregfile_32x46.lib $LIB_DIR/fakeregfile_128x64.lib
set RCX_RULES $PLATFORM_DIR/rcx_patterns.rules

# Every stage after the clock tree times SS and FF together
proc read_repair_corners {} {
    define_corners slow fast
    foreach lib $::SLOW_LIB_FILES { read_liberty -corner slow $lib }
    foreach lib $::FAST_LIB_FILES { read_liberty -corner fast $lib }
}

# Start of each repairing stage: its database, both corners, the kit's wire RC, the cells and the layers
proc open_stage {database} {
    read_db $database
    read_repair_corners
    source $::SET_RC_TCL
    set_dont_use $::DONT_USE_CELLS
    set_routing_layers -signal $::MIN_ROUTING_LAYER-$::MAX_ROUTING_LAYER \
        -clock $::MIN_CLK_ROUTING_LAYER-$::MAX_ROUTING_LAYER
}

# Extracted wires reach the timer through a SPEF file.
proc read_extraction {file} {
    extract_parasitics -ext_model_file $::RCX_RULES
    write_spef $file
    read_spef $file
}

# Port buffers
set PORT_BUFFER BUFx2_ASAP7_75t_R

# Clock tree
# LVT buffers only, because RVT ones put the insertion delay near the 350 ps limit. Clock wires are estimated on
# M5, where the tree is routed, and not with the platform's default clock resistance.
set CTS_BUFFERS {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set CTS_ROOT_BUFFER BUFx24_ASAP7_75t_L
set CTS_WIRE_LAYER M5
set CTS_MAX_SLEW 60
# No skew on purpose, so that timing repair leaves the tree as it was built
set CTS_MAX_SKEW 0
set MACRO_CLOCK_PINS {wclk rclk}
set MACRO_CLOCK_BUFFER BUFx12f_ASAP7_75t_L

# Lane clocks
# Each forwarded clock gets a chain of these after its gate, long enough to centre its lane's window at SS.
set LANE_DELAY_CELL BUFx2_ASAP7_75t_L
set LANE_DELAY_LIMIT 12
# Each lane's flops and its gate share a leaf buffer of the first kind, and each lane flop's scan branch leaves
# through one of the second.
set LANE_CLOCK_BUFFER BUFx16f_ASAP7_75t_L
set LANE_SCAN_BUFFER BUFx2_ASAP7_75t_R
# After routing, the gate and the delay cells of each lane take the threshold voltage that centres its window over
# SS, TT and FF together.
set LANE_FLAVOURS {R L SL}

proc lane_flavour {master flavour} {
    if {![regsub {_ASAP7_75t_(R|L|SL)$} $master _ASAP7_75t_$flavour name]} { error "$master has no flavour" }
    return $name
}

# A lane's clock gate, then the delay cells from the gate to its fwd_clk pin
proc lane_clock_cells {block lane} {
    set cells {}
    set net [[$block findBTerm fwd_clk$lane] getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} { error "fwd_clk$lane: [$net getName] has no driver" }
        set master [[$driver getMaster] getName]
        if {[regexp {^ICG} $master]} { return [linsert $cells 0 $driver] }
        if {![regexp {^BUF} $master] || [llength $cells] > $::LANE_DELAY_LIMIT} {
            error "fwd_clk$lane: $master [$driver getName] between its gate and its pin"
        }
        set cells [linsert $cells 0 $driver]
        set net [[$driver findITerm A] getNet]
    }
}

# Worst setup and hold slack over a lane's pins, against its +/-45 ps window
proc lane_slack {lane} {
    set slacks {}
    foreach delay {max min} {
        with_output_to_variable text {
            report_checks -path_delay $delay -to [get_ports lane${lane}_cmd*] -format end -group_path_count 1
        }
        set worst ""
        foreach line [split $text "\n"] {
            if {[regexp {^\s*lane\S+\s+\(output\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> required arrival slack]} {
                if {$worst eq "" || $slack < $worst} { set worst $slack }
            }
        }
        if {$worst eq ""} { error "lane $lane: no $delay path to its pins" }
        lappend slacks $worst
    }
    return $slacks
}

# Repair after the tree
set SETUP_MARGIN 10
set HOLD_MARGIN 8

# Margins in percent of each slew and load limit, on global routes and on the routed layout
set ROUTE_LIMIT_MARGIN 10
set ECO_LIMIT_MARGIN 5

# Routing
# Plain fill for each threshold voltage's implant. Decap cells are left out, because their metal can break
# spacing to the wires that are already routed.
set FILL_CELLS {}
foreach vt {R L SL} { lappend FILL_CELLS FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }
set GDS_FILES [list $PLATFORM_DIR/gds/asap7sc7p5t_28_R_220121a.gds $PLATFORM_DIR/gds/asap7sc7p5t_28_L_220121a.gds \
    $PLATFORM_DIR/gds/asap7sc7p5t_28_SL_220121a.gds]
set LAYER_MAP_TECH $PLATFORM_DIR/KLayout/asap7.lyt
# The register files have no layout in the kit, so the merge leaves them as empty cells.
set GDS_ALLOW_EMPTY {fakeregfile_.*}
