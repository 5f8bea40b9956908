# PROJECT SIGN-OFF
# signoff judges the partition first, because the top's run needs the partition's to have passed on the same
# layout. The project's own checks follow, each with the case that shows that it can fail, and then the hand-off
# set, which takes the sequencing results, and its read-back. Every step runs even when another fails, its log stays
# under build/signoff_steps, and the summary names each one that failed.
OWN_CHECKS := own-flat-timing own-partition-slew own-scan-shift own-reset-four-state own-sequencing own-idle-power own-slvt \
  own-utilization own-ir-maps own-upf handoff-check
SIGNOFF_STEPS := part-signoff top-signoff $(foreach check,$(filter-out handoff-check,$(OWN_CHECKS)),$(check) $(check)-case) \
  handoff handoff-check handoff-check-case
SIGNOFF_RESULTS := $(BUILD)/signoff_steps

signoff:
	@rm -rf $(SIGNOFF_RESULTS)
	@mkdir -p $(SIGNOFF_RESULTS)
	@for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step > $(SIGNOFF_RESULTS)/$$step.log 2>&1; then \
	    touch $(SIGNOFF_RESULTS)/$$step.passed; tail -3 $(SIGNOFF_RESULTS)/$$step.log; \
	  else tail -20 $(SIGNOFF_RESULTS)/$$step.log; fi; \
	done
	$(call step_summary,$(SIGNOFF_STEPS),$(SIGNOFF_RESULTS))
