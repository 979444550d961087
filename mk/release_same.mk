# Release 2.0 against release 1.2: the same function at every output, in every cycle
#
# make rel20-same       the proof on the release 2.0 RTL with its ID set back to that of release 1.2, on each
#                       of the four channels (channel0 to channel3), and the check that nothing outside the
#                       channels differs (formal/same_scope.py); fails unless all four end PASS and the check
#                       passes
# make rel20-same-top   the same proof on the whole top in one run (prove), which takes hours
# make rel20-same-bad   the same proof on wrong copies of the release 2.0 patch, on the release 2.0 RTL with
#                       scan_en free, and on one pseudo-channel with the packed fields paired bit by bit
#                       (words); fails unless each ends FAIL on the miter's own assertions
#
# Each run has a folder in build/rel20_same, where the release 2.0 copy is made, the miter is built
# (formal/rel20_same.ys, formal/same_miter.py) and the proof runs (formal/rel20_same.sby), all on one CPU.

SAME_DIR := $(BUILD)/rel20_same
SAME_CPUS ?= 4 5 6 7
SAME_CHANNELS := channel0 channel1 channel2 channel3
SAME_DEPTH := 12
SAME_GOOD := prove $(SAME_CHANNELS)
SAME_BAD := entry bank port descriptor scan words

SAME_CPU_prove = $(firstword $(SAME_CPUS))
SAME_CPU_channel0 = $(firstword $(SAME_CPUS))
SAME_CPU_channel1 = $(or $(word 2,$(SAME_CPUS)),$(firstword $(SAME_CPUS)))
SAME_CPU_channel2 = $(or $(word 3,$(SAME_CPUS)),$(firstword $(SAME_CPUS)))
SAME_CPU_channel3 = $(or $(word 4,$(SAME_CPUS)),$(firstword $(SAME_CPUS)))
SAME_CPU_entry = $(firstword $(SAME_CPUS))
SAME_CPU_bank = $(or $(word 2,$(SAME_CPUS)),$(firstword $(SAME_CPUS)))
SAME_CPU_port = $(or $(word 3,$(SAME_CPUS)),$(firstword $(SAME_CPUS)))
SAME_CPU_descriptor = $(SAME_CPU_port)
SAME_CPU_scan = $(or $(word 4,$(SAME_CPUS)),$(firstword $(SAME_CPUS)))
SAME_CPU_words = $(SAME_CPU_bank)

