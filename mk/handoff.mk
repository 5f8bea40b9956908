# UPF CHECK
# The top's netlist defaults to the sign-off netlist of the routed top. Until that exists, name another one on the
# command line, for example TOP_NETLIST=build/staysail_top/1_synth.v or a database such as 4_place.odb.
HANDOFF := $(BUILD)/handoff
HANDOFF_CPUS := 14
HANDOFF_OPENROAD = taskset -c $(HANDOFF_CPUS) openroad -no_init -no_splash -exit -threads 1
TOP_NETLIST ?= $(BUILD)/signoff/staysail_top/layout/final.v
UPF_PARTITION_LEF ?= $(TOP_PARTITION_LEF)
check_upf = env UPF=$(1) NETLIST=$(TOP_NETLIST) KIT=$(KIT) PARTITION_LEF=$(UPF_PARTITION_LEF) \
  $(HANDOFF_OPENROAD) scripts/check_upf.tcl > $(2) 2>&1

.PHONY: own-upf own-upf-case

own-upf: $(KIT)/kit.stamp
	@mkdir -p $(HANDOFF)
	-$(call check_upf,upf/staysail_top.upf,$(HANDOFF)/check_upf.rpt)
	grep -E '^(FAIL|upf|netlist|partition outputs|clamps)' $(HANDOFF)/check_upf.rpt
	grep -q '^upf check: 0 failed$$' $(HANDOFF)/check_upf.rpt

# Each case must fail the check with its own finding.
own-upf-case: $(KIT)/kit.stamp
	@mkdir -p $(HANDOFF)
	! $(call check_upf,tests/cases/upf_wrong_clamp.upf,$(HANDOFF)/check_upf_wrong_clamp.rpt)
	grep '^FAIL clamp: u_part3/sp_req_ready is clamped to 1 by .* ISO_STRIP_HIGH_3 states 0' \
	  $(HANDOFF)/check_upf_wrong_clamp.rpt
	! $(call check_upf,tests/cases/upf_missing_port.upf,$(HANDOFF)/check_upf_missing_port.rpt)
	grep '^FAIL coverage: u_part5/fnc_req is in no isolation strategy' $(HANDOFF)/check_upf_missing_port.rpt
	! $(call check_upf,tests/cases/upf_missing_instance.upf,$(HANDOFF)/check_upf_missing_instance.rpt)
	grep '^FAIL instances: gen_clamp\[6\]\.u_clamp_busy\.gen_bit\[0\]\.u_and, named by ISO_BUSY_6 .* is not in the netlist' \
	  $(HANDOFF)/check_upf_missing_instance.rpt

# HAND-OFF VIEWS
# Collected from what the flow and sign-off have built. No stage is rebuilt here, and every input must exist.
# The LEF and the Liberty views are written again, one session a corner, from the routed database.
HANDOFF_CORNERS := SS TT FF
PART_HANDOFF := $(HANDOFF)/staysail_part
TOP_HANDOFF := $(HANDOFF)/staysail_top
PART_HANDOFF_DB ?= $(BUILD)/staysail_part/6_final.odb
TOP_HANDOFF_DB ?= $(BUILD)/staysail_top/$(TOP_STAGE).odb
PART_SIGNOFF_OUT := $(BUILD)/signoff/staysail_part
TOP_SIGNOFF_OUT := $(BUILD)/signoff/staysail_top
PART_HANDOFF_INPUTS = $(PART_HANDOFF_DB) $(BUILD)/staysail_part/6_final.gds $(PART_SIGNOFF_OUT)/layout/final.v \
  $(PART_SIGNOFF_OUT)/layout/final.pg.v $(foreach corner,$(HANDOFF_CORNERS),$(PART_SIGNOFF_OUT)/parasitics/$(corner).spef)
