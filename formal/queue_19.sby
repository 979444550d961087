# Mutant 19: miter of sch_queue and its mutated copy (formal/queue_miter.sv).
# Run from the top of the repository (make formal), after formal/mutate.py has
# written build/formal/mutants/sch_queue_19.sv and sch_queue_19_noclear.sv.
#
# prove    mutant 19, registers shared by formal/share_state.py (bank 14's
#          counter kept), k-induction of depth 1; must PASS
# bad      the same on a visible mutant (19_noclear), depth 8; must FAIL
# outputs  the plain miter on the visible mutant, outputs only, bmc; must FAIL
[tasks]
prove
bad
outputs

[options]
prove: mode prove
prove: depth 1
bad: mode prove
bad: depth 8
outputs: mode bmc
outputs: depth 8
timeout 300

[engines]
smtbmc yices

[script]
prove: read_slang --top queue_miter sch_pkg.sv fakeregfile_32x46.sv sch_sram_32x46.sv sch_queue.sv sch_queue_19.sv queue_miter.sv
bad: read_slang --top queue_miter sch_pkg.sv fakeregfile_32x46.sv sch_sram_32x46.sv sch_queue.sv sch_queue_19_noclear.sv queue_miter.sv
outputs: read_slang --top queue_miter -D OUTPUTS_ONLY sch_pkg.sv fakeregfile_32x46.sv sch_sram_32x46.sv sch_queue.sv sch_queue_19_noclear.sv queue_miter.sv
prep -top queue_miter
memory_map
setundef -zero
opt_clean
~outputs: write_json miter.json
~outputs: exec -expect-return 0 -- python3 share_state.py miter.json shared.json --keep "gate.hit_count_q[14]"
~outputs: design -reset
~outputs: read_json shared.json
~outputs: prep -top queue_miter

[files]
rtl/sch_pkg.sv
rtl/sim/fakeregfile_32x46.sv
rtl/sch_sram_32x46.sv
rtl/sch_queue.sv
prove: build/formal/mutants/sch_queue_19.sv
~prove: build/formal/mutants/sch_queue_19_noclear.sv
formal/queue_miter.sv
formal/share_state.py
