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
# Collected from what the flow, sign-off and the sequencing simulation have built. No stage is rebuilt here, and
# every input must exist. The IR files are sign-off's node voltages of each rail.
# The top's LEF and Liberty views are written again, one session a corner, from the routed database. The
# partition's LEF, Liberty and functional SDC are those of its model below, which the top's flow read.
HANDOFF_CORNERS := SS TT FF
PART_HANDOFF := $(HANDOFF)/staysail_part
TOP_HANDOFF := $(HANDOFF)/staysail_top
PART_HANDOFF_DB ?= $(BUILD)/staysail_part/6_final.odb
TOP_HANDOFF_DB ?= $(BUILD)/staysail_top/$(TOP_STAGE).odb
PART_SIGNOFF_OUT := $(BUILD)/signoff/staysail_part
TOP_SIGNOFF_OUT := $(BUILD)/signoff/staysail_top
PART_HANDOFF_INPUTS = $(PART_HANDOFF_DB) $(BUILD)/staysail_part/6_final.gds $(PART_SIGNOFF_OUT)/layout/final.v \
  $(PART_SIGNOFF_OUT)/layout/final.pg.v $(foreach corner,$(HANDOFF_CORNERS),$(PART_SIGNOFF_OUT)/parasitics/$(corner).spef) \
  $(foreach net,VDDS VSS,$(PART_SIGNOFF_OUT)/ir/$(net).voltage.csv)
TOP_HANDOFF_INPUTS = $(TOP_HANDOFF_DB) $(BUILD)/staysail_top/$(TOP_STAGE).gds $(TOP_SIGNOFF_OUT)/layout/final.v \
  $(TOP_SIGNOFF_OUT)/layout/final.pg.v $(foreach corner,$(HANDOFF_CORNERS),$(TOP_SIGNOFF_OUT)/parasitics/$(corner).spef) \
  $(foreach net,VDD VDDS VSS,$(TOP_SIGNOFF_OUT)/ir/$(net).voltage.csv) $(NETSIM_SEQ)/run/sim.log $(NETSIM_SEQ)/run/replay.log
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

# PARTITION MODEL
# write_timing_model leaves the session's derates out of its checks, writes one clock-to-output arc from the late
# path, and counts the clock latency into the reset's bound. The measured port timing replaces its arcs. The
# model is made once, from the partition's sign-off run, and serves the top's flow, the top's sign-off and the
# hand-off alike: each corner's late library, and for the flow its early library as well. Each corner has
# sessions of its own, and the three corners run side by side on three cores. Every input but the clock carries
# the 320 ps that the partition's first cells allow (scripts/handoff/limit_inputs.py), so that the top repairs
# and judges the slew at a partition input like any other.
PART_MODEL := $(BUILD)/staysail_part/model_views
PART_MODEL_SESSION := $(PART_MODEL)/session
PART_INPUT_SLEW_PS := 320
PART_MODEL_CPUS := 12-14
PART_MODEL_INPUTS = $(PART_HANDOFF_DB) $(PART_SIGNOFF_OUT)/layout/final.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(PART_SIGNOFF_OUT)/parasitics/$(corner).spef)
PART_MODEL_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(PART_MODEL)/staysail_part_$(corner).lib \
  $(PART_MODEL)/staysail_part_$(corner)_early.lib)
