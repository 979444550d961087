# Ontinyent-SCH release 1.2 sign-off configuration: the PIM window's start rules, an ECO on the release 1.1 layout
include = [
    "signoff/ontinyent_sch.limits.toml",
    "signoff/ontinyent_sch.common.toml",
    "signoff/ontinyent_sch_1_2.frozen.toml",
]
design = "eco/design_1_2.json"

[files]
synth = "build/eco_1_2/synth/ontinyent_sch.v"
def = "build/eco_1_2/flow/final.def"
gds = "build/eco_1_2/flow/final.gds"

# Bounds of the ECO, derived from the patch's synthesis in the specification's section Release 1.2 ECO
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 730

[[goal]]
figure = "cells_removed"
max = 195

[[goal]]
figure = "nets_rerouted"
max = 2000

# Power on the testbench's workload run; -D power_run=NAME takes another run of the bench
[vars]
power_run = "test=workload"

[power]
workload = "$power_run"
