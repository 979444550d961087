# Ontinyent-SCH release 2.0 sign-off configuration: the function of release 1.2, implemented again with the
# register files' ports and rarely loaded register groups clock-gated
include = [
    "signoff/ontinyent_sch.limits.toml",
    "signoff/ontinyent_sch.common.toml",
]
design = "release/design_2_0.json"

[files]
synth = "build/release_2_0/synth/ontinyent_sch.v"
def = "build/release_2_0/flow/final.def"
gds = "build/release_2_0/flow/final.gds"

# Power on the testbench's workload run, as for release 1.2; -D power_run=NAME takes another run of the bench
[vars]
power_run = "test=workload"

[power]
workload = "$power_run"

# The specification's section Release 2.0 power derives this bound from the register files' views.
[[goal]]
figure = "power_mw"
max = 60

# Pin compatibility with release 1.2
[frozen]
start = "build/eco_1_2/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 drops into the chip in place of release 1.2, so its ports, pin shapes, pin order and outline are those of the 1.2 layout"
