# ontinyent_sch scan shift mode, in ps and fF

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Forwarded lane clocks
# They run as in functional mode, though no lane bit is timed against them while the chains shift.
foreach lane {0 1 2 3} {
    create_generated_clock -name fwd_clk$lane -source [get_ports core_clk] -divide_by 1 [get_ports fwd_clk$lane]
    set_clock_uncertainty 1 [get_clocks fwd_clk$lane]
}

# cfg_clk
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 150 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# Test controls
# Every scan flop takes its scan input. scan_mode also lets a low reset pin reach its domain's reset past the
# synchronizer.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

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

# Scan chains
# Chains 0 to 14 hold the core_clk flops and chain 15 the cfg_clk flops. The tester gets 40% of the
# shift period on each side.
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set core_scan_inputs [get_ports [lmap chain $core_chains { format {scan_in[%d]} $chain }]]
set core_scan_outputs [get_ports [lmap chain $core_chains { format {scan_out[%d]} $chain }]]
set cfg_scan_input [get_ports {scan_in[15]}]
set cfg_scan_output [get_ports {scan_out[15]}]
set_input_delay {*}$core_reference -max 4000 $core_scan_inputs
set_input_delay {*}$core_reference -min 0 $core_scan_inputs
set_output_delay {*}$core_reference -max 4000 $core_scan_outputs
set_output_delay {*}$core_reference -min 0 $core_scan_outputs
set_input_delay {*}$cfg_reference -max 4000 $cfg_scan_input
set_input_delay {*}$cfg_reference -min 0 $cfg_scan_input
set_output_delay {*}$cfg_reference -max 4000 $cfg_scan_output
set_output_delay {*}$cfg_reference -min 0 $cfg_scan_output

# Functional ports
# They stand still while the chains shift, but the flops' data pins are still checked, so the ports keep
# their functional budgets on their own clocks.
set noc_inputs [get_ports {noc_req_valid noc_req_data[*]}]
set_input_delay {*}$core_reference -max 725 $noc_inputs
set_input_delay {*}$core_reference -min 0 $noc_inputs
set_output_delay {*}$core_reference -max 725 [get_ports noc_req_ready]
set_output_delay {*}$core_reference -min 0 [get_ports noc_req_ready]

set_input_delay {*}$core_reference -max 500 [get_ports {dp_col_stall[*]}]
set_input_delay {*}$core_reference -min 0 [get_ports {dp_col_stall[*]}]
set dp_outputs [get_ports {dp_col_valid[*] dp_col_tag[*]}]
set_output_delay {*}$core_reference -max 500 $dp_outputs
set_output_delay {*}$core_reference -min 0 $dp_outputs

set csr_inputs [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set_input_delay {*}$cfg_reference -max 2500 $csr_inputs
set_input_delay {*}$cfg_reference -min 0 $csr_inputs
set csr_outputs [get_ports {csr_ack csr_rdata[*]}]
set_output_delay {*}$cfg_reference -max 2500 $csr_outputs
set_output_delay {*}$cfg_reference -min 0 $csr_outputs

# The PHY ignores the lanes while the chains shift, so their bits keep a loose budget on core_clk.
set lane_outputs [get_ports {lane0_cmd[*] lane1_cmd[*] lane2_cmd[*] lane3_cmd[*]}]
set_output_delay {*}$core_reference -max 500 $lane_outputs
set_output_delay {*}$core_reference -min 0 $lane_outputs

# Resets
# The tester holds both resets high while the chains shift, so the synchronizers give no reset. In scan_mode a
# low pin would reach the resets past them, so both stay asynchronous inputs with a bound and no hold check.
set reset_ports [get_ports {core_rst_n cfg_rst_n}]
set_max_delay 1100 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Crossings between cfg_clk and core_clk
# The tester runs the two clocks apart, and only functional paths cross between them.
set_max_delay 1100 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay 1100 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
