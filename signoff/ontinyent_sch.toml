# Ontinyent-SCH sign-off configuration, which follows the implementation
include = "signoff/ontinyent_sch.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/ontinyent_sch.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/sim/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.sv"]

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
