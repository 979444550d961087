# Worst path of each path group in one mode and corner of a sign-off run
set run_dir $::env(RUN_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set check $::env(CHECK)
set output_dir $::env(OUTPUT_DIR)
file mkdir $output_dir

# The run's own file lists
source [file join [file dirname [info script]] run_files.tcl]
set lefs [run_list $run_dir/layout/export.tcl lefs]
set libs [run_list $run_dir/timing/$mode/$corner/sta.tcl libs]

# Layout, libraries and constraints as the run read them
foreach lef $lefs { read_lef $lef }
foreach lib $libs { read_liberty $lib }
read_def $run_dir/layout/final.def

# The run writes its effective SDC in ns and fF.
set_cmd_units -time ns -capacitance fF
read_sdc $run_dir/timing/$mode/$corner/effective.sdc
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The SDC sets the port loads, which the timer takes in only when the parasitics are read after it.
read_spef $run_dir/parasitics/$corner.spef

# Registers and register files
set core_flops {}
set macros {}
foreach cell [all_registers -cells] {
    if {[string match fakeregfile* [get_property $cell ref_name]]} {
        lappend macros $cell
    }
}
foreach cell [all_registers -clock core_clk -cells] {
    if {![string match fakeregfile* [get_property $cell ref_name]]} {
        lappend core_flops $cell
    }
}
if {![llength $core_flops] || ![llength $macros]} {
    error "found [llength $core_flops] core_clk flops and [llength $macros] register files"
}

proc report_group {name args} {
    global check output_dir
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    report_checks -path_delay $delay -format full_clock_expanded -fields {input_pin slew cap fanout} \
        -digits 4 {*}$args > $output_dir/$name.rpt
}

# Path groups
if {$mode eq "func"} {
    report_group core_registers -from $core_flops -to $core_flops
    report_group sram_in -to $macros
    report_group sram_out -from $macros
    report_group north_in -from [get_ports {noc_req_valid noc_req_data[*]}]
    report_group north_out -to [get_ports noc_req_ready]
    report_group east_in -from [get_ports {dp_col_stall[*]}]
    report_group east_out -to [get_ports {dp_col_valid[*] dp_col_tag[*]}]
    report_group west_in -from [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
    report_group west_out -to [get_ports {csr_ack csr_rdata[*]}]
    report_group lanes -to [get_ports {lane0_cmd[*] lane1_cmd[*] lane2_cmd[*] lane3_cmd[*]}]
    report_group crossing_to_core -from [get_clocks cfg_clk] -to [get_clocks core_clk]
    report_group crossing_to_cfg -from [get_clocks core_clk] -to [get_clocks cfg_clk]
} else {
    report_group shift
}

set done [open $output_dir/done w]
puts $done "$mode $corner $check"
close $done
