# CONTINUOUS INTEGRATION
# Every step runs, and the run fails if any did. The partition is placed and legalized, since the top reads its
# abstract from that database.
CI_PART := $(BUILD)/staysail_part
CI_TOP := $(BUILD)/staysail_top
CI_STEPS := ci-bench-top ci-bench-part ci-flow ci-early-part ci-early-top ci-floorplan ci-floorplan-cases

.PHONY: ci $(CI_STEPS)
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-bench-top:
	signoff run signoff/staysail_top.toml --only lock,design,bench

ci-bench-part:
	signoff run signoff/staysail_part.toml --only lock,design,bench

ci-flow: $(CI_PART)/4_place.odb

ci-early-part: $(CI_PART)/4_place.odb
	signoff run signoff/staysail_part.toml --early $(CI_PART)/4_place.odb

ci-early-top: $(CI_TOP)/1_synth.v
	signoff run signoff/staysail_top.toml --early $(CI_TOP)/1_synth.v

CHECK_FLOORPLAN := openroad -no_init -no_splash -exit -threads 1 scripts/check_floorplan.tcl

ci-floorplan: $(CI_PART)/4_place.odb
	env CHECK_DB=$(CI_PART)/4_place.odb CONFIG=$(PART_CONFIG) $(CHECK_FLOORPLAN) | tee $(CI_PART)/reports/check_floorplan.rpt
	grep -q '^floorplan check: 0 failed' $(CI_PART)/reports/check_floorplan.rpt

# Each case must fail the floorplan check with the named finding, which shows that the check can fail.
ci-floorplan-cases: $(CI_PART)/4_place.odb
	! env CHECK_DB=$(CI_PART)/4_place.odb CONFIG=tests/cases/floorplan_bad_settings.mk $(CHECK_FLOORPLAN) > $(CI_PART)/reports/check_floorplan_bad_settings.rpt
	grep -q '^FAIL settings: .*MAX_ROUTING_LAYER is M7' $(CI_PART)/reports/check_floorplan_bad_settings.rpt
	! env CHECK_DB=$(CI_PART)/4_place.odb CONFIG=$(PART_CONFIG) CHECK_EDIT=tests/cases/floorplan_bad_layout.tcl \
	  $(CHECK_FLOORPLAN) > $(CI_PART)/reports/check_floorplan_bad_layout.rpt
	grep -q '^FAIL macros: .* is R0, its pins face away' $(CI_PART)/reports/check_floorplan_bad_layout.rpt
	grep -q '^FAIL pins: sp_req_valid is on the east edge' $(CI_PART)/reports/check_floorplan_bad_layout.rpt
	grep -q '^FAIL scan: chain [0-9] breaks' $(CI_PART)/reports/check_floorplan_bad_layout.rpt
