# Ontinyent-SCH release 2.1 sign-off configuration: release 2.0 with the row-hit cap holding back only hits
# younger than the waiting miss, and the port outputs reset from the edge at which the reset is asserted
include = [
    "signoff/ontinyent_sch.limits.toml",
    "signoff/ontinyent_sch.common.toml",
]
design = "release/design_2_1.json"

[files]
synth = "build/release_2_1/synth/ontinyent_sch.v"
def = "build/release_2_1/flow/final.def"
gds = "build/release_2_1/flow/final.gds"

# Power on the testbench's workload run, as for release 2.0; -D power_run=NAME takes another run of the bench
[vars]
power_run = "test=workload"

[power]
workload = "$power_run"

# The power bound of release 2.0, which the specification's section Release 2.0 power derives, holds here too.
[[goal]]
figure = "power_mw"
max = 60

# Pin compatibility with release 1.2, as for release 2.0
[frozen]
start = "build/eco_1_2/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.1 drops into the chip in place of releases 1.2 and 2.0, so its ports, pin shapes, pin order and outline are those of the 1.2 layout"
