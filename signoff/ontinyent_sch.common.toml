# Ontinyent-SCH sign-off settings shared by every release
patience = 3

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Register-file macros
[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/sim/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.sv"]

# Scan chains
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# Scan ports, timed in both modes on their chain's clock
[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]

# Shift mode: the functional ports keep their budgets at the shift clock
[[timing.port]]
name = "noc_*"
modes = ["shift"]
input_ns = [0.0, 0.725]
output_ns = [0.0, 0.725]

[[timing.port]]
name = "dp_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "csr_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "lane*"
modes = ["shift"]
output_ns = [0.0, 0.5]

# Structure of the final netlist
[[allow]]
what = "constant_output"
names = ["dp_col_tag[0]", "dp_col_tag[1]", "dp_col_tag[2]", "dp_col_tag[17]", "dp_col_tag[18]", "dp_col_tag[32]", "dp_col_tag[34]", "dp_col_tag[50]", "dp_col_tag[64]", "dp_col_tag[65]", "dp_col_tag[81]", "dp_col_tag[96]"]
reason = "bits 2:0 of each report word carry the pseudo-channel number, so a bit that is 0 in that number is low in every cycle"

[[allow]]
what = "constant_output"
names = ["lane0_cmd[20]", "lane0_cmd[21]", "lane0_cmd[22]", "lane0_cmd[56]", "lane0_cmd[57]", "lane0_cmd[58]", "lane1_cmd[20]", "lane1_cmd[21]", "lane1_cmd[22]", "lane1_cmd[56]", "lane1_cmd[57]", "lane1_cmd[58]", "lane2_cmd[20]", "lane2_cmd[21]", "lane2_cmd[22]", "lane2_cmd[56]", "lane2_cmd[57]", "lane2_cmd[58]", "lane3_cmd[20]", "lane3_cmd[21]", "lane3_cmd[22]", "lane3_cmd[56]", "lane3_cmd[57]", "lane3_cmd[58]"]
reason = "bits 2:0 of every column command are zero by the lane bit map, so these lane bits are tied low"

[[allow]]
what = "unread_input"
names = ["csr_addr[0]", "csr_addr[1]", "csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]", "noc_req_data[0]", "noc_req_data[1]", "noc_req_data[2]", "noc_req_data[3]", "noc_req_data[4]", "noc_req_data[5]", "noc_req_data[6]", "noc_req_data[7]", "noc_req_data[8]", "noc_req_data[9]", "noc_req_data[10]", "noc_req_data[11]", "noc_req_data[12]", "noc_req_data[13]", "noc_req_data[14]", "noc_req_data[15]"]
reason = "the register port ignores address bits 1:0, no register is wider than 16 bits, and request bits 15:0 are reserved and ignored"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset pin is sampled by three-flop synchronizers, one on its own clock and, for core_rst_n, one on cfg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr_port.request_q"]
reason = "request level of the register handshake, taken into core_clk by a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.acknowledge_q"]
reason = "acknowledge level of the register handshake, taken into cfg_clk by a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_csr_port.write_q", "u_csr_port.address_q", "u_csr_port.wdata_q"]
reason = "the front end loads them with the request level and holds them until the acknowledge falls, and the core copies them at the edge that first sees the synchronized request, two core_clk edges or more after the first edge that could sample the level, by when they have settled within the 1.1 ns bound"

[[crossing]]
scheme = "qualified"
from = ["u_csr.read_data_q"]
reason = "held steady while the acknowledge level is high; the front end takes it only under the synchronized acknowledge"
