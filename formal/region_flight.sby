# Seed 3, mutant 109: on the release 1.2 RTL, region_inflight is never high
# while all four descriptor heads are valid, so the window's set_ready never
# depends on it (formal/region_flight.sv). Run from the top of the repository
# (make formal-draws-1-2), after make eco12-src.
#
# prove    the property with its invariants, k-induction of depth 6; must PASS
# bad      the false property that region_inflight is never high while any
#          one head is valid (ANY_HEAD), depth 12; must FAIL
[tasks]
prove
bad

[options]
mode prove
prove: depth 6
bad: depth 12
timeout 300

[engines]
smtbmc yices

[script]
prove: read_slang --top region_flight sch_pkg.sv sch_sram_128x64.sv sch_pim_seq.sv sch_intake.sv sch_pim_window.sv region_flight.sv
bad: read_slang --top region_flight -D ANY_HEAD sch_pkg.sv sch_sram_128x64.sv sch_pim_seq.sv sch_intake.sv sch_pim_window.sv region_flight.sv
prep -top region_flight
setundef -undriven -anyseq
opt_clean

[files]
build/eco_1_2/src/rtl/sch_pkg.sv
build/eco_1_2/src/rtl/sch_sram_128x64.sv
build/eco_1_2/src/rtl/sch_pim_seq.sv
build/eco_1_2/src/rtl/sch_intake.sv
build/eco_1_2/src/rtl/sch_pim_window.sv
formal/region_flight.sv
