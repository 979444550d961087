# Worst paths and timing exceptions of a sign-off run
#
# make worst-paths        excerpts of runs/worst_paths.rst, from the timer sessions of tools/paths.mk
# make exception-counts   counts of runs/exceptions.rst
#                         (PATHS_RUN=build/signoff/NAME for another run)

PATHS_RUN ?= $(BUILD)/signoff/full4
PATHS_DIR ?= $(BUILD)/paths/$(notdir $(PATHS_RUN))
PATHS_SESSIONS := func_SS_setup func_FF_hold shift_SS_setup shift_FF_hold

.PHONY: worst-paths exception-counts

worst-paths: $(foreach session,$(PATHS_SESSIONS),$(PATHS_DIR)/$(session)/done)
	python3 scripts/worst_paths.py $(PATHS_RUN) --sessions $(PATHS_DIR) --record runs/worst_paths.rst

exception-counts:
	python3 scripts/exception_counts.py $(PATHS_RUN) --record runs/exceptions.rst
