# Seed 3, mutant 13 and seed 4, mutant 15: miters of the register-file
# wrappers and their copies with the write clock inverted
# (formal/sram_edge_miter.sv). Run from the top of the repository (make
# formal), after formal/mutate.py has written
# build/formal/mutants/sch_sram_32x46_s3_13.sv and sch_sram_128x64_s4_15.sv.
#
# payload            sch_sram_32x46, k-induction of depth 1; must PASS
# descriptor         sch_sram_128x64, the same; must PASS
# payload_bad        sch_sram_32x46 with pins that may change while clk is low
#                    (-DANY_EDGE), read data only, bmc; must FAIL
# descriptor_bad     the same on sch_sram_128x64; must FAIL
[tasks]
payload
descriptor
payload_bad
descriptor_bad

[options]
payload: mode prove
descriptor: mode prove
payload: depth 1
descriptor: depth 1
payload_bad: mode bmc
descriptor_bad: mode bmc
payload_bad: depth 6
descriptor_bad: depth 6
multiclock on
timeout 180

[engines]
smtbmc yices

[script]
payload: read_slang --top sram_edge_miter fakeregfile_32x46.sv sch_sram_32x46.sv sch_sram_32x46_s3_13.sv sram_edge_miter.sv
descriptor: read_slang --top sram_edge_miter -D DESCRIPTOR fakeregfile_128x64.sv sch_sram_128x64.sv sch_sram_128x64_s4_15.sv sram_edge_miter.sv
payload_bad: read_slang --top sram_edge_miter -D ANY_EDGE -D OUTPUTS_ONLY fakeregfile_32x46.sv sch_sram_32x46.sv sch_sram_32x46_s3_13.sv sram_edge_miter.sv
descriptor_bad: read_slang --top sram_edge_miter -D DESCRIPTOR -D ANY_EDGE -D OUTPUTS_ONLY fakeregfile_128x64.sv sch_sram_128x64.sv sch_sram_128x64_s4_15.sv sram_edge_miter.sv
prep -top sram_edge_miter
memory_map
setundef -zero
opt_clean

[files]
rtl/sim/fakeregfile_32x46.sv
rtl/sim/fakeregfile_128x64.sv
rtl/sch_sram_32x46.sv
rtl/sch_sram_128x64.sv
build/formal/mutants/sch_sram_32x46_s3_13.sv
build/formal/mutants/sch_sram_128x64_s4_15.sv
formal/sram_edge_miter.sv