PART_MODEL_FILES := $(PART_MODEL)/staysail_part.lef $(PART_MODEL)/staysail_part_func.sdc $(PART_MODEL_LIBS)
$(PART_MODEL_FILES): HANDOFF_CPUS := $(PART_MODEL_CPUS)
part_model = env CORNER=$(1) NETLIST=$(PART_SIGNOFF_OUT)/layout/final.v SPEF=$(PART_SIGNOFF_OUT)/parasitics/$(1).spef \
  LIB_DIR=$(HANDOFF_LIB)/$(1) MACRO_LIB=$(PART_MACRO_LIBS) SDC=$(PART_MODEL_SESSION)/staysail_part_func.sdc \
  RAW_LIB=$(PART_MODEL_SESSION)/views/staysail_part_$(1).lib TABLE=$(PART_MODEL_SESSION)/ports_$(1).tsv \
  $(HANDOFF_STA) scripts/handoff/measure_ports.tcl > $(PART_MODEL_SESSION)/measure_$(1).log 2>&1; \
  grep -E '^(MEASURE|rows)' $(PART_MODEL_SESSION)/measure_$(1).log; \
  grep -q '^MEASURE DONE' $(PART_MODEL_SESSION)/measure_$(1).log || exit 1; \
  env CORNER=$(1) NETLIST=$(PART_SIGNOFF_OUT)/layout/final.v SDC=$(PART_MODEL_SESSION)/staysail_part_func.sdc \
  RAW_LIB=$(PART_MODEL_SESSION)/views/staysail_part_$(1).lib TABLE=$(PART_MODEL_SESSION)/ports_$(1).tsv \
  OUT_LIB=$(PART_MODEL_SESSION)/staysail_part_$(1).lib OUT_EARLY_LIB=$(PART_MODEL_SESSION)/staysail_part_$(1)_early.lib \
  $(HANDOFF_STA) scripts/handoff/write_model.tcl > $(PART_MODEL_SESSION)/model_$(1).log 2>&1; \
  grep -E '^(MODEL|timing groups)' $(PART_MODEL_SESSION)/model_$(1).log; \
  grep -q '^MODEL DONE' $(PART_MODEL_SESSION)/model_$(1).log

.PHONY: part-model
part-model: $(PART_MODEL_FILES)
$(PART_MODEL)/model.hash: $(PART_MODEL_INPUTS) flow/staysail_part/views.tcl scripts/handoff/resolve_sdc.tcl \
  scripts/handoff/measure_ports.tcl scripts/handoff/write_model.tcl scripts/handoff/probe.tcl \
  scripts/handoff/limit_inputs.py $(PART_COMMON) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LIB)/$(corner)/liberty.stamp) FORCE
	$(call content_hash,$(PART_TOOLS) $(PART_INPUT_SLEW_PS))
$(PART_MODEL_FILES) &: $(PART_MODEL)/model.hash
	@$(call handoff_inputs,$(PART_MODEL_INPUTS),$(PART_SIGNOFF_OUT)/report.json)
	rm -rf $(PART_MODEL_SESSION)
	mkdir -p $(PART_MODEL_SESSION)
	ln -s $(abspath $(PART_HANDOFF_DB)) $(PART_MODEL_SESSION)/6_final.odb
	pids=; for corner in ss tt ff; do \
	  env VIEW_CORNER=$$corner VIEW_SOURCE=6_final CONFIG=$(PART_CONFIG) KIT=$(KIT) RESULTS=$(PART_MODEL_SESSION) \
	  SDC=constraints/staysail_part.sdc THREADS=1 $(HANDOFF_OPENROAD) -log $(PART_MODEL_SESSION)/views_$$corner.log \
	  flow/staysail_part/views.tcl > /dev/null & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status
	$(call resolve_sdc,staysail_part,func,$(HANDOFF_SDC_CORNER),$(PART_HANDOFF_DB),$(PART_SIGNOFF_OUT)/parasitics/$(HANDOFF_SDC_CORNER).spef,$(PART_MACRO_LIBS),$(PART_MODEL_SESSION)/staysail_part_func.sdc,,$(PART_MODEL_SESSION)/resolve_func.log)
	pids=; for corner in $(HANDOFF_CORNERS); do \
	  ( $(call part_model,$${corner}) ) & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status
	python3 scripts/handoff/limit_inputs.py $(PART_INPUT_SLEW_PS) $(foreach corner,$(HANDOFF_CORNERS), \
	  $(PART_MODEL_SESSION)/staysail_part_$(corner).lib $(PART_MODEL)/staysail_part_$(corner).lib \
	  $(PART_MODEL_SESSION)/staysail_part_$(corner)_early.lib $(PART_MODEL)/staysail_part_$(corner)_early.lib)
	cp $(PART_MODEL_SESSION)/views/staysail_part.lef $(PART_MODEL_SESSION)/staysail_part_func.sdc $(PART_MODEL)/

# Every input must belong to the sign-off run whose report is named: what it read by content, its own outputs,
# and what was made from its netlist after it.
handoff_inputs = python3 scripts/handoff/check_inputs.py $(2) $(1)

