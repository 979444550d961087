# Placement picture, with the cells that each release added in a colour of its own
#
# make placement-picture    doc/placement.png from the final DEFs in PLACEMENT_DEFS, oldest first, whose
#                           release names are in PLACEMENT_RELEASES (1.0, 1.1 and 1.2 of this build by default)

PLACEMENT_RELEASES ?= 1.0 1.1 1.2
PLACEMENT_DEFS ?= $(BUILD)/flow/final.def $(ECO_FINAL_DEF) $(ECO12_FINAL_DEF)
PLACEMENT_PICTURE := doc/placement.png
PLACEMENT_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
PLACEMENT_LEFS := $(foreach vt,R L SL,$(PLACEMENT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(PLACEMENT_LEF_DIR)/fakeregfile_32x46.lef $(PLACEMENT_LEF_DIR)/fakeregfile_128x64.lef

.PHONY: placement-picture
placement-picture: $(PLACEMENT_DEFS)
	$(if $(filter $(words $(PLACEMENT_RELEASES)),$(words $(PLACEMENT_DEFS))),,\
	    $(error PLACEMENT_RELEASES names $(words $(PLACEMENT_RELEASES)) releases for $(words $(PLACEMENT_DEFS)) DEFs))
	QT_QPA_PLATFORM=offscreen $(PIN) python3 flow/placement_picture.py $(PLACEMENT_PICTURE) \
	    $(join $(addsuffix =,$(PLACEMENT_RELEASES)),$(PLACEMENT_DEFS)) $(addprefix --lef ,$(PLACEMENT_LEFS))
