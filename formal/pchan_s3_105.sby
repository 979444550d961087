# Seed 3, mutant 105: miter of sch_pchan and its copy whose clock gate is held
# open (formal/pchan_gate_miter.sv with HELD_OPEN). Run from the top of the
# repository (make formal), after formal/mutate.py s3_105 has written
# build/formal/mutants/sch_pchan_s3_105.sv.
#
# prove    registers shared by formal/share_state.py (the order bits and the
#          precharge timers kept), k-induction of depth 1; must PASS. yices
#          did not close the induction in 25 minutes, z3 closes it.
# outputs  the plain miter without the first cycle's reset (-DANY_START),
#          outputs only, bmc; the held-open gate then shows at the ports, so
#          it must FAIL
[tasks]
prove
outputs

[options]
prove: mode prove
prove: depth 1
outputs: mode bmc
outputs: depth 8
timeout 180

[engines]
prove: smtbmc z3
outputs: smtbmc yices

[script]
prove: read_slang --top pchan_gate_miter -D HELD_OPEN sch_pkg.sv fakeregfile_32x46.sv sch_sram_32x46.sv ICGx4_ASAP7_75t_L.sv sch_clock_gate.sv sch_queue.sv sch_bank_table.sv sch_timing_check.sv sch_picker.sv sch_refresh.sv sch_pchan.sv sch_pchan_s3_105.sv pchan_gate_miter.sv
outputs: read_slang --top pchan_gate_miter -D HELD_OPEN -D ANY_START -D OUTPUTS_ONLY sch_pkg.sv fakeregfile_32x46.sv sch_sram_32x46.sv ICGx4_ASAP7_75t_L.sv sch_clock_gate.sv sch_queue.sv sch_bank_table.sv sch_timing_check.sv sch_picker.sv sch_refresh.sv sch_pchan.sv sch_pchan_s3_105.sv pchan_gate_miter.sv
prep -top pchan_gate_miter
formalff -declockgate
memory_map
setundef -zero
opt_clean
prove: write_json miter.json
prove: exec -expect-return 0 -- python3 share_state.py miter.json shared.json --keep gate.u_queue.order_ready_q --keep "gate.u_banks.pre_count_q[0]" --keep "gate.u_banks.pre_count_q[1]" --keep "gate.u_banks.pre_count_q[2]" --keep "gate.u_banks.pre_count_q[3]" --keep "gate.u_banks.pre_count_q[4]" --keep "gate.u_banks.pre_count_q[5]" --keep "gate.u_banks.pre_count_q[6]" --keep "gate.u_banks.pre_count_q[7]" --keep "gate.u_banks.pre_count_q[8]" --keep "gate.u_banks.pre_count_q[9]" --keep "gate.u_banks.pre_count_q[10]" --keep "gate.u_banks.pre_count_q[11]" --keep "gate.u_banks.pre_count_q[12]" --keep "gate.u_banks.pre_count_q[13]" --keep "gate.u_banks.pre_count_q[14]" --keep "gate.u_banks.pre_count_q[15]"
prove: design -reset
prove: read_json shared.json
prove: prep -top pchan_gate_miter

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
build/formal/mutants/sch_pchan_s3_105.sv
formal/pchan_gate_miter.sv
formal/share_state.py
