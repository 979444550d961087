# Start of a PIM window against the command timing rules (make eco12-formal, rel20-formal and their -bad runs)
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
precharge_2_0: precharge release_2_0 rows_free
refresh_low_2_0: refresh low release_2_0
refresh_high_2_0: refresh high release_2_0
spacing_2_0: spacing release_2_0 rows_free
columns_2_0: columns release_2_0
activate_1_1_2_0: precharge refresh spacing release_1_1 release_2_0 bad
columns_1_1_2_0: columns release_1_1 release_2_0 bad
activate_wrong_2_0: refresh wrong release_2_0 bad
columns_wrong_2_0: columns wrong release_2_0 bad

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
#
# Release 2.0 hangs the gates of the queue entries' insertion fields and of
# each bank's open row on the pseudo-channel's gated_clk. A declockgate pass
# moves a flop from a gate's output to the gate's input clock only, so after
# one pass those flops sit on gated_clk with their own enable, and the proof,
# which knows a single clock, would lose the pseudo-channel gate's enable. The
# second pass moves them on to clk with both enables ANDed. That is when the
# real flop takes an edge, since each gate's latch holds the enable that
# settled while its clock was low. The select fails the task if any flop is
# left on another clock. The register files' gates drive only the free macros
# and are dropped.
#
# In the T_RP and activate spacing proofs of release 2.0 the open rows and the
# queue entries' rows and tags are cut into free values, because with the
# packed fields the induction step of T_RP runs past the time-out. A cut value
# can take any value in any cycle, the real one included, so every trace of
# the RTL is still a trace of the model and a proof on the model holds on the
# RTL. No rule or step reads a row or a tag, which decide only row hits,
# ordering hazards and the order of region requests behind the PIM sets. The
# first select fails the task if a name no longer matches, and the second if
# any assertion reads a cut bit through logic alone, checked bit by bit on a
# mapped copy of the model. The lane's row collision assertion is left out of
# that check. It reads the OR of the whole row command, but a granted row is
# sent only in an ACT, whose top bit is set, so the OR never depends on it.
[script]
read_slang --top window_rules_props sch_pkg.sv free_regfiles.sv ICGx4_ASAP7_75t_L.sv sch_clock_gate.sv sch_sram_32x46.sv sch_sram_128x64.sv sch_queue.sv sch_bank_table.sv sch_timing_check.sv sch_picker.sv sch_refresh.sv sch_pchan.sv sch_pim_seq.sv sch_lane.sv sch_pim_window.sv window_rules_props.sv
setundef -undriven -anyseq
prep -top window_rules_props
formalff -declockgate
formalff -declockgate
memory_map
opt -fast
select -assert-none t:*dff* %x:+[CLK] t:*dff* %d w:clk %d
rows_free: select -assert-count 3 w:u_pchan.u_banks.open_row_q w:u_pchan.u_queue.row_q w:u_pchan.u_queue.tag_q
rows_free: cutpoint w:u_pchan.u_banks.open_row_q w:u_pchan.u_queue.row_q w:u_pchan.u_queue.tag_q
rows_free: design -save cut
rows_free: dffunmap
rows_free: techmap
rows_free: splitnets
rows_free: select -assert-none t:$anyseq n:*cutpoint* %i %co*:-$_DFF_P_[D] t:$check t:$assert %u n:u_lane.no_even_row_collision %d %i
rows_free: design -load cut

[file window_rules_task.svh]
precharge: `define RP_RULES
refresh: `define RFC_RULES
low: `define RFC_LOW
high: `define RFC_HIGH
spacing: `define SPACING_RULES
columns: `define COLUMN_RULES
wrong: `define WRONG
bad: `define PROPERTY_ONLY
release_1_1: `define RELEASE_1_1
release_2_0: `define RELEASE_2_0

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