# Wrong copies of the patch
# The entry gate opens on the next entry's insertion, the open-row gate on an activate to the next bank, and
# both register files' read gates on a write. Each edit must change exactly the number of patch lines given.
SAME_EDIT_entry := s/(insert\[entry\]),$$/(insert[(entry + 1) % DEPTH]),/
SAME_LINES_entry := 1
SAME_EDIT_bank := s/\.enable     (act_here),$$/.enable     (act_valid \&\& act_bank == 4'((bank + 1) % 16)),/
SAME_LINES_bank := 1
SAME_EDIT_port := s/\.enable     (read_enable),$$/.enable     (write_enable),/
SAME_LINES_port := 2
SAME_EDIT_descriptor := $(SAME_EDIT_port)
SAME_LINES_descriptor := $(SAME_LINES_port)

# Scope of each run: the top, its parameters, its clocks and the test enables held low in each release.
# The wrong open-row and read gates run on the pseudo-channel and on each register file, where their traces
# take seconds or minutes. At the top the solver took 25 and 16 minutes to find them. The free scan enable
# runs on channel 0, since at the top on the packed fields it had found no trace after 40 minutes. Emptying a
# run's SAME_TOP_, SAME_PARAMS_, SAME_CLOCKS_ and SAME_TIE_ variables on the command line runs it at the top.
SAME_TOP = $(or $(SAME_TOP_$*),ontinyent_sch)
SAME_CLOCKS = $(or $(SAME_CLOCKS_$*),core_clk$(comma)cfg_clk)
SAME_TIE_OLD = $(if $(filter scan,$*),,$(or $(SAME_TIE_OLD_$*),scan_en))
SAME_TIE_NEW = $(if $(filter scan,$*),,$(or $(SAME_TIE_NEW_$*),scan_en))
SAME_TOP_bank := sch_pchan
SAME_PARAMS_bank := -G PC_INDEX=0 -G QUEUE_DEPTH=$(SAME_DEPTH)
SAME_CLOCKS_bank := clk
SAME_TOP_port := sch_sram_32x46
SAME_CLOCKS_port := clk
SAME_TIE_OLD_port := none
SAME_TIE_NEW_port := test_enable
SAME_TOP_descriptor := sch_sram_128x64
SAME_CLOCKS_descriptor := clk
SAME_TIE_OLD_descriptor := none
SAME_TIE_NEW_descriptor := test_enable
$(foreach n,0 1 2 3,$(eval SAME_TOP_channel$(n) := sch_channel))
$(foreach n,0 1 2 3,$(eval SAME_PARAMS_channel$(n) := -G CHANNEL_INDEX=$(n) -G QUEUE_DEPTH=$(SAME_DEPTH)))
$(foreach n,0 1 2 3,$(eval SAME_CLOCKS_channel$(n) := clk))
SAME_TOP_scan := $(SAME_TOP_channel0)
SAME_PARAMS_scan := $(SAME_PARAMS_channel0)
SAME_CLOCKS_scan := $(SAME_CLOCKS_channel0)
SAME_TOP_words := $(SAME_TOP_bank)
SAME_PARAMS_words := $(SAME_PARAMS_bank)
SAME_CLOCKS_words := $(SAME_CLOCKS_bank)
comma := ,

# The fields that the patch turns from unpacked into packed arrays hold their words in the opposite order, and
# the miter pairs them word by word; every such field must then name a register, but on a register file, which
# holds none of them. The words run leaves the pairing out, and so compares words of different entries.
SAME_WORDS = $(if $(filter words,$*),,--words-from release/rtl_2_0.patch \
    $(if $(filter port descriptor,$*),,--words-required))

.PHONY: rel20-same rel20-same-top rel20-same-bad $(addprefix same-run-,$(SAME_GOOD) $(SAME_BAD))

# One run: $* is its name. The release 2.0 copy comes from the release's own sources for prove, the channels,
# scan and words, and from the release 1.2 sources and the wrong patch for the others. scan keeps scan_en free.
$(addprefix same-run-,$(SAME_GOOD) $(SAME_BAD)): same-run-%: $(ECO12_SRC)/applied $(REL20_SRC)/applied
	@rm -rf $(SAME_DIR)/$* && mkdir -p $(SAME_DIR)/$*/src
	@if [ -n "$(SAME_EDIT_$*)" ]; then \
	    sed -e "$(SAME_EDIT_$*)" release/rtl_2_0.patch > $(SAME_DIR)/$*/rtl_2_0.patch; \
	    lines=$$(diff release/rtl_2_0.patch $(SAME_DIR)/$*/rtl_2_0.patch | grep -c '^>'); \
	    [ "$$lines" = $(SAME_LINES_$*) ] || { echo "$*: the edit changed $$lines patch lines"; exit 1; }; \
	    cp -r $(ECO12_SRC)/rtl $(SAME_DIR)/$*/src/; \
	    patch -d $(SAME_DIR)/$*/src -p1 --quiet --no-backup-if-mismatch < $(SAME_DIR)/$*/rtl_2_0.patch; \
	else \
	    cp -r $(REL20_SRC)/rtl $(SAME_DIR)/$*/src/; \
	fi
	@csr=$(SAME_DIR)/$*/src/rtl/sch_csr.sv; \
	[ "$$(grep -c "32'h5343_0004" $$csr)" = 1 ] || { echo "$*: no single release 2.0 ID in $$csr"; exit 1; }; \
	sed -i "s/32'h5343_0004/32'h5343_0003/" $$csr
	@list() { echo --top $(SAME_TOP) $(SAME_PARAMS_$*); echo $$1/sch_pkg.sv; ls $$1/*.sv | grep -v '/sch_pkg\.sv$$'; \
	    ls $$1/sim/*.sv; }; \
	list $(CURDIR)/$(ECO12_SRC)/rtl > $(SAME_DIR)/$*/old.f; \
	list $(CURDIR)/$(SAME_DIR)/$*/src/rtl > $(SAME_DIR)/$*/new.f
	@tie() { [ "$$1" = none ] || [ -z "$$1" ] && echo '# no test enable held' \
	    || printf "delete -port i:%s\nconnect -set %s 1'b0\n" $$1 $$1; }; \
	tie $(SAME_TIE_OLD) > $(SAME_DIR)/$*/old.ys; \
	tie $(SAME_TIE_NEW) > $(SAME_DIR)/$*/new.ys
	@start=$$(date +%s); \
	( cd $(SAME_DIR)/$* && taskset -c $(SAME_CPU_$*) yosys -q -l miter.log -s $(CURDIR)/formal/rel20_same.ys ) \
	    || { tail -5 $(SAME_DIR)/$*/miter.log; exit 1; }; \
	python3 formal/same_miter.py $(SAME_DIR)/$*/ports.il $(SAME_DIR)/$*/same_miter.v $(SAME_CLOCKS) \
	    $(SAME_WORDS) > $(SAME_DIR)/$*/miter.txt || exit 1; \
	echo "$$(cat $(SAME_DIR)/$*/miter.txt), $$(grep -c . $(SAME_DIR)/$*/unpaired.txt) gate latches alone" \
	    > $(SAME_DIR)/$*/miter.txt; \
	echo $$(( $$(date +%s) - start )) > $(SAME_DIR)/$*/miter.seconds; \
	start=$$(date +%s); \
	SAME_RUN=$(SAME_DIR)/$* taskset -c $(SAME_CPU_$*) sby -f formal/rel20_same.sby -d $(SAME_DIR)/$*/sby \
	    $(if $(filter $(SAME_GOOD),$*),prove,bad) > $(SAME_DIR)/$*/sby.log 2>&1; \
	echo $$(( $$(date +%s) - start )) > $(SAME_DIR)/$*/sby.seconds

# $(1): the runs, $(2): the verdict each must give. A FAIL counts only on the miter's assertions.
define same_verdicts
	@failed=0; \
	for run in $(1); do \
	  dir=$(SAME_DIR)/$$run; \
	  verdict=$$(cut -d' ' -f1 $$dir/sby/status 2>/dev/null || echo ERROR); \
	  assertion=$$(grep -o 'failed assertion same_miter\.[a-z_]*' $$dir/sby.log | sed 's/.*\.//' | sort -u | tr '\n' ' '); \
	  if [ $$verdict = FAIL ] && ! echo "$$assertion" | grep -qE '^(registers|outputs)_same'; then verdict=FAIL_OTHER; fi; \
	  [ $$verdict = $(2) ] || failed=1; \
	  printf '%-10s %-10s miter %4s s, proof %5s s  %s%s\n' $$run $$verdict "$$(cat $$dir/miter.seconds 2>/dev/null)" \
	    "$$(cat $$dir/sby.seconds 2>/dev/null)" "$$assertion" "$$(cat $$dir/miter.txt 2>/dev/null)"; \
	done; \
	exit $$failed
endef

# The channels' proofs carry over to the top when nothing outside the channels differs, the top instantiates
# channels 0 to 3 alone, and its queue depth is the one that they were proved with. same-top-check reads the
# release 2.0 top, which the scope check then shows to be that of release 1.2.
.PHONY: same-top-check
same-top-check: $(REL20_SRC)/applied
	@top=$(REL20_SRC)/rtl/ontinyent_sch.sv; \
	indices=$$(grep -o '\.CHANNEL_INDEX *( *[0-9]* *)' $$top | tr -dc '0-9\n' | sort | tr '\n' ' '); \
	[ "$$indices" = "0 1 2 3 " ] || { echo "the top instantiates channels $$indices, not 0 to 3"; exit 1; }; \
	grep -qE '^ *parameter int QUEUE_DEPTH *= *$(SAME_DEPTH)$$' $$top \
	    || { echo "the top's queue depth is not $(SAME_DEPTH)"; exit 1; }; \
	echo "the top instantiates channels 0 to 3 with a queue depth of $(SAME_DEPTH)"

rel20-same: same-top-check
	@$(MAKE) --no-print-directory -j$(words $(SAME_CHANNELS)) $(addprefix same-run-,$(SAME_CHANNELS))
	@python3 formal/same_scope.py $(ECO12_SRC)/rtl $(SAME_DIR)/channel0/src/rtl sch_channel
	$(call same_verdicts,$(SAME_CHANNELS),PASS)

rel20-same-top:
	@$(MAKE) --no-print-directory same-run-prove
	$(call same_verdicts,prove,PASS)

rel20-same-bad:
	@$(MAKE) --no-print-directory -j$(words $(SAME_BAD)) $(addprefix same-run-,$(SAME_BAD))
	$(call same_verdicts,$(SAME_BAD),FAIL)
