# Timer sessions for the worst paths of a sign-off run, one mode, corner and check each
#
# mk/paths.mk names the run (PATHS_RUN) and the folder (PATHS_DIR), and reads the reports left here.
# These sessions run OpenROAD, the timer of the sign-off command, and not laypnr: on the fourth run's layout
# laypnr put the north and east output paths 25 ps below the run's own slacks, and OpenROAD matched them.

PATHS_CPUS ?= 12-14
PATHS_LIMIT ?= 1800

# $(1) mode, $(2) corner, $(3) check
define paths_session_rule
$(PATHS_DIR)/$(1)_$(2)_$(3)/done: scripts/worst_paths.tcl scripts/run_files.tcl tools/paths.mk $(PATHS_RUN)/report.json
	@mkdir -p $$(dir $$@)
	@rm -f $$@
	@echo "timer: $(notdir $(PATHS_RUN)), $(3) at $(2) in $(1)"
	@RUN_DIR=$(abspath $(PATHS_RUN)) MODE=$(1) CORNER=$(2) CHECK=$(3) OUTPUT_DIR=$$(dir $$@) \
	    timeout $(PATHS_LIMIT) taskset -c $(PATHS_CPUS) openroad -no_splash -no_init -threads 2 -exit scripts/worst_paths.tcl \
	    > $$(dir $$@)session.log 2>&1 \
	    || { tail -20 $$(dir $$@)session.log; echo "FAIL  timer: no paths for $(3) at $(2) in $(1)"; false; }
	@test -f $$@ || { tail -20 $$(dir $$@)session.log; echo "FAIL  timer: session for $(3) at $(2) in $(1) did not finish"; false; }
endef
$(eval $(call paths_session_rule,func,SS,setup))
$(eval $(call paths_session_rule,func,FF,hold))
$(eval $(call paths_session_rule,shift,SS,setup))
$(eval $(call paths_session_rule,shift,FF,hold))
