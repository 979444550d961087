# Global placement and scan stitch
source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_db $results/2_3_scan.odb
foreach lib $SLOW_LIB_FILES { read_liberty $lib }
read_sdc $::env(SDC_FILE)
source $SET_RC_TCL
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Placement
global_placement -timing_driven -density $PLACE_DENSITY

# Scan chains
source [file join [file dirname [info script]] scan_stitch.tcl]

write_db $results/3_1_global.odb
write_def $results/3_1_global.def
