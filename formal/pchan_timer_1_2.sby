# After-reset timer mutants of the draws of seeds 2 and 3, and mutant 94 of the
# default draw, on the release 1.2 pseudo-channel: miter of sch_pchan and its
# copy with the mutated bank table (formal/pchan_timer_miter.sv). Run from the top of the repository (make
# formal-draws-1-2), after make eco12-src and formal/mutate.py --root have
# written build/formal/mutants/sch_pchan_NAME.sv.
#
# s2_24, s2_107, s3_25, default_94
#                        the mutant, registers shared by formal/share_state.py
#                        (the mutated timer and its ready bit kept),
#                        k-induction of depth 1; each must PASS
# s2_24_bad, s2_107_bad, default_94_bad
#                        the same without the block's assumption that no
#                        request is inserted before init_done (ANY_INSERT),
#                        depth 8; each must FAIL
# s3_25_bad              the same without the assumption that no window
#                        command comes before init_done (ANY_PIM), depth 8;
#                        must FAIL
# s2_24_outputs, s2_107_outputs, default_94_outputs
#                        the plain miter without the insertion assumption,
#                        outputs only, bmc; the mutant then shows at the
#                        ports, so each must FAIL
[tasks]
s2_24 row24 proof
s2_107 row107 proof
s3_25 pre25 proof
default_94 row94 proof
s2_24_bad row24 bad
s2_107_bad row107 bad
s3_25_bad pre25 bad
default_94_bad row94 bad
s2_24_outputs outputs
s2_107_outputs outputs
default_94_outputs outputs

[options]
proof: mode prove
proof: depth 1
bad: mode prove
bad: depth 8
outputs: mode bmc
outputs: depth 8
timeout 300

[engines]
smtbmc yices

