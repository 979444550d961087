# ontinyent_sch functional mode, in ps and fF

# core_clk
create_clock -name core_clk -period 1111.1 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Forwarded lane clocks
# Jitter is common to a lane's data and its forwarded clock, so these clocks carry a token 1 ps only.
foreach lane {0 1 2 3} {
    create_generated_clock -name fwd_clk$lane -source [get_ports core_clk] -divide_by 1 [get_ports fwd_clk$lane]
    set_clock_uncertainty 1 [get_clocks fwd_clk$lane]
}

# cfg_clk
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 150 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# Test controls
# Scan shift is off and the reset synchronizers are in use in functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register files have a typical Liberty view only, so their arcs and checks carry 10%.
set register_files [get_lib_cells {*/fakeregfile_32x46 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $register_files
set_timing_derate -late -cell_delay 1.10 $register_files
set_timing_derate -early -cell_check 1.10 $register_files
set_timing_derate -late -cell_check 1.10 $register_files

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set cfg_reference [at_mean_arrival cfg_clk]

# North edge, network-on-chip request port
set noc_inputs [get_ports {noc_req_valid noc_req_data[*]}]
set_input_delay {*}$core_reference -max 725 $noc_inputs
set_input_delay {*}$core_reference -min 0 $noc_inputs
set_output_delay {*}$core_reference -max 725 [get_ports noc_req_ready]
set_output_delay {*}$core_reference -min 0 [get_ports noc_req_ready]

# East edge, data-path neighbor
set_input_delay {*}$core_reference -max 500 [get_ports {dp_col_stall[*]}]
set_input_delay {*}$core_reference -min 0 [get_ports {dp_col_stall[*]}]
set dp_outputs [get_ports {dp_col_valid[*] dp_col_tag[*]}]
set_output_delay {*}$core_reference -max 500 $dp_outputs
set_output_delay {*}$core_reference -min 0 $dp_outputs

# West edge, register port
set csr_inputs [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set_input_delay {*}$cfg_reference -max 2500 $csr_inputs
set_input_delay {*}$cfg_reference -min 0 $csr_inputs
set csr_outputs [get_ports {csr_ack csr_rdata[*]}]
set_output_delay {*}$cfg_reference -max 2500 $csr_outputs
set_output_delay {*}$cfg_reference -min 0 $csr_outputs

# South edge, PHY lanes
# Every lane bit must switch within 45 ps of its forwarded-clock edge at the pins. The data and the clock
# leave on the same core_clk edge, so setup is checked on that edge (multicycle 0) and hold with it (-1).
# The testbench asserts that every lane bit changes only at a rising edge of its own forwarded clock.
foreach lane {0 1 2 3} {
    set lane_outputs [get_ports lane${lane}_cmd[*]]
    set_output_delay -clock fwd_clk$lane -max -45 $lane_outputs
    set_output_delay -clock fwd_clk$lane -min 45 $lane_outputs
    set_multicycle_path 0 -setup -to $lane_outputs
    set_multicycle_path -1 -hold -to $lane_outputs
}

# Resets
# Both resets are asynchronous and enter through three-flop synchronizers, so they get a bound and no hold check.
set reset_ports [get_ports {core_rst_n cfg_rst_n}]
set_max_delay 1100 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Scan ports
# The chains do not shift in functional mode, but the ports keep their shift budget of 40% of the period on
# their chain's clock, so that every port and scan input stays timed.
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set core_scan_inputs [get_ports [lmap chain $core_chains { format {scan_in[%d]} $chain }]]
set core_scan_outputs [get_ports [lmap chain $core_chains { format {scan_out[%d]} $chain }]]
set_input_delay {*}$core_reference -max 444 $core_scan_inputs
set_input_delay {*}$core_reference -min 0 $core_scan_inputs
set_output_delay {*}$core_reference -max 444 $core_scan_outputs
set_output_delay {*}$core_reference -min 0 $core_scan_outputs
set_input_delay {*}$cfg_reference -max 2000 [get_ports {scan_in[15]}]
set_input_delay {*}$cfg_reference -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$cfg_reference -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$cfg_reference -min 0 [get_ports {scan_out[15]}]

# Crossings between cfg_clk and core_clk
# The register port's levels cross through two-flop synchronizers and its data is held steady under them.
# The bound keeps every crossing within one core_clk cycle, and hold does not apply between unrelated clocks.
set_max_delay 1100 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay 1100 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
