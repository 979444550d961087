# Seed 2, mutant 7: miter of sch_pchan and its copy whose clock gate ignores
# the column grant (formal/pchan_gate_miter.sv). Run from the top of the
# repository (make formal), after formal/mutate.py has written
# build/formal/mutants/sch_pchan_s2_7.sv and sch_pchan_s2_7_visible.sv.
#
# prove    mutant 7, registers shared by formal/share_state.py, k-induction
#          of depth 1; must PASS
# bad      the same on a visible mutant (s2_7_visible, the gate ignores valid
#          entries too), depth 8; must FAIL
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
outputs: depth 12
timeout 180

[engines]
smtbmc yices

[script]
prove: read_slang --top pchan_gate_miter sch_pkg.sv fakeregfile_32x46.sv sch_sram_32x46.sv ICGx4_ASAP7_75t_L.sv sch_clock_gate.sv sch_queue.sv sch_bank_table.sv sch_timing_check.sv sch_picker.sv sch_refresh.sv sch_pchan.sv sch_pchan_s2_7.sv pchan_gate_miter.sv
bad: read_slang --top pchan_gate_miter sch_pkg.sv fakeregfile_32x46.sv sch_sram_32x46.sv ICGx4_ASAP7_75t_L.sv sch_clock_gate.sv sch_queue.sv sch_bank_table.sv sch_timing_check.sv sch_picker.sv sch_refresh.sv sch_pchan.sv sch_pchan_s2_7_visible.sv pchan_gate_miter.sv
outputs: read_slang --top pchan_gate_miter -D OUTPUTS_ONLY sch_pkg.sv fakeregfile_32x46.sv sch_sram_32x46.sv ICGx4_ASAP7_75t_L.sv sch_clock_gate.sv sch_queue.sv sch_bank_table.sv sch_timing_check.sv sch_picker.sv sch_refresh.sv sch_pchan.sv sch_pchan_s2_7_visible.sv pchan_gate_miter.sv
prep -top pchan_gate_miter
formalff -declockgate
memory_map
setundef -zero
opt_clean
~outputs: write_json miter.json
~outputs: exec -expect-return 0 -- python3 share_state.py miter.json shared.json
~outputs: design -reset
~outputs: read_json shared.json
~outputs: prep -top pchan_gate_miter

[files]
rtl/sch_pkg.sv
rtl/sim/fakeregfile_32x46.sv
rtl/sch_sram_32x46.sv
rtl/sim/ICGx4_ASAP7_75t_L.sv
rtl/sch_clock_gate.sv
rtl/sch_queue.sv
rtl/sch_bank_table.sv
rtl/sch_timing_check.sv
rtl/sch_picker.sv
rtl/sch_refresh.sv
rtl/sch_pchan.sv
prove: build/formal/mutants/sch_pchan_s2_7.sv
~prove: build/formal/mutants/sch_pchan_s2_7_visible.sv
formal/pchan_gate_miter.sv
formal/share_state.py