.PHONY: handoff handoff-part handoff-top

handoff: handoff-part handoff-top

handoff-part: $(KIT)/kit.stamp $(PART_MODEL_FILES)
	@$(call handoff_inputs,$(PART_HANDOFF_INPUTS),$(PART_SIGNOFF_OUT)/report.json)
	rm -rf $(PART_HANDOFF)
	mkdir -p $(PART_HANDOFF)/session
	cp $(PART_MODEL)/staysail_part.lef $(PART_MODEL)/staysail_part_func.sdc $(PART_MODEL_LIBS) $(PART_HANDOFF)/
	cp $(BUILD)/staysail_part/6_final.gds $(PART_HANDOFF)/staysail_part.gds
	cp $(PART_SIGNOFF_OUT)/layout/final.v $(PART_HANDOFF)/staysail_part.v
	cp $(PART_SIGNOFF_OUT)/layout/final.pg.v $(PART_HANDOFF)/staysail_part.pg.v
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(PART_SIGNOFF_OUT)/parasitics/$$corner.spef $(PART_HANDOFF)/staysail_part_$$corner.spef; \
	done
	for mode in $(filter-out func,$(PART_MODES)); do \
	  $(call resolve_sdc,staysail_part,$$mode,$(HANDOFF_SDC_CORNER),$(PART_HANDOFF_DB),$(PART_SIGNOFF_OUT)/parasitics/$(HANDOFF_SDC_CORNER).spef,$(PART_MACRO_LIBS),$(PART_HANDOFF)/staysail_part_$$mode.sdc,,$(PART_HANDOFF)/session/resolve_$$mode.log) || exit 1; \
	done
	cp upf/staysail_part.upf $(PART_HANDOFF)/
	for net in VDDS VSS; do cp $(PART_SIGNOFF_OUT)/ir/$$net.voltage.csv $(PART_HANDOFF)/staysail_part_$$net.ir.csv; done
	cd $(PART_HANDOFF) && sha256sum staysail_part* > MANIFEST.sha256
	@cat $(PART_HANDOFF)/MANIFEST.sha256

# The top is handed over only with a passing UPF check on its power netlist, which also holds every clamp to
# its rail.
handoff-top: $(KIT)/kit.stamp $(HANDOFF_LIB)/$(HANDOFF_SDC_CORNER)/liberty.stamp
	@$(call handoff_inputs,$(TOP_HANDOFF_INPUTS),$(TOP_SIGNOFF_OUT)/report.json)
	@$(call handoff_inputs,$(TOP_HANDOFF_PARTITION_LIBS),$(TOP_SIGNOFF_OUT)/report.json)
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
	  $(call resolve_sdc,staysail_top,$$mode,$(HANDOFF_SDC_CORNER),$(TOP_HANDOFF_DB),$(TOP_SIGNOFF_OUT)/parasitics/$(HANDOFF_SDC_CORNER).spef,$(TOP_MACRO_LIBS),$(TOP_HANDOFF)/staysail_top_$$mode.sdc,,$(TOP_HANDOFF)/session/resolve_$$mode.log) || exit 1; \
	done
	cp upf/staysail_top.upf $(HANDOFF)/check_upf.rpt $(TOP_HANDOFF)/
	for net in VDD VDDS VSS; do cp $(TOP_SIGNOFF_OUT)/ir/$$net.voltage.csv $(TOP_HANDOFF)/staysail_top_$$net.ir.csv; done
	cp $(NETSIM_SEQ)/run/sim.log $(TOP_HANDOFF)/staysail_top_sequencing.log
	cp $(NETSIM_SEQ)/run/replay.log $(TOP_HANDOFF)/staysail_top_sequencing_replay.log
	cd $(TOP_HANDOFF) && sha256sum staysail_top* check_upf.rpt > MANIFEST.sha256
	@cat $(TOP_HANDOFF)/MANIFEST.sha256

