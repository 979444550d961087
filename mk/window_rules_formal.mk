# Proofs of the PIM window's start rules (eco/formal/window_rules.sby) on release 1.2
#
# make eco12-formal       the proofs on the release 1.2 RTL; fails unless each ends PASS
# make eco12-formal-bad   the rules on the release 1.1 RTL and the wrong rules on 1.2;
#                         fails unless each is refuted by the rule named with it
#
# The RTL copies are those of mk/eco.mk, ECO12_SRC (release 1.2) and ECO_SRC (release 1.1). The runs go through
# proof_run (mk/proof_run.mk).

ECO12_FORMAL_DIR := $(BUILD)/eco12_formal
ECO12_FORMAL_BAD_DIR := $(BUILD)/eco12_formal_bad
ECO12_FORMAL_CPUS ?= 8 9 10 11 12

WINDOW_RULES_FOLDERS := 1.1=$(ECO_SRC)/rtl 1.2=$(ECO12_SRC)/rtl

# RELEASE:TASK:VERDICT[:RULES], RULES being the labels of the assertions that
# may fail, joined by commas. The runs of release 1.1 must fail by the defect
# that release 1.2 fixes: T_RFC at ACTAB, and the column spacing or a
# turnaround at the first MAC or PWR.
ECO12_FORMAL_PROOFS := 1.2:precharge:PASS 1.2:refresh_high:PASS 1.2:refresh_low:PASS 1.2:spacing:PASS \
    1.2:columns:PASS
ECO12_FORMAL_BAD := 1.1:activate_1_1:FAIL:rfc_kept 1.1:columns_1_1:FAIL:ccd_l_kept,ccd_s_kept,wtr_kept,rtw_kept \
    1.2:activate_wrong:FAIL:rfc_kept 1.2:columns_wrong:FAIL:ccd_l_kept

.PHONY: eco12-formal eco12-formal-bad

eco12-formal: $(ECO12_SRC)/applied
	@rm -rf $(ECO12_FORMAL_DIR)
	$(call proof_run,eco/formal/window_rules.sby,$(WINDOW_RULES_FOLDERS),$(ECO12_FORMAL_PROOFS),$(ECO12_FORMAL_DIR),$(ECO12_FORMAL_CPUS))

eco12-formal-bad: $(ECO12_SRC)/applied $(ECO_SRC)/applied
	@rm -rf $(ECO12_FORMAL_BAD_DIR)
	$(call proof_run,eco/formal/window_rules.sby,$(WINDOW_RULES_FOLDERS),$(ECO12_FORMAL_BAD),$(ECO12_FORMAL_BAD_DIR),$(ECO12_FORMAL_CPUS))