TOP_HANDOFF_INPUTS = $(TOP_HANDOFF_DB) $(BUILD)/staysail_top/$(TOP_STAGE).gds $(TOP_SIGNOFF_OUT)/layout/final.v \
  $(TOP_SIGNOFF_OUT)/layout/final.pg.v $(foreach corner,$(HANDOFF_CORNERS),$(TOP_SIGNOFF_OUT)/parasitics/$(corner).spef)
TOP_HANDOFF_PARTITION_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(subst %CORNER%,$(corner),$(TOP_PARTITION_LIB)))

# HAND-OFF SDC
# The project SDCs take the port delays from the sign-off installation's helper, which an integrator does not
# have. Each mode is therefore timed once as sign-off times it, at SS, and written out resolved: every port
# delay then counts from a named register, and the resets' bound holds SS's mean clock arrival as a number.
# The Liberty copies are those of the flat timing (own_sta.mk), which time shift behind the clock gates.
HANDOFF_SDC_CORNER := SS
HANDOFF_LIB := $(BUILD)/own_sta/lib
PART_MODES := func shift
TOP_MODES := func func_iso shift
PART_MACRO_LIBS = $(KIT)/lib/fakeregfile_64x64.lib
TOP_MACRO_LIBS = $(TOP_PARTITION_LIB)
resolve_sdc = env DESIGN=$(1) MODE=$(2) CORNER=$(3) DB=$(4) SPEF=$(5) LIB_DIR=$(HANDOFF_LIB)/$(3) \
  MACRO_LIBS="$(subst %CORNER%,$(3),$(6))" SDC=constraints/$(1).sdc OUT_SDC=$(7) ENDPOINTS=$(8) \
  $(HANDOFF_OPENROAD) scripts/handoff/resolve_sdc.tcl > $(9) 2>&1; \
  grep -E '^(RESOLVE|FIGURE)' $(9); grep -q '^RESOLVE DONE' $(9)

# Every input must exist, and none that comes from the routed database (the first in the list) may be older.
handoff_inputs = missing=0; \
  for file in $(1); do test -s $$file || { echo "hand-off input missing: $$file"; missing=1; }; done; \
  test $$missing -eq 0 || exit 1; \
  for file in $(wordlist 2,99,$(1)); do \
    if test $(firstword $(1)) -nt $$file; then echo "hand-off input older than $(firstword $(1)): $$file"; missing=1; fi; \
  done; \
  test $$missing -eq 0

.PHONY: handoff handoff-part handoff-top

handoff: handoff-part handoff-top

handoff-part: $(KIT)/kit.stamp $(HANDOFF_LIB)/$(HANDOFF_SDC_CORNER)/liberty.stamp
	@$(call handoff_inputs,$(PART_HANDOFF_INPUTS))
	rm -rf $(PART_HANDOFF)
	mkdir -p $(PART_HANDOFF)/session
	ln -s $(abspath $(PART_HANDOFF_DB)) $(PART_HANDOFF)/session/6_final.odb
	for corner in ss tt ff; do \
	  env VIEW_CORNER=$$corner VIEW_SOURCE=6_final CONFIG=$(PART_CONFIG) KIT=$(KIT) RESULTS=$(PART_HANDOFF)/session \
	  SDC=constraints/staysail_part.sdc THREADS=1 $(HANDOFF_OPENROAD) -log $(PART_HANDOFF)/session/views_$$corner.log \
	  flow/staysail_part/views.tcl > /dev/null || exit 1; \
	done
	cp $(PART_HANDOFF)/session/views/staysail_part.lef $(PART_HANDOFF)/session/views/staysail_part_*.lib $(PART_HANDOFF)/
	cp $(BUILD)/staysail_part/6_final.gds $(PART_HANDOFF)/staysail_part.gds
	cp $(PART_SIGNOFF_OUT)/layout/final.v $(PART_HANDOFF)/staysail_part.v
	cp $(PART_SIGNOFF_OUT)/layout/final.pg.v $(PART_HANDOFF)/staysail_part.pg.v
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(PART_SIGNOFF_OUT)/parasitics/$$corner.spef $(PART_HANDOFF)/staysail_part_$$corner.spef; \
	done
	for mode in $(PART_MODES); do \
	  $(call resolve_sdc,staysail_part,$$mode,$(HANDOFF_SDC_CORNER),$(PART_HANDOFF_DB),$(PART_SIGNOFF_OUT)/parasitics/$(HANDOFF_SDC_CORNER).spef,$(PART_MACRO_LIBS),$(PART_HANDOFF)/staysail_part_$$mode.sdc,$(PART_HANDOFF)/session/endpoints_$$mode.tsv,$(PART_HANDOFF)/session/resolve_$$mode.log) || exit 1; \
	done
	cp upf/staysail_part.upf $(PART_HANDOFF)/
	cd $(PART_HANDOFF) && sha256sum staysail_part* > MANIFEST.sha256
	@cat $(PART_HANDOFF)/MANIFEST.sha256

