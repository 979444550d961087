# Synthesis at the slow corner: gatesyn tools/synth.tcl OUT_DIR [QUEUE_DEPTH]

set out_dir [lindex $argv 0]
set queue_depth [lindex $argv 1]
set design ontinyent_sch
file mkdir $out_dir

set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# Libraries
# The first library sets the units, so a standard-cell file comes first and the register files last.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt {R L SL} {
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
    }
}
lappend libs $lib_dir/fakeregfile_32x46.lib $lib_dir/fakeregfile_128x64.lib

# DFFHQx4 has no scan twin, so every flop maps to DFFHQN and the layout swaps it for SDFH. Scan flops come
# only from the layout. The platform's sub-unit drives stay out, as in the stock flow.
set dont_use {DFFHQx4_* DFFLQ* DFFLQN* DFFASRHQN* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}
read_liberty -dont_use $dont_use {*}[lsort -unique $libs]

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/fakeregfile_32x46.lef $lef_dir/fakeregfile_128x64.lef

# Registers keep their RTL names, so that the sign-off register trace and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Sources, the package first
set rtl_options [list -top $design]
if {$queue_depth ne ""} { lappend rtl_options -parameter QUEUE_DEPTH=$queue_depth }
read_rtl {*}$rtl_options {*}$::env(RTL_FILES)
link_design

read_sdc -read_dir /opt/signoff constraints/func.sdc

# Build
synthesize -stages $out_dir/stages

# Results
write_netlist $out_dir/$design.v
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 -format end > $out_dir/worst_ends.rpt
report_checks -path_count 5 > $out_dir/worst_paths.rpt
