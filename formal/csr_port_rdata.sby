# Seed 4, mutant 13 of the draw on release 1.2: miter of the register port
# front end and its copy whose read data register also loads while idle
# (formal/csr_port_miter.sv). Run from the top of the repository (make
# formal-draws-1-2), after make eco12-src and formal/mutate.py --root have
# written build/formal/mutants/sch_csr_port_s4_13.sv. The unit is the same in
# releases 1.0, 1.1 and 1.2.
#
# prove  csr_rdata equal while csr_ack is high, every other output and
#        register equal, k-induction of depth 1; must PASS
# bad    csr_rdata asserted equal in every cycle (RDATA_ALWAYS), bmc; must
#        FAIL
[tasks]
prove
bad

[options]
prove: mode prove
prove: depth 1
bad: mode bmc
bad: depth 8
timeout 120

[engines]
smtbmc yices

[script]
prove: read_slang --top csr_port_miter sch_sync.sv sch_csr_port.sv sch_csr_port_s4_13.sv csr_port_miter.sv
bad: read_slang --top csr_port_miter -D RDATA_ALWAYS sch_sync.sv sch_csr_port.sv sch_csr_port_s4_13.sv csr_port_miter.sv
prep -top csr_port_miter

[files]
build/eco_1_2/src/rtl/sch_sync.sv
build/eco_1_2/src/rtl/sch_csr_port.sv
build/formal/mutants/sch_csr_port_s4_13.sv
formal/csr_port_miter.sv