# READ-BACK OF THE HAND-OFF VIEWS
# Each view of the set that make handoff wrote is read back in a fresh session and compared: the timing views
# against sign-off's slack and the project SDC's at every endpoint, each GDS against its LEF, and the partition's
# Liberty model against the partition's own netlist at every port. Every session's log must end in a verdict.
HANDOFF_CHECK := $(HANDOFF)/check
HANDOFF_STA = taskset -c $(HANDOFF_CPUS) sta -no_init -no_splash -exit -threads 1
HANDOFF_SLACK_PS := 0.1
HANDOFF_PORT_PS := 1
HANDOFF_CHECK_CORNERS := SS TT FF
handoff_modes.staysail_part = $(PART_MODES)
handoff_modes.staysail_top = $(TOP_MODES)
handoff_db.staysail_part = $(PART_HANDOFF_DB)
handoff_db.staysail_top = $(TOP_HANDOFF_DB)
handoff_signoff.staysail_part = $(PART_SIGNOFF_OUT)
handoff_signoff.staysail_top = $(TOP_SIGNOFF_OUT)
handoff_macros.staysail_part = $(PART_MACRO_LIBS)
handoff_macros.staysail_top = $(TOP_MACRO_LIBS)
handoff_views.staysail_part = $(PART_MACRO_LIBS)

# The top is read back with the partition views that its sign-off read, so that the comparison holds the SDC
# alone. The hand-off's own partition model carries the boundary's derates and early arcs, which those views do
# not, and is held to the partition's timing below.
handoff_views.staysail_top = $(TOP_MACRO_LIBS)

.PHONY: handoff-check handoff-check-sdc handoff-check-gds handoff-check-ports handoff-check-case

handoff-check: handoff-check-sdc handoff-check-gds handoff-check-ports

# SDC AND SLACK
# The project SDC is resolved at every corner again, for the endpoint slack that the hand-off SDC, resolved at
# SS, must reproduce there and for the register that each corner's own resolution would count from.
read_back = env DESIGN=$(1) MODE=$(2) CORNER=$(3) NETLIST=$(4) SPEF=$(5) LIB_DIR=$(HANDOFF_LIB)/$(3) \
  MACRO_LIBS="$(subst %CORNER%,$(3),$(6))" SDC=$(7) SDC_CORNER=$(HANDOFF_SDC_CORNER) CORNER_SDC=$(8) ENDPOINTS=$(9) \
  REPORT=$(10) TOLERANCE_PS=$(HANDOFF_SLACK_PS) $(HANDOFF_STA) scripts/handoff/read_back.tcl

define handoff_sdc_rule
$(HANDOFF_CHECK)/sdc/$(1)_$(2)_$(3).resolve.log: scripts/handoff/resolve_sdc.tcl $(HANDOFF)/$(1)/MANIFEST.sha256 \
  $(HANDOFF_LIB)/$(3)/liberty.stamp
	@mkdir -p $$(@D)
	$$(call resolve_sdc,$(1),$(2),$(3),$$(handoff_db.$(1)),$$(handoff_signoff.$(1))/parasitics/$(3).spef,$$(handoff_macros.$(1)),$$(@D)/$(1)_$(2)_$(3).sdc,$$(@D)/$(1)_$(2)_$(3).endpoints.tsv,$$@.tmp)
	mv $$@.tmp $$@

$(HANDOFF_CHECK)/sdc/$(1)_$(2)_$(3).log: $(HANDOFF_CHECK)/sdc/$(1)_$(2)_$(3).resolve.log scripts/handoff/read_back.tcl
	-$$(call read_back,$(1),$(2),$(3),$(HANDOFF)/$(1)/$(1).v,$(HANDOFF)/$(1)/$(1)_$(3).spef,$$(handoff_views.$(1)),$(HANDOFF)/$(1)/$(1)_$(2).sdc,$$(@D)/$(1)_$(2)_$(3).sdc,$$(@D)/$(1)_$(2)_$(3).endpoints.tsv,$$(handoff_signoff.$(1))/report.json) > $$@.tmp 2>&1
	grep -E '^(HANDOFF SDC|read_sdc|annotation|check_setup|reference|setup|hold|endpoints|  )' $$@.tmp | grep -v '^  read '
	grep -q '^HANDOFF SDC \(PASS\|FAIL\)' $$@.tmp
	mv $$@.tmp $$@