[script]
s2_24: read_slang --top pchan_timer_miter -G PC_INDEX=7 -G BANK=15 sch_pkg.sv fakeregfile_32x46.sv sch_sram_32x46.sv ICGx4_ASAP7_75t_L.sv sch_clock_gate.sv sch_queue.sv sch_bank_table.sv sch_timing_check.sv sch_picker.sv sch_refresh.sv sch_pchan.sv sch_pchan_s2_24.sv pchan_timer_miter.sv
s2_107: read_slang --top pchan_timer_miter -G PC_INDEX=0 -G BANK=2 sch_pkg.sv fakeregfile_32x46.sv sch_sram_32x46.sv ICGx4_ASAP7_75t_L.sv sch_clock_gate.sv sch_queue.sv sch_bank_table.sv sch_timing_check.sv sch_picker.sv sch_refresh.sv sch_pchan.sv sch_pchan_s2_107.sv pchan_timer_miter.sv
s3_25: read_slang --top pchan_timer_miter -G PC_INDEX=2 -G BANK=6 -G PRE_TIMER=1 -G PRE_START=223 sch_pkg.sv fakeregfile_32x46.sv sch_sram_32x46.sv ICGx4_ASAP7_75t_L.sv sch_clock_gate.sv sch_queue.sv sch_bank_table.sv sch_timing_check.sv sch_picker.sv sch_refresh.sv sch_pchan.sv sch_pchan_s3_25.sv pchan_timer_miter.sv
s2_24_bad: read_slang --top pchan_timer_miter -G PC_INDEX=7 -G BANK=15 -D ANY_INSERT sch_pkg.sv fakeregfile_32x46.sv sch_sram_32x46.sv ICGx4_ASAP7_75t_L.sv sch_clock_gate.sv sch_queue.sv sch_bank_table.sv sch_timing_check.sv sch_picker.sv sch_refresh.sv sch_pchan.sv sch_pchan_s2_24.sv pchan_timer_miter.sv
s2_24_outputs: read_slang --top pchan_timer_miter -G PC_INDEX=7 -G BANK=15 -D ANY_INSERT -D OUTPUTS_ONLY sch_pkg.sv fakeregfile_32x46.sv sch_sram_32x46.sv ICGx4_ASAP7_75t_L.sv sch_clock_gate.sv sch_queue.sv sch_bank_table.sv sch_timing_check.sv sch_picker.sv sch_refresh.sv sch_pchan.sv sch_pchan_s2_24.sv pchan_timer_miter.sv
s2_107_bad: read_slang --top pchan_timer_miter -G PC_INDEX=0 -G BANK=2 -D ANY_INSERT sch_pkg.sv fakeregfile_32x46.sv sch_sram_32x46.sv ICGx4_ASAP7_75t_L.sv sch_clock_gate.sv sch_queue.sv sch_bank_table.sv sch_timing_check.sv sch_picker.sv sch_refresh.sv sch_pchan.sv sch_pchan_s2_107.sv pchan_timer_miter.sv
s2_107_outputs: read_slang --top pchan_timer_miter -G PC_INDEX=0 -G BANK=2 -D ANY_INSERT -D OUTPUTS_ONLY sch_pkg.sv fakeregfile_32x46.sv sch_sram_32x46.sv ICGx4_ASAP7_75t_L.sv sch_clock_gate.sv sch_queue.sv sch_bank_table.sv sch_timing_check.sv sch_picker.sv sch_refresh.sv sch_pchan.sv sch_pchan_s2_107.sv pchan_timer_miter.sv
s3_25_bad: read_slang --top pchan_timer_miter -G PC_INDEX=2 -G BANK=6 -G PRE_TIMER=1 -G PRE_START=223 -D ANY_PIM sch_pkg.sv fakeregfile_32x46.sv sch_sram_32x46.sv ICGx4_ASAP7_75t_L.sv sch_clock_gate.sv sch_queue.sv sch_bank_table.sv sch_timing_check.sv sch_picker.sv sch_refresh.sv sch_pchan.sv sch_pchan_s3_25.sv pchan_timer_miter.sv
default_94: read_slang --top pchan_timer_miter -G PC_INDEX=6 -G BANK=14 sch_pkg.sv fakeregfile_32x46.sv sch_sram_32x46.sv ICGx4_ASAP7_75t_L.sv sch_clock_gate.sv sch_queue.sv sch_bank_table.sv sch_timing_check.sv sch_picker.sv sch_refresh.sv sch_pchan.sv sch_pchan_94_1_2.sv pchan_timer_miter.sv
default_94_bad: read_slang --top pchan_timer_miter -G PC_INDEX=6 -G BANK=14 -D ANY_INSERT sch_pkg.sv fakeregfile_32x46.sv sch_sram_32x46.sv ICGx4_ASAP7_75t_L.sv sch_clock_gate.sv sch_queue.sv sch_bank_table.sv sch_timing_check.sv sch_picker.sv sch_refresh.sv sch_pchan.sv sch_pchan_94_1_2.sv pchan_timer_miter.sv
default_94_outputs: read_slang --top pchan_timer_miter -G PC_INDEX=6 -G BANK=14 -D ANY_INSERT -D OUTPUTS_ONLY sch_pkg.sv fakeregfile_32x46.sv sch_sram_32x46.sv ICGx4_ASAP7_75t_L.sv sch_clock_gate.sv sch_queue.sv sch_bank_table.sv sch_timing_check.sv sch_picker.sv sch_refresh.sv sch_pchan.sv sch_pchan_94_1_2.sv pchan_timer_miter.sv
prep -top pchan_timer_miter
formalff -declockgate
memory_map
setundef -zero
opt_clean
~outputs: write_json miter.json
row24: exec -expect-return 0 -- python3 share_state.py miter.json shared.json --keep "gate.u_banks.row_count_q[15]" --keep gate.u_banks.row_ready_q@15
row107: exec -expect-return 0 -- python3 share_state.py miter.json shared.json --keep "gate.u_banks.row_count_q[2]" --keep gate.u_banks.row_ready_q@2
row94: exec -expect-return 0 -- python3 share_state.py miter.json shared.json --keep "gate.u_banks.row_count_q[14]" --keep gate.u_banks.row_ready_q@14
pre25: exec -expect-return 0 -- python3 share_state.py miter.json shared.json --keep "gate.u_banks.pre_count_q[6]" --keep gate.u_banks.pre_ready_q@6
~outputs: design -reset
~outputs: read_json shared.json
~outputs: prep -top pchan_timer_miter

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
build/formal/mutants/sch_pchan_s2_24.sv
build/formal/mutants/sch_pchan_s2_107.sv
build/formal/mutants/sch_pchan_s3_25.sv
build/formal/mutants/sch_pchan_94_1_2.sv
formal/pchan_timer_miter.sv
formal/share_state.py
