# Seed 2's mutant 7 and seed 3's mutant 105 on the release 1.2 pseudo-channel:
# miter of sch_pchan and its copy with the mutated clock gate enable
# (formal/pchan_gate_miter.sv with RELEASE_1_2). Run from the top of the
# repository (make formal-draws-1-2), after make eco12-src and formal/mutate.py
# --root have written build/formal/mutants/sch_pchan_NAME_1_2.sv.
#
# s2_7           the gate ignores the column grant, registers shared by
#                formal/share_state.py, k-induction of depth 1; must PASS
# s2_7_bad       the same on a visible mutant (the gate ignores valid entries
#                too), depth 8; must FAIL
# s2_7_outputs   the plain miter on the visible mutant, outputs only, bmc;
#                must FAIL
# s3_105         the gate held open, the order bits and precharge timers kept,
#                z3, k-induction of depth 1; must PASS
# s3_105_outputs the plain miter without the first cycle's reset, outputs
#                only, bmc; must FAIL
[tasks]
s2_7 gate7 proof
s2_7_bad visible bad
s2_7_outputs visible outputs
s3_105 held proof
s3_105_outputs held outputs

[options]
proof: mode prove
proof: depth 1
bad: mode prove
bad: depth 8
outputs: mode bmc
s2_7_outputs: depth 12
s3_105_outputs: depth 8
timeout 300

[engines]
s3_105: smtbmc z3
~s3_105: smtbmc yices

[script]
gate7: read_slang --top pchan_gate_miter -D RELEASE_1_2 sch_pkg.sv fakeregfile_32x46.sv sch_sram_32x46.sv ICGx4_ASAP7_75t_L.sv sch_clock_gate.sv sch_queue.sv sch_bank_table.sv sch_timing_check.sv sch_picker.sv sch_refresh.sv sch_pchan.sv sch_pchan_s2_7_1_2.sv pchan_gate_miter.sv
s2_7_bad: read_slang --top pchan_gate_miter -D RELEASE_1_2 sch_pkg.sv fakeregfile_32x46.sv sch_sram_32x46.sv ICGx4_ASAP7_75t_L.sv sch_clock_gate.sv sch_queue.sv sch_bank_table.sv sch_timing_check.sv sch_picker.sv sch_refresh.sv sch_pchan.sv sch_pchan_s2_7_visible_1_2.sv pchan_gate_miter.sv
s2_7_outputs: read_slang --top pchan_gate_miter -D RELEASE_1_2 -D OUTPUTS_ONLY sch_pkg.sv fakeregfile_32x46.sv sch_sram_32x46.sv ICGx4_ASAP7_75t_L.sv sch_clock_gate.sv sch_queue.sv sch_bank_table.sv sch_timing_check.sv sch_picker.sv sch_refresh.sv sch_pchan.sv sch_pchan_s2_7_visible_1_2.sv pchan_gate_miter.sv
s3_105: read_slang --top pchan_gate_miter -D RELEASE_1_2 -D HELD_OPEN sch_pkg.sv fakeregfile_32x46.sv sch_sram_32x46.sv ICGx4_ASAP7_75t_L.sv sch_clock_gate.sv sch_queue.sv sch_bank_table.sv sch_timing_check.sv sch_picker.sv sch_refresh.sv sch_pchan.sv sch_pchan_s3_105_1_2.sv pchan_gate_miter.sv
s3_105_outputs: read_slang --top pchan_gate_miter -D RELEASE_1_2 -D HELD_OPEN -D ANY_START -D OUTPUTS_ONLY sch_pkg.sv fakeregfile_32x46.sv sch_sram_32x46.sv ICGx4_ASAP7_75t_L.sv sch_clock_gate.sv sch_queue.sv sch_bank_table.sv sch_timing_check.sv sch_picker.sv sch_refresh.sv sch_pchan.sv sch_pchan_s3_105_1_2.sv pchan_gate_miter.sv
prep -top pchan_gate_miter
formalff -declockgate
memory_map
setundef -zero
opt_clean
~outputs: write_json miter.json
gate7: exec -expect-return 0 -- python3 share_state.py miter.json shared.json
s2_7_bad: exec -expect-return 0 -- python3 share_state.py miter.json shared.json
s3_105: exec -expect-return 0 -- python3 share_state.py miter.json shared.json --keep gate.u_queue.order_ready_q --keep "gate.u_banks.pre_count_q[0]" --keep "gate.u_banks.pre_count_q[1]" --keep "gate.u_banks.pre_count_q[2]" --keep "gate.u_banks.pre_count_q[3]" --keep "gate.u_banks.pre_count_q[4]" --keep "gate.u_banks.pre_count_q[5]" --keep "gate.u_banks.pre_count_q[6]" --keep "gate.u_banks.pre_count_q[7]" --keep "gate.u_banks.pre_count_q[8]" --keep "gate.u_banks.pre_count_q[9]" --keep "gate.u_banks.pre_count_q[10]" --keep "gate.u_banks.pre_count_q[11]" --keep "gate.u_banks.pre_count_q[12]" --keep "gate.u_banks.pre_count_q[13]" --keep "gate.u_banks.pre_count_q[14]" --keep "gate.u_banks.pre_count_q[15]"
~outputs: design -reset
~outputs: read_json shared.json
~outputs: prep -top pchan_gate_miter

[files]
build/eco_1_2/src/rtl/sch_pkg.sv
build/eco_1_2/src/rtl/sim/fakeregfile_32x46.sv
build/eco_1_2/src/rtl/sch_sram_32x46.sv
build/eco_1_2/src/rtl/sim/ICGx4_ASAP7_75t_L.sv
build/eco_1_2/src/rtl/sch_clock_gate.sv
build/eco_1_2/src/rtl/sch_queue.sv
build/eco_1_2/src/rtl/sch_bank_table.sv
build/eco_1_2/src/rtl/sch_timing_check.sv
build/eco_1_2/src/rtl/sch_picker.sv
build/eco_1_2/src/rtl/sch_refresh.sv
build/eco_1_2/src/rtl/sch_pchan.sv
gate7: build/formal/mutants/sch_pchan_s2_7_1_2.sv
visible: build/formal/mutants/sch_pchan_s2_7_visible_1_2.sv
held: build/formal/mutants/sch_pchan_s3_105_1_2.sv
formal/pchan_gate_miter.sv
formal/share_state.py
