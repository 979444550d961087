# Mutant 27: the drain never starts or runs while a refresh is running.
# Run from the top of the repository (make formal).
# Task prove: unbounded, by abc pdr. Task broken: the same harness with a false
# invariant (-DBROKEN), which must fail.
[tasks]
prove
broken

[options]
mode prove
prove: timeout 300
broken: timeout 120

[engines]
prove: abc pdr
broken: abc pdr

[script]
prove: read_slang --top refresh_drain sch_pkg.sv sch_pim_window.sv sch_refresh.sv refresh_drain.sv
broken: read_slang --top refresh_drain -D BROKEN sch_pkg.sv sch_pim_window.sv sch_refresh.sv refresh_drain.sv
prep -top refresh_drain

[files]
rtl/sch_pkg.sv
rtl/sch_pim_window.sv
rtl/sch_refresh.sv
formal/refresh_drain.sv