endef
HANDOFF_SDC_LOGS :=
$(foreach level,staysail_part staysail_top,$(foreach mode,$(handoff_modes.$(level)),$(foreach corner,$(HANDOFF_CHECK_CORNERS), \
  $(eval $(call handoff_sdc_rule,$(level),$(mode),$(corner))) \
  $(eval HANDOFF_SDC_LOGS += $(HANDOFF_CHECK)/sdc/$(level)_$(mode)_$(corner).log))))

handoff-check-sdc: $(HANDOFF_SDC_LOGS)
	@failed=0; \
	for log in $(HANDOFF_SDC_LOGS); do \
	  grep -h '^HANDOFF SDC' $$log; grep -q '^HANDOFF SDC PASS' $$log || failed=1; \
	done; \
	test $$failed -eq 0 && echo "hand-off SDC: every level, mode and corner reads back"

# GDS AGAINST LEF
check_gds = klayout -zz -r scripts/handoff/check_gds.py -rd gds=$(1) -rd lef=$(2) -rd top=$(3)

handoff-check-gds:
	@mkdir -p $(HANDOFF_CHECK)
	@failed=0; \
	for level in staysail_part staysail_top; do \
	  $(call check_gds,$(HANDOFF)/$$level/$$level.gds,$(HANDOFF)/$$level/$$level.lef,$$level) \
	    > $(HANDOFF_CHECK)/gds_$$level.log 2>&1; \
	  cat $(HANDOFF_CHECK)/gds_$$level.log; \
	  grep -q '^HANDOFF GDS PASS' $(HANDOFF_CHECK)/gds_$$level.log || failed=1; \
	done; \
	test $$failed -eq 0

# PARTITION MODEL AGAINST THE PARTITION
# At each corner the partition's own netlist is timed with its own derates, and the model with the top's, as
# each level's sign-off times them. The model is its late library for late paths and its early library for early
# ones. Both are judged at two points: the probe, with ideal inputs and clock and 4 fF loads, at which the views
# were written and the generator measured the inputs, and the driven point, with every input but the clock
# through BUFx2, 30 ps on the clock and 20 fF on every output, at which the generator measured nothing. The
# tolerance is the same at both, because an integrator times the model at such other points. The pair without
# any derate is compared at the probe as well, which shows what the model's arcs carry, and gives no verdict.
part_func_sdc := $(PART_HANDOFF)/staysail_part_func.sdc
top_func_sdc := $(TOP_HANDOFF)/staysail_top_func.sdc
port_timing = env ROLE=$(1) CORNER=$(2) PART_NETLIST=$(PART_HANDOFF)/staysail_part.v \
  PART_SPEF=$(PART_HANDOFF)/staysail_part_$(2).spef LIB_DIR=$(HANDOFF_LIB)/$(2) MACRO_LIB=$(PART_MACRO_LIBS) \
  MODEL_LIB=$(PART_HANDOFF)/staysail_part_$(2).lib MODEL_EARLY_LIB=$(PART_HANDOFF)/staysail_part_$(2)_early.lib \
  SDC=$(part_func_sdc) DERATE_SDC=$(3) TABLE=$(HANDOFF_CHECK)/ports/$(4).tsv INSIDE_TABLE=$(HANDOFF_CHECK)/ports/$(5).tsv \
  TOLERANCE_PS=$(HANDOFF_PORT_PS) $(6) $(HANDOFF_STA) scripts/handoff/port_timing.tcl

