# Mutant 27 of the default draw on the release 1.2 configuration: the harness
# of formal/refresh_drain.sv on the release 1.2 window, whose drain also waits
# for row_idle. Run from the top of the repository (make formal-draws-1-2),
# after make eco12-src.
# Task prove: unbounded, by abc pdr. Task broken: the false invariant
# (-DBROKEN), which must fail.
[tasks]
prove
broken

[options]
mode prove
prove: timeout 300
broken: timeout 120

[engines]
abc pdr

[script]
prove: read_slang --top refresh_drain -D RELEASE_1_2 sch_pkg.sv sch_pim_window.sv sch_refresh.sv refresh_drain.sv
broken: read_slang --top refresh_drain -D RELEASE_1_2 -D BROKEN sch_pkg.sv sch_pim_window.sv sch_refresh.sv refresh_drain.sv
prep -top refresh_drain

[files]
build/eco_1_2/src/rtl/sch_pkg.sv
build/eco_1_2/src/rtl/sch_pim_window.sv
build/eco_1_2/src/rtl/sch_refresh.sv
formal/refresh_drain.sv
