# Ontinyent-SCH release 1.1 sign-off configuration: the PIM_FORCED ECO on the release 1.0 layout
include = [
    "signoff/ontinyent_sch.limits.toml",
    "signoff/ontinyent_sch.common.toml",
    "signoff/ontinyent_sch_eco.frozen.toml",
]
design = "eco/design.json"

[files]
synth = "build/eco/synth/ontinyent_sch.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"

# Bounds of the ECO, derived from the patch's synthesis in the specification's section Release 1.1 ECO
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 450

[[goal]]
figure = "cells_removed"
max = 170

[[goal]]
figure = "nets_rerouted"
max = 1330
