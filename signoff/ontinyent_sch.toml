# Ontinyent-SCH sign-off configuration, which follows the implementation
include = ["signoff/ontinyent_sch.limits.toml", "signoff/ontinyent_sch.common.toml"]
design = "design.json"

[files]
synth = "build/synth/ontinyent_sch.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"
