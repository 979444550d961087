# Proofs of the PIM window's start rules (eco/formal/window_rules.sby) on releases 1.2, 2.0 and 2.1
#
# make eco12-formal       the proofs on the release 1.2 RTL; fails unless each ends PASS
# make eco12-formal-bad   the rules on the release 1.1 RTL and the wrong rules on 1.2;
#                         fails unless each is refuted by the rule named with it
# make rel20-formal       the proofs on the release 2.0 RTL
# make rel20-formal-bad   the rules on the release 1.1 RTL with the release 2.0 gates, and the
#                         wrong rules on 2.0
# make rel21-formal       the proofs on the release 2.1 RTL, whose queue keeps the packed fields of
#                         2.0, so it takes the tasks of 2.0
#
# The RTL copies are those of mk/eco.mk and mk/release.mk: ECO_SRC (release 1.1), ECO12_SRC
# (release 1.2), REL20_SRC (release 2.0) and REL21_SRC (release 2.1). The runs go through proof_run (mk/proof_run.mk).

ECO12_FORMAL_DIR := $(BUILD)/eco12_formal
ECO12_FORMAL_BAD_DIR := $(BUILD)/eco12_formal_bad
ECO12_FORMAL_CPUS ?= 8 9 10 11 12
REL20_FORMAL_DIR := $(BUILD)/rel20_formal
REL20_FORMAL_BAD_DIR := $(BUILD)/rel20_formal_bad
REL20_FORMAL_CPUS ?= 8 9 10 11 12
REL21_FORMAL_DIR := $(BUILD)/rel21_formal
REL21_FORMAL_CPUS ?= 8 9 10 11 12

# The release 1.1 window with the release 2.0 gates, for the failing runs. The patch's one change outside the
# harness, the ID register's value in sch_csr, does not apply to release 1.1 and is left out.
REL20_GATED_1_1 := $(REL20_FORMAL_BAD_DIR)/gated_1_1

WINDOW_RULES_FOLDERS := 1.1=$(ECO_SRC)/rtl 1.2=$(ECO12_SRC)/rtl 2.0=$(REL20_SRC)/rtl 1.1+2.0=$(REL20_GATED_1_1)/rtl \
    2.1=$(REL21_SRC)/rtl

# RELEASE:TASK:VERDICT[:RULES], RULES being the labels of the assertions that
# may fail, joined by commas. The runs of release 1.1 must fail by the defect
# that release 1.2 fixes: T_RFC at ACTAB, and the column spacing or a
# turnaround at the first MAC or PWR.
ECO12_FORMAL_PROOFS := 1.2:precharge:PASS 1.2:refresh_high:PASS 1.2:refresh_low:PASS 1.2:spacing:PASS \
    1.2:columns:PASS
ECO12_FORMAL_BAD := 1.1:activate_1_1:FAIL:rfc_kept 1.1:columns_1_1:FAIL:ccd_l_kept,ccd_s_kept,wtr_kept,rtw_kept \
    1.2:activate_wrong:FAIL:rfc_kept 1.2:columns_wrong:FAIL:ccd_l_kept
REL20_FORMAL_PROOFS := 2.0:precharge_2_0:PASS 2.0:refresh_high_2_0:PASS 2.0:refresh_low_2_0:PASS \
    2.0:spacing_2_0:PASS 2.0:columns_2_0:PASS
REL20_FORMAL_BAD := 1.1+2.0:activate_1_1_2_0:FAIL:rfc_kept \
    1.1+2.0:columns_1_1_2_0:FAIL:ccd_l_kept,ccd_s_kept,wtr_kept,rtw_kept \
    2.0:activate_wrong_2_0:FAIL:rfc_kept 2.0:columns_wrong_2_0:FAIL:ccd_l_kept
REL21_FORMAL_PROOFS := 2.1:precharge_2_0:PASS 2.1:refresh_high_2_0:PASS 2.1:refresh_low_2_0:PASS \
    2.1:spacing_2_0:PASS 2.1:columns_2_0:PASS

.PHONY: eco12-formal eco12-formal-bad rel20-formal rel20-formal-bad rel21-formal

eco12-formal: $(ECO12_SRC)/applied
	@rm -rf $(ECO12_FORMAL_DIR)
	$(call proof_run,eco/formal/window_rules.sby,$(WINDOW_RULES_FOLDERS),$(ECO12_FORMAL_PROOFS),$(ECO12_FORMAL_DIR),$(ECO12_FORMAL_CPUS))

eco12-formal-bad: $(ECO12_SRC)/applied $(ECO_SRC)/applied
	@rm -rf $(ECO12_FORMAL_BAD_DIR)
	$(call proof_run,eco/formal/window_rules.sby,$(WINDOW_RULES_FOLDERS),$(ECO12_FORMAL_BAD),$(ECO12_FORMAL_BAD_DIR),$(ECO12_FORMAL_CPUS))

rel20-formal: $(REL20_SRC)/applied
	@rm -rf $(REL20_FORMAL_DIR)
	$(call proof_run,eco/formal/window_rules.sby,$(WINDOW_RULES_FOLDERS),$(REL20_FORMAL_PROOFS),$(REL20_FORMAL_DIR),$(REL20_FORMAL_CPUS))

rel20-formal-bad: $(REL20_SRC)/applied $(ECO_SRC)/applied
	@rm -rf $(REL20_FORMAL_BAD_DIR) && mkdir -p $(REL20_GATED_1_1)
	@cp -r $(ECO_SRC)/rtl $(REL20_GATED_1_1)/
	@awk '/^diff --git/ { skip = /sch_csr\.sv/ } !skip' release/rtl_2_0.patch \
	    | patch -d $(REL20_GATED_1_1) -p1 --forward --fuzz=0 --no-backup-if-mismatch --quiet
	$(call proof_run,eco/formal/window_rules.sby,$(WINDOW_RULES_FOLDERS),$(REL20_FORMAL_BAD),$(REL20_FORMAL_BAD_DIR),$(REL20_FORMAL_CPUS))

rel21-formal: $(REL21_SRC)/applied
	@rm -rf $(REL21_FORMAL_DIR)
	$(call proof_run,eco/formal/window_rules.sby,$(WINDOW_RULES_FOLDERS),$(REL21_FORMAL_PROOFS),$(REL21_FORMAL_DIR),$(REL21_FORMAL_CPUS))