# The top is handed over only with a passing UPF check on its power netlist, which also holds every clamp to
# its rail.
handoff-top: $(KIT)/kit.stamp $(HANDOFF_LIB)/$(HANDOFF_SDC_CORNER)/liberty.stamp
	@$(call handoff_inputs,$(TOP_HANDOFF_INPUTS))
	@$(call handoff_inputs,$(TOP_HANDOFF_PARTITION_LIBS))
	$(MAKE) --no-print-directory own-upf TOP_NETLIST=$(TOP_SIGNOFF_OUT)/layout/final.pg.v
	rm -rf $(TOP_HANDOFF)
	mkdir -p $(TOP_HANDOFF)/session
	for corner in ss tt ff; do \
	  env VIEW_CORNER=$$corner VIEW_DB=$(TOP_HANDOFF_DB) VIEW_PARASITICS=extract VIEW_DIR=$(TOP_HANDOFF)/session \
	  CONFIG=$(TOP_CONFIG) KIT=$(KIT) SDC=constraints/staysail_top.sdc \
	  PARTITION_LIB=$(TOP_PARTITION_LIB) THREADS=1 $(HANDOFF_OPENROAD) -log $(TOP_HANDOFF)/session/views_$$corner.log \
	  flow/staysail_top/views.tcl > /dev/null || exit 1; \
	done
	cp $(TOP_HANDOFF)/session/staysail_top.lef $(TOP_HANDOFF)/session/staysail_top_*.lib $(TOP_HANDOFF)/
	cp $(BUILD)/staysail_top/$(TOP_STAGE).gds $(TOP_HANDOFF)/staysail_top.gds
	cp $(TOP_SIGNOFF_OUT)/layout/final.v $(TOP_HANDOFF)/staysail_top.v
	cp $(TOP_SIGNOFF_OUT)/layout/final.pg.v $(TOP_HANDOFF)/staysail_top.pg.v
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(TOP_SIGNOFF_OUT)/parasitics/$$corner.spef $(TOP_HANDOFF)/staysail_top_$$corner.spef; \
	done
	for mode in $(TOP_MODES); do \
	  $(call resolve_sdc,staysail_top,$$mode,$(HANDOFF_SDC_CORNER),$(TOP_HANDOFF_DB),$(TOP_SIGNOFF_OUT)/parasitics/$(HANDOFF_SDC_CORNER).spef,$(TOP_MACRO_LIBS),$(TOP_HANDOFF)/staysail_top_$$mode.sdc,$(TOP_HANDOFF)/session/endpoints_$$mode.tsv,$(TOP_HANDOFF)/session/resolve_$$mode.log) || exit 1; \
	done
	cp upf/staysail_top.upf $(HANDOFF)/check_upf.rpt $(TOP_HANDOFF)/
	cd $(TOP_HANDOFF) && sha256sum staysail_top* check_upf.rpt > MANIFEST.sha256
	@cat $(TOP_HANDOFF)/MANIFEST.sha256

