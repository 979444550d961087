# Start of a PIM window against the command timing rules (make eco12-formal, make eco12-formal-bad)
[tasks]
precharge
refresh_low: refresh low
refresh_high: refresh high
spacing
columns
activate_1_1: precharge refresh spacing release_1_1 bad
columns_1_1: columns release_1_1 bad
activate_wrong: refresh wrong bad
columns_wrong: columns wrong bad

# The proofs are 1-inductive with the steps asserted in the harness. Rule (a)
# is proved in four parts (T_RP, T_RFC of banks 0 to 7 and of banks 8 to 15,
# T_RRD with T_FAW), so that each induction stays small. The timing registers are held from reset over their
# whole range above the floors, and no narrower range is needed. Every trace
# from reset spends 256 cycles in the start-up wait before the first command,
# so the failing runs search from reset to step 300 and check the rules from
# step 250 on. They leave the steps out, so the first assertion to fail is a
# rule.
[options]
~bad: mode prove
~bad: depth 1
~bad: timeout 600
bad: mode bmc
bad: depth 300
bad: timeout 2400

[engines]
~bad: smtbmc yices
bad: abc bmc3 -S 250

# The register files' read data is left undriven and made free before prep,
# so that no pass takes it for a constant.
[script]
~release_1_1: read_slang --top window_rules_props sch_pkg.sv free_regfiles.sv ICGx4_ASAP7_75t_L.sv sch_clock_gate.sv sch_sram_32x46.sv sch_sram_128x64.sv sch_queue.sv sch_bank_table.sv sch_timing_check.sv sch_picker.sv sch_refresh.sv sch_pchan.sv sch_pim_seq.sv sch_lane.sv sch_pim_window.sv window_rules_props.sv
release_1_1: read_slang --top window_rules_props -D RELEASE_1_1 sch_pkg.sv free_regfiles.sv ICGx4_ASAP7_75t_L.sv sch_clock_gate.sv sch_sram_32x46.sv sch_sram_128x64.sv sch_queue.sv sch_bank_table.sv sch_timing_check.sv sch_picker.sv sch_refresh.sv sch_pchan.sv sch_pim_seq.sv sch_lane.sv sch_pim_window.sv window_rules_props.sv
setundef -undriven -anyseq
prep -top window_rules_props
formalff -declockgate
memory_map
opt -fast

[file window_rules_task.svh]
precharge: `define RP_RULES
refresh: `define RFC_RULES
low: `define RFC_LOW
high: `define RFC_HIGH
spacing: `define SPACING_RULES
columns: `define COLUMN_RULES
wrong: `define WRONG
bad: `define PROPERTY_ONLY

[files]
${FORMAL_RTL}/sch_pkg.sv
${FORMAL_RTL}/sim/ICGx4_ASAP7_75t_L.sv
${FORMAL_RTL}/sch_clock_gate.sv
${FORMAL_RTL}/sch_sram_32x46.sv
${FORMAL_RTL}/sch_sram_128x64.sv
${FORMAL_RTL}/sch_queue.sv
${FORMAL_RTL}/sch_bank_table.sv
${FORMAL_RTL}/sch_timing_check.sv
${FORMAL_RTL}/sch_picker.sv
${FORMAL_RTL}/sch_refresh.sv
${FORMAL_RTL}/sch_pchan.sv
${FORMAL_RTL}/sch_pim_seq.sv
${FORMAL_RTL}/sch_lane.sv
${FORMAL_RTL}/sch_pim_window.sv
eco/formal/free_regfiles.sv
eco/formal/window_rules_props.sv
