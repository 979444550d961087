# Mutant 94: miter of sch_pchan and its copy with the mutated bank table
# (formal/pchan_miter.sv). Run from the top of the repository (make formal),
# after formal/mutate.py 94 has written build/formal/mutants/sch_pchan_94.sv.
#
# prove    mutant 94, registers shared by formal/share_state.py (bank 14's row
#          timer and ready bit kept), k-induction of depth 1; must PASS
# bad      the same without the block's assumption that no request is
#          inserted before init_done (-DANY_INSERT), depth 8; must FAIL
# outputs  the plain miter without that assumption, outputs only, bmc; the
#          mutant then shows at the ports, so it must FAIL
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
prove: read_slang --top pchan_miter sch_pkg.sv fakeregfile_32x46.sv sch_sram_32x46.sv ICGx4_ASAP7_75t_L.sv sch_clock_gate.sv sch_queue.sv sch_bank_table.sv sch_timing_check.sv sch_picker.sv sch_refresh.sv sch_pchan.sv sch_pchan_94.sv pchan_miter.sv
bad: read_slang --top pchan_miter -D ANY_INSERT sch_pkg.sv fakeregfile_32x46.sv sch_sram_32x46.sv ICGx4_ASAP7_75t_L.sv sch_clock_gate.sv sch_queue.sv sch_bank_table.sv sch_timing_check.sv sch_picker.sv sch_refresh.sv sch_pchan.sv sch_pchan_94.sv pchan_miter.sv
outputs: read_slang --top pchan_miter -D ANY_INSERT -D OUTPUTS_ONLY sch_pkg.sv fakeregfile_32x46.sv sch_sram_32x46.sv ICGx4_ASAP7_75t_L.sv sch_clock_gate.sv sch_queue.sv sch_bank_table.sv sch_timing_check.sv sch_picker.sv sch_refresh.sv sch_pchan.sv sch_pchan_94.sv pchan_miter.sv
prep -top pchan_miter
formalff -declockgate
memory_map
setundef -zero
opt_clean
~outputs: write_json miter.json
~outputs: exec -expect-return 0 -- python3 share_state.py miter.json shared.json --keep "gate.u_banks.row_count_q[14]" --keep gate.u_banks.row_ready_q@14
~outputs: design -reset
~outputs: read_json shared.json
~outputs: prep -top pchan_miter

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
build/formal/mutants/sch_pchan_94.sv
formal/pchan_miter.sv
formal/share_state.py
