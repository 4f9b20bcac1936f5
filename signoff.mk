# Sign-off of both levels from a clean checkout
#
# Every step writes its log and exit status under SIGNOFF_LOG and itself
# always succeeds, so that one failure leaves the other steps to run; a step
# whose build failed is not run at all. The summary then judges the logs and
# gives the exit status, which only a failed step makes non-zero: a level or
# script that ends on OPEN holds items of signoff/pending and leaves the
# design not signed off, as the summary's last line says. With -j2 the
# slice's sign-off runs beside the top's layout. The top's run waits for the
# slice's, because its levels check reads that run, and two whole runs at
# once would not fit in memory.

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
SIGNOFF_LOG := $(BUILD)/signoff_steps
SIGNOFF_SCRIPTS := scan-sim xprop check-flat check-ir check-floorplan check-flow check-withdrawn

.PHONY: signoff signoff-steps signoff-rf_slice signoff-rf_top signoff-scripts signoff-check-ir signoff-xprop

signoff:
	@rm -rf $(SIGNOFF_LOG)
	@mkdir -p $(SIGNOFF_LOG)
	-@$(MAKE) --no-print-directory -k signoff-steps
	@python3 scripts/signoff_summary.py --log $(SIGNOFF_LOG) --levels rf_slice rf_top --scripts $(SIGNOFF_SCRIPTS)

signoff-steps: signoff-rf_slice signoff-rf_top signoff-scripts signoff-check-ir signoff-xprop

# One step: $(call signoff_step,NAME,COMMAND). The line it prints gives
# every verdict line of the log, since a step can check both levels.
signoff_step = { $(2); } > $(SIGNOFF_LOG)/$(1).log 2>&1; \
  echo $$? > $(SIGNOFF_LOG)/$(1).status; \
  python3 scripts/signoff_summary.py --log $(SIGNOFF_LOG) --step $(1)

# The command at each level, on the layouts that the flow has just built
signoff-rf_slice: slice
	@$(call signoff_step,rf_slice,$(SIGNOFF) run signoff/rf_slice.toml --record -j $(SIGNOFF_JOBS))

signoff-rf_top: top signoff-rf_slice
	@$(call signoff_step,rf_top,$(SIGNOFF) run signoff/rf_top.toml --record -j $(SIGNOFF_JOBS))

# The project's own scripts, one after another. Each is its CI target, made
# again once the flow is done, so it finds its inputs up to date. Running two
# at once would let both redo the flow's content stamps in one folder.
signoff-scripts: slice top
	@for check in $(filter-out xprop check-ir,$(SIGNOFF_SCRIPTS)); do \
	  $(call signoff_step,$$check,$(MAKE) --no-print-directory $$check); \
	done

# The IR check takes its cell power from the top's sign-off power table, so
# it waits for that run, and for the other scripts, which share its stamps
signoff-check-ir: signoff-rf_top signoff-scripts
	@$(call signoff_step,check-ir,$(MAKE) --no-print-directory check-ir IR_POWER=$(BUILD)/signoff/rf_top/power/instances.tsv)

# The four-state check reads only the RTL, so it runs even when the flow fails
signoff-xprop:
	@$(call signoff_step,xprop,$(MAKE) --no-print-directory xprop)