define handoff_port_rule
$(HANDOFF_CHECK)/ports/$(1).log: scripts/handoff/port_timing.tcl scripts/handoff/probe.tcl $(PART_HANDOFF)/MANIFEST.sha256 \
  $(TOP_HANDOFF)/MANIFEST.sha256 $(HANDOFF_LIB)/$(1)/liberty.stamp
	@mkdir -p $$(@D)
	$$(call port_timing,inside,$(1),$(part_func_sdc),inside_$(1),) > $$@.tmp 2>&1
	grep -q '^HANDOFF PORTS PASS: inside $(1), derates of .*, probe$$$$' $$@.tmp
	$$(call port_timing,inside,$(1),,inside_bare_$(1),) >> $$@.tmp 2>&1
	grep -q '^HANDOFF PORTS PASS: inside $(1), no derates, probe$$$$' $$@.tmp
	$$(call port_timing,inside,$(1),$(part_func_sdc),inside_driven_$(1),,POINT=driven) >> $$@.tmp 2>&1
	grep -q '^HANDOFF PORTS PASS: inside $(1), derates of .*, driven$$$$' $$@.tmp
	-$$(call port_timing,model,$(1),,model_bare_$(1),inside_bare_$(1),JUDGE=0) >> $$@.tmp 2>&1
	-$$(call port_timing,model,$(1),$(top_func_sdc),model_$(1),inside_$(1),) >> $$@.tmp 2>&1
	-$$(call port_timing,model,$(1),$(top_func_sdc),model_driven_$(1),inside_driven_$(1),POINT=driven) >> $$@.tmp 2>&1
	grep -E '^(HANDOFF PORTS|by port|    )' $$@.tmp
	grep -q '^HANDOFF PORTS COMPARED: model $(1), no derates, probe' $$@.tmp
	grep -q '^HANDOFF PORTS \(PASS\|FAIL\): model $(1), derates of .*, probe' $$@.tmp
	grep -q '^HANDOFF PORTS \(PASS\|FAIL\): model $(1), derates of .*, driven' $$@.tmp
	mv $$@.tmp $$@
endef
$(foreach corner,$(HANDOFF_CHECK_CORNERS),$(eval $(call handoff_port_rule,$(corner))))

handoff-check-ports: $(foreach corner,$(HANDOFF_CHECK_CORNERS),$(HANDOFF_CHECK)/ports/$(corner).log)
	@failed=0; \
	for corner in $(HANDOFF_CHECK_CORNERS); do \
	  grep -h '^HANDOFF PORTS .*: model .*, derates of' $(HANDOFF_CHECK)/ports/$$corner.log; \
	  for point in probe driven; do \
	    grep -q "^HANDOFF PORTS PASS: model $$corner, derates of .*, $$point$$" $(HANDOFF_CHECK)/ports/$$corner.log || failed=1; \
	  done; \
	done; \
	test $$failed -eq 0

# Each case must fail its check with its own finding. The corrupted views are copies of the hand-off set's,
# edited here.
HANDOFF_CASE := $(HANDOFF_CHECK)/cases
part_read_back = $(call read_back,staysail_part,func,SS,$(PART_HANDOFF)/staysail_part.v,$(1),$(PART_MACRO_LIBS),$(2),$(HANDOFF_CHECK)/sdc/staysail_part_func_SS.sdc,$(HANDOFF_CHECK)/sdc/staysail_part_func_SS.endpoints.tsv,$(PART_SIGNOFF_OUT)/report.json)

