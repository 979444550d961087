# Seed 2, mutant 8 of the draw on release 1.2: the refresh's row_lag term
# never guards its own bank (formal/refresh_lag.sv). Run from the top of the
# repository (make formal-draws-1-2), after make eco12-src. The units are the
# same in releases 1.0, 1.1 and 1.2.
#
# prove  unbounded, abc pdr; must PASS
# block  the same claim in the refresh's first cycle (BLOCK_STATE), which is
#        false; must FAIL
# reach  no ACT at all registered while the refresh waits (ACT_IN_WAIT), so
#        that the mutant's cycle is seen to occur; must FAIL
[tasks]
prove
block
reach

[options]
mode prove
prove: timeout 300
block: timeout 120
reach: timeout 120

[engines]
abc pdr

[script]
prove: read_slang --top refresh_lag sch_pkg.sv sch_refresh.sv sch_picker.sv refresh_lag.sv
block: read_slang --top refresh_lag -D BLOCK_STATE sch_pkg.sv sch_refresh.sv sch_picker.sv refresh_lag.sv
reach: read_slang --top refresh_lag -D ACT_IN_WAIT sch_pkg.sv sch_refresh.sv sch_picker.sv refresh_lag.sv
prep -top refresh_lag

[files]
build/eco_1_2/src/rtl/sch_pkg.sv
build/eco_1_2/src/rtl/sch_refresh.sv
build/eco_1_2/src/rtl/sch_picker.sv
formal/refresh_lag.sv
