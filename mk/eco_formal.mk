# Release 1.1: formal proofs of PIM_FORCED and its pulse on the patched RTL (eco/formal/)
#
# make eco-formal       every task of eco/formal/pim_forced.sby; fails unless each ends PASS
# make eco-formal-bad   each task on a copy of the patched RTL with one wrong edit,
#                       and each with a wrong property; fails unless each is refuted
#
# The runs go through proof_run (mk/proof_run.mk). The wrong copies are made by
# eco/formal/bad_rtl.sh in build/eco_formal_bad/rtl and never committed.

ECO_FORMAL_DIR := $(ECO_DIR)/formal
ECO_FORMAL_BAD_DIR := $(BUILD)/eco_formal_bad
ECO_FORMAL_CPUS ?= 8 9 10 11

# COPY:TASK:VERDICT, COPY being patched (the patched RTL) or a copy made by bad_rtl.sh.
# The state 0xFFFF lies 65,535 pulses from reset, beyond any base case, so the
# wrong copy and the wrong property of saturate are refuted in the induction
# step only. Those runs end UNKNOWN and must show the failed assertion there.
ECO_FORMAL_PROOFS := patched:saturate:PASS patched:clear:PASS patched:count:PASS \
    patched:reset:PASS patched:read:PASS patched:window:PASS patched:ports:PASS \
    patched:cover:PASS
ECO_FORMAL_BAD := no_saturation:saturate:UNKNOWN clear_wins:clear:FAIL \
    double_step:count:FAIL no_reset:reset:FAIL read_high:read:FAIL \
    idle_counted:window:FAIL clear_address:ports:FAIL never_pulsed:cover:FAIL \
    patched:saturate_wrong:UNKNOWN patched:clear_wrong:FAIL patched:count_wrong:FAIL \
    patched:reset_wrong:FAIL patched:read_wrong:FAIL patched:window_wrong:FAIL \
    patched:ports_wrong:FAIL patched:cover_wrong:FAIL

ECO_FORMAL_COPIES := $(filter-out patched,$(foreach run,$(ECO_FORMAL_BAD),$(firstword $(subst :, ,$(run)))))
ECO_FORMAL_FOLDERS := patched=$(ECO_SRC)/rtl $(foreach copy,$(ECO_FORMAL_COPIES),$(copy)=$(ECO_FORMAL_BAD_DIR)/rtl/$(copy))

.PHONY: eco-formal eco-formal-bad

eco-formal: $(ECO_SRC)/applied
	@rm -rf $(ECO_FORMAL_DIR)
	$(call proof_run,eco/formal/pim_forced.sby,$(ECO_FORMAL_FOLDERS),$(ECO_FORMAL_PROOFS),$(ECO_FORMAL_DIR),$(ECO_FORMAL_CPUS))

eco-formal-bad: $(ECO_SRC)/applied
	@rm -rf $(ECO_FORMAL_BAD_DIR)
	@bash eco/formal/bad_rtl.sh $(ECO_SRC)/rtl $(ECO_FORMAL_BAD_DIR)/rtl
	$(call proof_run,eco/formal/pim_forced.sby,$(ECO_FORMAL_FOLDERS),$(ECO_FORMAL_BAD),$(ECO_FORMAL_BAD_DIR),$(ECO_FORMAL_CPUS))
