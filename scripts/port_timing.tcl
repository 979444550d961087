# Port figures of a sign-off run's layout, or of a timing model under the same port constraints
set role $::env(ROLE)
set run_dir $::env(RUN_DIR)
set corner $::env(CORNER)

# The run's own file lists
source [file join [file dirname [info script]] run_files.tcl]
set lefs [run_list $run_dir/layout/export.tcl lefs]
set libs [run_list $run_dir/timing/func/$corner/sta.tcl libs]

# Layout as the run read it, or the model in a harness whose ports are the block's
foreach lib $libs { read_liberty $lib }
if {$role eq "layout"} {
    foreach lef $lefs { read_lef $lef }
    read_def $run_dir/layout/final.def
} elseif {$role eq "model"} {
    read_lef [lindex $lefs 0]
    read_lef $::env(MODEL_LEF)
    read_liberty $::env(MODEL)
    read_verilog $::env(HARNESS)
    link_design $::env(HARNESS_TOP)
} else {
    error "no role $role"
}

# Constraints in ns and fF, as the run writes them
set_cmd_units -time ns -capacitance fF
read_sdc $::env(SDC)
set_operating_conditions -analysis_type on_chip_variation
if {$role eq "layout"} { read_spef $run_dir/parasitics/$corner.spef }

# Worst path of each port, late and early, in ps
set output [open $::env(OUTPUT) w]
puts $output "port\tdirection\tdelay\tclock\tarrival\tslack"
foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach delay {max min} {
        set end [lindex [find_timing_paths -path_delay $delay $side $port -group_path_count 1] 0]
        if {$end eq "" || [$end is_unconstrained]} {
            puts $output "[get_full_name $port]\t$direction\t$delay\t-\t-\t-"
            continue
        }
        puts $output [format "%s\t%s\t%s\t%s\t%.3f\t%.3f" [get_full_name $port] $direction $delay \
            [get_name [$end target_clk]] [expr {[$end data_arrival_time] * 1e12}] [expr {[$end slack] * 1e12}]]
    }
}
close $output