handoff-check-case: $(HANDOFF_CHECK)/sdc/staysail_part_func_SS.resolve.log $(HANDOFF_CHECK)/sdc/staysail_top_func_SS.resolve.log \
  $(HANDOFF_CHECK)/ports/SS.log
	@mkdir -p $(HANDOFF_CASE)
	# Inputs of another run: the partition's database against the top's sign-off, the top's database against a
	# report that recorded another hash, and a sequencing log older than the netlist that it simulated.
	! $(call handoff_inputs,$(PART_HANDOFF_DB),$(TOP_SIGNOFF_OUT)/report.json) > $(HANDOFF_CASE)/inputs_other_run.log 2>&1
	grep "^hand-off input $(PART_HANDOFF_DB) was not read by the sign-off run" $(HANDOFF_CASE)/inputs_other_run.log
	mkdir -p $(HANDOFF_CASE)/inputs_run
	jq '.inputs["$(TOP_HANDOFF_DB)"] = "0"' $(TOP_SIGNOFF_OUT)/report.json > $(HANDOFF_CASE)/inputs_run/report.json
	! $(call handoff_inputs,$(TOP_HANDOFF_DB),$(HANDOFF_CASE)/inputs_run/report.json) > $(HANDOFF_CASE)/inputs_changed.log 2>&1
	grep "^hand-off input $(TOP_HANDOFF_DB) differs from what the sign-off run" $(HANDOFF_CASE)/inputs_changed.log
	mkdir -p $(HANDOFF_CASE)/inputs_run/layout
	touch $(HANDOFF_CASE)/inputs_run/layout/final.v
	cp $(NETSIM_SEQ)/run/sim.log $(HANDOFF_CASE)/sim_old.log
	touch -d '2000-01-01' $(HANDOFF_CASE)/sim_old.log
	jq '.inputs["$(TOP_HANDOFF_DB)"] = "'$$(sha256sum $(TOP_HANDOFF_DB) | cut -c1-64)'"' $(TOP_SIGNOFF_OUT)/report.json \
	  > $(HANDOFF_CASE)/inputs_run/report.json
	! $(call handoff_inputs,$(TOP_HANDOFF_DB) $(HANDOFF_CASE)/sim_old.log,$(HANDOFF_CASE)/inputs_run/report.json) \
	  > $(HANDOFF_CASE)/inputs_old.log 2>&1
	grep "^hand-off input older than .*final.v: $(HANDOFF_CASE)/sim_old.log" $(HANDOFF_CASE)/inputs_old.log
	# The project SDC itself does not stand alone.
	! $(call part_read_back,$(PART_HANDOFF)/staysail_part_SS.spef,constraints/staysail_part.sdc) \
	  > $(HANDOFF_CASE)/sdc_helper.log 2>&1
	grep "^HANDOFF SDC FAIL: .*the SDC holds 'source /opt/signoff/sdc.tcl'" $(HANDOFF_CASE)/sdc_helper.log
	# A hand-off SDC that names a port the netlist does not have.
	sed 's/get_ports {sp_req_valid}/get_ports {sp_req_vld}/' $(PART_HANDOFF)/staysail_part_func.sdc \
	  > $(HANDOFF_CASE)/renamed_port.sdc
	! $(call part_read_back,$(PART_HANDOFF)/staysail_part_SS.spef,$(HANDOFF_CASE)/renamed_port.sdc) \
	  > $(HANDOFF_CASE)/sdc_renamed_port.log 2>&1
	grep -o "^HANDOFF SDC FAIL: .*read_sdc gave [0-9]* warnings, first .*port 'sp_req_vld' not found" \
	  $(HANDOFF_CASE)/sdc_renamed_port.log
	grep -o "check_setup reports Warning: There is 1 input port missing set_input_delay" \
	  $(HANDOFF_CASE)/sdc_renamed_port.log
	# A SPEF that lost the parasitics of its first net.
	awk '/^\*D_NET/ && !cut { skip = 1 } skip && /^\*END/ { skip = 0; cut = 1; next } !skip' \
	  $(PART_HANDOFF)/staysail_part_SS.spef > $(HANDOFF_CASE)/cut_net.spef
	! $(call part_read_back,$(HANDOFF_CASE)/cut_net.spef,$(PART_HANDOFF)/staysail_part_func.sdc) \
	  > $(HANDOFF_CASE)/sdc_cut_net.log 2>&1
	grep -o "^HANDOFF SDC FAIL: .* 1 unannotated and 0 partially unannotated drivers with a load" \
	  $(HANDOFF_CASE)/sdc_cut_net.log
	# The top timed against the partition's FF model at SS.
	! $(call read_back,staysail_top,func,SS,$(TOP_HANDOFF)/staysail_top.v,$(TOP_HANDOFF)/staysail_top_SS.spef,$(PART_HANDOFF)/staysail_part_FF.lib,$(TOP_HANDOFF)/staysail_top_func.sdc,$(HANDOFF_CHECK)/sdc/staysail_top_func_SS.sdc,$(HANDOFF_CHECK)/sdc/staysail_top_func_SS.endpoints.tsv,$(TOP_SIGNOFF_OUT)/report.json) \
	  > $(HANDOFF_CASE)/sdc_wrong_model.log 2>&1
	grep -o "^HANDOFF SDC FAIL: .*worst [a-z]* slack [-0-9.]* ps differs from sign-off's [-0-9.]* ps by more than [0-9.]* ps" \
	  $(HANDOFF_CASE)/sdc_wrong_model.log
	# The partition's GDS against the top's LEF, and against its own LEF made taller and short of one pin.
	! $(call check_gds,$(PART_HANDOFF)/staysail_part.gds,$(TOP_HANDOFF)/staysail_top.lef,staysail_part) \
	  > $(HANDOFF_CASE)/gds_other_lef.log 2>&1
	grep -o "^HANDOFF GDS FAIL: staysail_part: the LEF describes staysail_top, not staysail_part" \
	  $(HANDOFF_CASE)/gds_other_lef.log
	sed -e 's/^\(  SIZE [0-9.]* BY \)[0-9.]* ;/\1100 ;/' -e '/^  PIN sp_req_valid$$/,/^  END sp_req_valid$$/d' \
	  $(PART_HANDOFF)/staysail_part.lef > $(HANDOFF_CASE)/edited.lef
	! $(call check_gds,$(PART_HANDOFF)/staysail_part.gds,$(HANDOFF_CASE)/edited.lef,staysail_part) \
	  > $(HANDOFF_CASE)/gds_edited_lef.log 2>&1
	grep -o "outline top edge at [0-9.]* um, LEF at 100.0000 um" $(HANDOFF_CASE)/gds_edited_lef.log
	grep -o "1 labels name no LEF pin, first sp_req_valid" $(HANDOFF_CASE)/gds_edited_lef.log
	# The partition's FF model against its own timing at SS.
	! $(call port_timing,model,SS,$(top_func_sdc),case_model_FF_at_SS,inside_SS,MODEL_LIB=$(PART_HANDOFF)/staysail_part_FF.lib MODEL_EARLY_LIB=$(PART_HANDOFF)/staysail_part_FF_early.lib) \
	  > $(HANDOFF_CASE)/ports_wrong_corner.log 2>&1
	grep -E "^    output  setup    230 .* 230$$" $(HANDOFF_CASE)/ports_wrong_corner.log
	grep -o "^HANDOFF PORTS FAIL: model SS, .* by more than [0-9.]* ps" $(HANDOFF_CASE)/ports_wrong_corner.log
	# The SS model without its early arcs, the late library read for early paths too, at the driven point.
	! $(call port_timing,model,SS,$(top_func_sdc),case_no_early_arcs,inside_driven_SS,MODEL_EARLY_LIB=$(PART_HANDOFF)/staysail_part_SS.lib POINT=driven) \
	  > $(HANDOFF_CASE)/ports_no_early_arcs.log 2>&1
	grep -E "^    output  hold     230 .* 230$$" $(HANDOFF_CASE)/ports_no_early_arcs.log
	grep -o "^HANDOFF PORTS FAIL: model SS, .*, driven: .* by more than [0-9.]* ps" $(HANDOFF_CASE)/ports_no_early_arcs.log
	# The SS early library with write_timing_model's input capacitance, the larger pin load for early paths too.
	# The probe has no driving cell, so it passes there and fails only at the driven point.
	awk 'FNR == NR { late[FNR] = $$0; next } /^ *capacitance :/ { $$0 = late[FNR] } { print }' \
	  $(PART_HANDOFF)/staysail_part_SS.lib $(PART_HANDOFF)/staysail_part_SS_early.lib > $(HANDOFF_CASE)/late_capacitance_early.lib
	$(call port_timing,model,SS,$(top_func_sdc),case_late_capacitance,inside_SS,MODEL_EARLY_LIB=$(HANDOFF_CASE)/late_capacitance_early.lib) \
	  > $(HANDOFF_CASE)/ports_late_capacitance.log 2>&1
	grep -o "^HANDOFF PORTS PASS: model SS, .*, probe" $(HANDOFF_CASE)/ports_late_capacitance.log
	! $(call port_timing,model,SS,$(top_func_sdc),case_late_capacitance_driven,inside_driven_SS,MODEL_EARLY_LIB=$(HANDOFF_CASE)/late_capacitance_early.lib POINT=driven) \
	  >> $(HANDOFF_CASE)/ports_late_capacitance.log 2>&1
	grep -E "^    input   hold     230 .* [1-9][0-9]*$$" $(HANDOFF_CASE)/ports_late_capacitance.log
	grep -o "^HANDOFF PORTS FAIL: model SS, .*, driven: .* by more than [0-9.]* ps" $(HANDOFF_CASE)/ports_late_capacitance.log

# PIN MAP
# The table in the integration notes, by edge and layer, from the top's routed DEF.
.PHONY: pin-map
pin-map: $(BUILD)/staysail_top/$(TOP_STAGE).def scripts/handoff/pin_map.py
	python3 scripts/handoff/pin_map.py $< doc/generated/pin_map.rst
