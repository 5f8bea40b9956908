# FLAT TIMING, SLVT SHARE, UTILIZATION AND IR MAPS
# The inputs default to the sign-off outputs and final databases of both levels. Until the top is routed, name
# others on the command line, or run own-flat-timing-placed, which times the placed top and is for development
# only.
STA_OUT ?= $(BUILD)/own_sta
STA_CPUS := 12-13
STA_LIB := $(BUILD)/own_sta/lib
TOP_OUT ?= $(BUILD)/signoff/staysail_top
PART_OUT ?= $(BUILD)/signoff/staysail_part
STA_TOP_NETLIST ?= $(TOP_OUT)/layout/final.v
STA_TOP_SPEF ?= $(TOP_OUT)/parasitics/%CORNER%.spef
STA_PART_NETLIST ?= $(PART_OUT)/layout/final.v
STA_PART_SPEF ?= $(PART_OUT)/parasitics/%CORNER%.spef
STA_NOTE ?=
STA_SDC := constraints/staysail_top.sdc
# Flat timing reads the top's sign-off constraints for each mode and corner, which keep the port budgets'
# reference register that sign-off picks among the top's own registers (scripts/sta/flat_read.tcl). Runs without
# a sign-off run behind them (own-flat-timing-placed) read the SDC itself.
STA_SESSION_SDC ?= $(TOP_OUT)/timing/%MODE%/%CORNER%/effective.sdc
STA_SDC_UNITS ?= ns
STA_MACRO_LIB := $(KIT)/lib/fakeregfile_64x64.lib
STA_OPENROAD = taskset -c $(STA_CPUS) openroad -no_init -no_splash -exit -threads 1
STA_TOOL = taskset -c $(STA_CPUS) sta -no_init -no_splash -threads 2 -exit

.PHONY: boundary-resize boundary-resize-case own-partition-slew own-partition-slew-case own-flat-timing own-flat-timing-case own-flat-timing-placed own-slvt own-slvt-case own-utilization \
  own-utilization-case own-ir-maps own-ir-maps-case

# LIBERTY FOR FLAT TIMING
# The clock arcs of the ICG cells carry a when condition on ENA and SE. With SE held at 1 by case analysis, as
# in shift, OpenSTA passes no clock edge through them and every register behind a gate goes untimed. The
# copies of the sequential libraries drop that condition, so that shift is timed behind the gates too.
$(STA_LIB)/%/liberty.stamp: $(KIT)/kit.stamp
	rm -rf $(@D)
	mkdir -p $(@D)
	for lib in $(KIT)/lib/asap7sc7p5t_*_$*_nldm_*.lib; do \
	  case $$lib in \
	    *_SEQ_*) sed '/when : "(ENA) + (!ENA \* SE)";/d' $$lib > $(@D)/$$(basename $$lib) ;; \
	    *) ln -s $(abspath $$lib) $(@D)/ ;; \
	  esac; \
	done
	test $$(grep -c 'cell (ICG' $(@D)/asap7sc7p5t_SEQ_LVT_$*_nldm_*.lib) -eq 10
	! grep -q 'when : "(ENA)' $(@D)/asap7sc7p5t_SEQ_*VT_$*_nldm_*.lib
	touch $@

# FLAT TIMING
# One session for each corner and mode, so that no corner's delays reach another. Setup is judged at SS and TT,
# hold at FF and TT. A session that ends without a verdict fails, and keeps its log as .tmp.
STA_SESSIONS := SS_func SS_func_iso SS_shift TT_func TT_func_iso TT_shift FF_func FF_func_iso FF_shift
STA_CHECKS.SS := setup
STA_CHECKS.TT := setup hold
STA_CHECKS.FF := hold
sta_corner = $(firstword $(subst _, ,$(1)))
sta_mode = $(patsubst $(call sta_corner,$(1))_%,%,$(1))
sta_spef = $(subst %CORNER%,$(call sta_corner,$(1)),$(2))
sta_sdc = $(subst %MODE%,$(call sta_mode,$(1)),$(subst %CORNER%,$(call sta_corner,$(1)),$(STA_SESSION_SDC)))
sta_session = env CORNER=$(call sta_corner,$(1)) MODE=$(call sta_mode,$(1)) CHECKS="$(STA_CHECKS.$(call sta_corner,$(1)))" \
  TOP_NETLIST=$(STA_TOP_NETLIST) TOP_SPEF=$(call sta_spef,$(1),$(STA_TOP_SPEF)) PART_NETLIST=$(STA_PART_NETLIST) \
  PART_SPEF=$(call sta_spef,$(1),$(STA_PART_SPEF)) LIB_DIR=$(STA_LIB)/$(call sta_corner,$(1)) \
  MACRO_LIB=$(STA_MACRO_LIB) SDC=$(call sta_sdc,$(1)) SDC_UNITS=$(STA_SDC_UNITS) INPUT_NOTE="$(STA_NOTE)" $(3) \
  $(STA_TOOL) scripts/sta/flat_timing.tcl

define sta_session_rule
$(STA_OUT)/flat/$(1).log: scripts/sta/flat_timing.tcl scripts/sta/flat_read.tcl $(call sta_sdc,$(1)) $(STA_TOP_NETLIST) $(STA_PART_NETLIST) \
  $(call sta_spef,$(1),$(STA_TOP_SPEF)) $(call sta_spef,$(1),$(STA_PART_SPEF)) \
  $(STA_LIB)/$(call sta_corner,$(1))/liberty.stamp
	@mkdir -p $$(@D)
	-$$(call sta_session,$(1)) > $$@.tmp 2>&1
	grep -E '^(FLAT TIMING|FIGURE|annotation:|inputs:)' $$@.tmp
	grep -q '^FLAT TIMING \(PASS\|FAIL\)' $$@.tmp
	mv $$@.tmp $$@
endef
$(foreach session,$(STA_SESSIONS),$(eval $(call sta_session_rule,$(session))))

# BOUNDARY PATHS FOR AN ECO ROUND
# Flat timing of the subpartition request paths (hold at FF and TT, setup at SS) on the sign-off runs in
# TOP_OUT and PART_OUT, and the input buffers that flat timing needs slower, written as a list that an ECO
# round can read with flow/staysail_top/eco_resize.tcl (top-r23's fifth round did). Run by hand on the database
# that a round starts from; it is no part of the flow.
BOUNDARY_FROM := sp[0-7]_req_.*
BOUNDARY_LIST ?= $(STA_OUT)/boundary/resize.tcl
$(STA_OUT)/boundary/%.tsv: scripts/sta/boundary_paths.tcl scripts/sta/flat_read.tcl $(STA_SDC) $(STA_TOP_NETLIST) \
  $(STA_PART_NETLIST) $(STA_LIB)/SS/liberty.stamp $(STA_LIB)/TT/liberty.stamp $(STA_LIB)/FF/liberty.stamp
	@mkdir -p $(@D)
	env CORNER=$(word 1,$(subst _, ,$*)) MODE=func CHECKS=$(word 2,$(subst _, ,$*)) TOP_NETLIST=$(STA_TOP_NETLIST) \
	  TOP_SPEF=$(call sta_spef,$*,$(STA_TOP_SPEF)) PART_NETLIST=$(STA_PART_NETLIST) \
	  PART_SPEF=$(call sta_spef,$*,$(STA_PART_SPEF)) LIB_DIR=$(STA_LIB)/$(word 1,$(subst _, ,$*)) \
	  MACRO_LIB=$(STA_MACRO_LIB) SDC=$(STA_SDC) FROM='$(BOUNDARY_FROM)' OUT=$@ \
	  $(STA_TOOL) scripts/sta/boundary_paths.tcl | grep -E '^BOUNDARY PATHS'
	test -s $@
boundary-resize: $(STA_OUT)/boundary/FF_hold.tsv $(STA_OUT)/boundary/TT_hold.tsv $(STA_OUT)/boundary/SS_setup.tsv \
  scripts/sta/boundary_resize.py
	python3 scripts/sta/boundary_resize.py $(wordlist 1,3,$^) $(BOUNDARY_LIST)

# The generator must refuse a path whose cell is no input buffer, and one whose setup at SS would fall under its
# floor, and must choose the buffer of a good path.
boundary-resize-case:
	@mkdir -p $(STA_OUT)/boundary_case
	! python3 scripts/sta/boundary_resize.py tests/cases/boundary_hold_inverter.tsv tests/cases/boundary_hold_buffer.tsv \
	  tests/cases/boundary_setup_ample.tsv $(STA_OUT)/boundary_case/inverter.tcl 2> $(STA_OUT)/boundary_case/inverter.log
	grep 'is not a BUFx2 input buffer' $(STA_OUT)/boundary_case/inverter.log
	! python3 scripts/sta/boundary_resize.py tests/cases/boundary_hold_buffer.tsv tests/cases/boundary_hold_buffer.tsv \
	  tests/cases/boundary_setup_short.tsv $(STA_OUT)/boundary_case/short.tcl 2> $(STA_OUT)/boundary_case/short.log
	grep 'of setup at SS, under 100.0 ps' $(STA_OUT)/boundary_case/short.log
	python3 scripts/sta/boundary_resize.py tests/cases/boundary_hold_buffer.tsv tests/cases/boundary_hold_buffer.tsv \
	  tests/cases/boundary_setup_ample.tsv $(STA_OUT)/boundary_case/good.tcl
	grep -x '  input1 HB3xp67_ASAP7_75t_L' $(STA_OUT)/boundary_case/good.tcl

own-flat-timing: $(foreach session,$(STA_SESSIONS),$(STA_OUT)/flat/$(session).log)
	@failed=0; \
	for session in $(STA_SESSIONS); do \
	  grep -h '^FIGURE' $(STA_OUT)/flat/$$session.log; \
	  grep -q '^FLAT TIMING PASS' $(STA_OUT)/flat/$$session.log || { grep -h '^FLAT TIMING' $(STA_OUT)/flat/$$session.log; failed=1; }; \
	done; \
	test $$failed -eq 0 && echo "flat timing: every session passes"

# The placed top (or its clock-tree database), written with its placement estimate of parasitics, for
# development before routing.
STA_PLACED_DB ?= $(BUILD)/staysail_top/4_place.odb
$(STA_OUT)/placed_top/top.v: $(STA_PLACED_DB) scripts/sta/placed_top.tcl $(KIT)/kit.stamp
	env PLACED_DB=$< OUT=$(@D) KIT=$(KIT) PARTITION_LIB=$(subst %CORNER%,SS,$(TOP_PARTITION_LIB)) \
	  $(STA_OPENROAD) scripts/sta/placed_top.tcl

own-flat-timing-placed: $(STA_OUT)/placed_top/top.v
	$(MAKE) --no-print-directory -k own-flat-timing STA_OUT=$(STA_OUT)/placed STA_TOP_NETLIST=$< \
	  STA_TOP_SPEF=$(STA_OUT)/placed_top/top.spef STA_SESSION_SDC=$(STA_SDC) STA_SDC_UNITS=ps \
	  STA_NOTE="development: $(STA_PLACED_DB) with estimated parasitics"

# Each case must fail the flat check with its own finding.
STA_CASE := $(STA_OUT)/cases
own-flat-timing-case: $(STA_LIB)/SS/liberty.stamp
	@mkdir -p $(STA_CASE)
	! $(call sta_session,SS_func,,PART_SPEF=tests/cases/sta_missing.spef) > $(STA_CASE)/missing.log 2>&1
	grep '^FLAT TIMING FAIL: missing file tests/cases/sta_missing.spef' $(STA_CASE)/missing.log
	! $(call sta_session,SS_func,,SDC_OVERLAY=tests/cases/sta_tight_clock.sdc) > $(STA_CASE)/tight_clock.log 2>&1
	grep -o '^FLAT TIMING FAIL: .*setup slack -[0-9.]* ps at SS in func' $(STA_CASE)/tight_clock.log
	! $(call sta_session,SS_func,,TOP_SPEF=) > $(STA_CASE)/no_top_spef.log 2>&1
	grep -o '^FLAT TIMING FAIL: [0-9]* unannotated' $(STA_CASE)/no_top_spef.log
	! $(call sta_session,SS_func,,SDC=tests/cases/sta_no_reference.sdc) > $(STA_CASE)/no_reference.log 2>&1
	grep -o '^FLAT TIMING FAIL: .*names no reference register for the port budgets' $(STA_CASE)/no_reference.log

# PARTITION INPUT SLEW
# Every input pin of every partition copy against the 320 ps that the partition's first cells allow, at SS on the
# top's sign-off run. The case reads the same run with a limit no pin reaches, which must pass, and without its
# parasitics, which must fail.
partition_slew = env LIB_DIR=$(STA_LIB)/SS MACRO_LIB=$(STA_MACRO_LIB) PARTITION_LIB=$(subst %CORNER%,SS,$(TOP_PARTITION_LIB)) \
  TOP_NETLIST=$(STA_TOP_NETLIST) TOP_SPEF=$(subst %CORNER%,SS,$(STA_TOP_SPEF)) SDC=$(STA_SDC) LIMIT_PS=320 $(1) \
  $(STA_TOOL) scripts/sta/partition_input_slew.tcl

own-partition-slew: $(STA_LIB)/SS/liberty.stamp
	@mkdir -p $(STA_OUT)
	-$(call partition_slew) > $(STA_OUT)/partition_slew.rpt 2>&1
	grep -v STA-1212 $(STA_OUT)/partition_slew.rpt | tail -22
	grep -q '^PARTITION SLEW PASS' $(STA_OUT)/partition_slew.rpt

own-partition-slew-case: $(STA_LIB)/SS/liberty.stamp
	@mkdir -p $(STA_CASE)
	$(call partition_slew,LIMIT_PS=100000) > $(STA_CASE)/partition_slew_loose.rpt 2>&1
	grep '^PARTITION SLEW PASS: [0-9]* partition inputs within 100000 ps' $(STA_CASE)/partition_slew_loose.rpt
	! $(call partition_slew,TOP_SPEF=$(STA_CASE)/no_such.spef) > $(STA_CASE)/partition_slew_missing.rpt 2>&1
	grep '^PARTITION SLEW FAIL: missing file' $(STA_CASE)/partition_slew_missing.rpt

# SLVT SHARE
# The specification's limit is 32% of the standard-cell instances at each level and in all.
STA_PART_DB ?= $(BUILD)/staysail_part/6_final.odb
STA_TOP_DB ?= $(BUILD)/staysail_top/$(TOP_STAGE).odb
STA_PART_FLOORPLAN_DB ?= $(BUILD)/staysail_part/2_floorplan.odb
slvt_share = env PART_DB=$(STA_PART_DB) TOP_DB=$(STA_TOP_DB) LIMIT_PCT=32 $(1) $(STA_OPENROAD) scripts/sta/slvt_share.tcl

own-slvt:
	@mkdir -p $(STA_OUT)
	-$(call slvt_share) > $(STA_OUT)/slvt.rpt 2>&1
	cat $(STA_OUT)/slvt.rpt
	grep -q '^SLVT PASS' $(STA_OUT)/slvt.rpt

own-slvt-case:
	@mkdir -p $(STA_CASE)
	! $(call slvt_share,CHECK_EDIT=tests/cases/slvt_swap.tcl) > $(STA_CASE)/slvt_swap.rpt 2>&1
	grep '^SLVT FAIL: staysail_top has [0-9.]*% SLVT instances, over 32%' $(STA_CASE)/slvt_swap.rpt

# UTILIZATION AND CHANNELS
# The plan's partition utilization is 53%. The widths of the top's regions come from its floorplan settings.
utilization = env PART_FLOORPLAN_DB=$(STA_PART_FLOORPLAN_DB) PART_DB=$(STA_PART_DB) TOP_DB=$(STA_TOP_DB) \
  CONFIG=$(TOP_CONFIG) PLAN_PCT=53 $(1) $(STA_OPENROAD) scripts/sta/utilization.tcl

own-utilization:
	@mkdir -p $(STA_OUT)
	-$(call utilization) > $(STA_OUT)/utilization.rpt 2>&1
	cat $(STA_OUT)/utilization.rpt
	grep -q '^UTILIZATION PASS' $(STA_OUT)/utilization.rpt

own-utilization-case:
	@mkdir -p $(STA_CASE)
	! $(call utilization,CHECK_EDIT=tests/cases/util_wide_spine.tcl) > $(STA_CASE)/util_wide_spine.rpt 2>&1
	grep '^UTILIZATION FAIL: .*spine is 20.000 um wide, over the 12 um limit' $(STA_CASE)/util_wide_spine.rpt
	! $(call utilization,CHECK_EDIT=tests/cases/util_crowded_partition.tcl) > $(STA_CASE)/util_crowded.rpt 2>&1
	grep '^UTILIZATION FAIL: routed utilization [0-9.]*% is outside 53% to 58%' $(STA_CASE)/util_crowded.rpt

# IR MAPS
# The pictures in doc/ are generated from sign-off's static drop of each supply net by scripts/sta/ir_map.py.
ir_map = klayout -zz -r scripts/sta/ir_map.py -rd voltages=$(1) -rd net=$(2) -rd title="$(3)" -rd png=$(4) \
  -rd supply=0.7 -rd width=$(5) $(6)

own-ir-maps: doc/ir_VDD.png doc/ir_VDDS.png doc/ir_part_VDDS.png

doc/ir_VDD.png: scripts/sta/ir_map.py FORCE
	$(call ir_map,$(TOP_OUT)/ir/VDD.voltage.csv,VDD,staysail_top VDD,$@,360)

# At the top, VDDS reaches only the eight partitions, one terminal each, so its map has a square for each.
doc/ir_VDDS.png: scripts/sta/ir_map.py FORCE
	$(call ir_map,$(TOP_OUT)/ir/VDDS.voltage.csv,VDDS,staysail_top VDDS,$@,360,-rd terminals=8 -rd step=97)

doc/ir_part_VDDS.png: scripts/sta/ir_map.py FORCE
	$(call ir_map,$(PART_OUT)/ir/VDDS.voltage.csv,VDDS,staysail_part VDDS,$@,480)

own-ir-maps-case:
	@mkdir -p $(STA_CASE)
	! $(call ir_map,tests/cases/ir_truncated.voltage.csv,VDDS,case,$(STA_CASE)/ir_truncated.png,200) \
	  > $(STA_CASE)/ir_truncated.log 2>&1
	grep '^IR MAP FAIL: VDDS: tests/cases/ir_truncated.voltage.csv line 6 has 4 fields, not 6' $(STA_CASE)/ir_truncated.log
	! $(call ir_map,tests/cases/ir_cut.voltage.csv,VDDS,case,$(STA_CASE)/ir_cut.png,200,-rd report=tests/cases/ir_cut_report.txt) \
	  > $(STA_CASE)/ir_cut.log 2>&1
	grep '^IR MAP FAIL: VDDS: worst drop .* differs from .* in tests/cases/ir_cut_report.txt' $(STA_CASE)/ir_cut.log
	# ir_partition_missing is top-r21's VDDS output with u_part6's line left out.
	! $(call ir_map,tests/cases/ir_partition_missing.voltage.csv,VDDS,case,$(STA_CASE)/ir_partition.png,200,-rd report=tests/cases/ir_partition_missing_report.txt -rd terminals=8 -rd step=97) \
	  > $(STA_CASE)/ir_partition.log 2>&1
	grep '^IR MAP FAIL: VDDS: tests/cases/ir_partition_missing.voltage.csv holds 7 terminals, not 8' $(STA_CASE)/ir_partition.log
	# ir_no_current is made by hand: the top's eight VDDS terminals all at the supply, the form of sign-off's ir
	# output when no partition draws current.
	! $(call ir_map,tests/cases/ir_no_current.voltage.csv,VDDS,case,$(STA_CASE)/ir_no_current.png,200,-rd report=tests/cases/ir_no_current_report.txt -rd terminals=8 -rd step=97) \
	  > $(STA_CASE)/ir_no_current.log 2>&1
	grep '^IR MAP FAIL: VDDS: worst drop 0.0000 mV in tests/cases/ir_no_current.voltage.csv is under 0.01% of 0.7 V' $(STA_CASE)/ir_no_current.log

# CLOCK GROUPS
# The top's tree by sink group at each corner in func, against sign-off's sink rows where a table is given.
CLOCK_CORNERS := SS TT FF
CLOCK_DB ?= $(STA_TOP_DB)
CLOCK_SPEF ?= $(STA_TOP_SPEF)
CLOCK_SIGNOFF_TSV ?= $(TOP_OUT)/timing/func/%CORNER%/sta.tsv
CLOCK_SECTIONS := SINK GROUPS|DERATE COST WITHIN GROUPS|DERATE COST BETWEEN ROLES|DERATE COST BETWEEN PLACES|CLOCK CELLS|DELAY SHARE BY GROUP|SIGN-OFF COMPARISON|RECONVERGENCE CHECK
clock_groups = env CORNER=$(1) TOP_DB=$(CLOCK_DB) SPEF=$(subst %CORNER%,$(1),$(CLOCK_SPEF)) LIB_DIR=$(STA_LIB)/$(1) \
  PARTITION_LIB=$(subst %CORNER%,$(1),$(TOP_PARTITION_LIB)) SDC=$(STA_SDC) \
  SIGNOFF_TSV=$(subst %CORNER%,$(1),$(CLOCK_SIGNOFF_TSV)) $(2) $(STA_OPENROAD) scripts/sta/clock_groups.tcl

.PHONY: clock-groups clock-groups-case
clock-groups: $(foreach corner,$(CLOCK_CORNERS),$(STA_LIB)/$(corner)/liberty.stamp)
	@mkdir -p $(STA_OUT)/clock_groups
	@failed=0; \
	for corner in $(CLOCK_CORNERS); do \
	  report=$(STA_OUT)/clock_groups/$$corner.rpt; \
	  $(call clock_groups,$$corner) > $$report 2>&1 || failed=1; \
	  for section in '$(subst |,' ',$(CLOCK_SECTIONS))'; do \
	    grep -qE "^$$section( |$$)" $$report || { echo "$$report has no section $$section"; failed=1; }; \
	  done; \
	  grep -E '^(CLOCK GROUPS|FIGURE)' $$report || { echo "$$report gives no verdict"; failed=1; }; \
	done; \
	test $$failed -eq 0

# Each case must fail with its own finding.
clock-groups-case: $(STA_LIB)/SS/liberty.stamp
	@mkdir -p $(STA_CASE)
	! $(call clock_groups,SS,CHECK_EDIT=tests/cases/clock_groups_no_partition.tcl) > $(STA_CASE)/clock_no_partition.rpt 2>&1
	grep '^CLOCK GROUPS FAIL: the top holds 7 partitions, not 8' $(STA_CASE)/clock_no_partition.rpt
	! $(call clock_groups,SS,CHECK_EDIT=tests/cases/clock_groups_wide_band.tcl) > $(STA_CASE)/clock_wide_band.rpt 2>&1
	grep '^CLOCK GROUPS FAIL: group spine u_part3/u_part7 is empty' $(STA_CASE)/clock_wide_band.rpt
	! $(call clock_groups,SS,SIGNOFF_TSV=tests/cases/clock_groups_no_sinks.tsv) > $(STA_CASE)/clock_no_sinks.rpt 2>&1
	grep '^CLOCK GROUPS FAIL: tests/cases/clock_groups_no_sinks.tsv has no sink rows' $(STA_CASE)/clock_no_sinks.rpt

# ESTIMATE AGAINST EXTRACTION
# The top's global-route database is timed at SS on sign-off's extracted SPEF of the routed top and then on the
# flow's estimate, and the worst extracted setup paths and the clock arrivals at the gates and the reset
# synchronizers must agree within EST_LIMIT_PS. The layer values come from derive_layer_rc.py.
EST_DB ?= $(BUILD)/staysail_top/6_1_global_route.odb
EST_ROUTED_DEF ?= $(BUILD)/staysail_top/6_final.def
EST_SPEF ?= $(TOP_OUT)/parasitics/SS.spef
EST_RC ?= flow/common/estimate_rc.tcl
EST_PATHS ?= 30
EST_LIMIT_PS ?= 10
estimate_check = env DB=$(EST_DB) SPEF=$(EST_SPEF) LIB_DIR=$(STA_LIB)/SS PART_LIB=$(subst %CORNER%,SS,$(TOP_PARTITION_LIB)) \
  MACRO_LIB=$(STA_MACRO_LIB) SDC=$(STA_SDC) PATHS=$(EST_PATHS) LIMIT_PS=$(EST_LIMIT_PS) $(1) \
  $(STA_OPENROAD) scripts/sta/estimate_vs_extraction.tcl

.PHONY: own-estimate own-estimate-case own-estimate-rc

own-estimate: $(STA_LIB)/SS/liberty.stamp
	@mkdir -p $(STA_OUT)/estimate
	-$(call estimate_check,ESTIMATE_RC=$(EST_RC) NETS_REPORT=$(STA_OUT)/estimate/nets.tsv) > $(STA_OUT)/estimate/estimate.rpt 2>&1
	grep -v '^  [A-Za-z0-9]*_ASAP7\|^  fakeregfile' $(STA_OUT)/estimate/estimate.rpt
	grep -q '^ESTIMATE VS EXTRACTION PASS' $(STA_OUT)/estimate/estimate.rpt

# The platform's own values must fail.
own-estimate-case: $(STA_LIB)/SS/liberty.stamp
	@mkdir -p $(STA_CASE)
	! $(call estimate_check,ESTIMATE_RC=) > $(STA_CASE)/estimate_platform.rpt 2>&1
	grep -o '^ESTIMATE VS EXTRACTION FAIL: setup WNS differs by [0-9.]* ps' $(STA_CASE)/estimate_platform.rpt

own-estimate-rc:
	@mkdir -p $(STA_OUT)/estimate
	env DB=$(EST_DB) OUT=$(STA_OUT)/estimate/guide_lengths.tsv $(STA_OPENROAD) scripts/sta/guide_lengths.tcl
	python3 scripts/sta/derive_layer_rc.py $(EST_ROUTED_DEF) $(EST_SPEF) $(STA_OUT)/estimate/guide_lengths.tsv > $(EST_RC)

# SKEW WINDOWS
# Slack between the top's clock branches, at SS for setup in func and at FF and TT for hold in func and shift,
# on the top's database and sign-off's parasitics. It chose the third ECO round's clock shifts.
SKEW_SESSIONS := SS:func:setup FF:func:hold FF:shift:hold TT:func:hold TT:shift:hold
skew_windows = env CORNER=$(word 1,$(subst :, ,$(1))) MODE=$(word 2,$(subst :, ,$(1))) CHECK=$(word 3,$(subst :, ,$(1))) \
  TOP_DB=$(CLOCK_DB) SPEF=$(subst %CORNER%,$(word 1,$(subst :, ,$(1))),$(CLOCK_SPEF)) \
  LIB_DIR=$(STA_LIB)/$(word 1,$(subst :, ,$(1))) \
  PARTITION_LIB=$(subst %CORNER%,$(word 1,$(subst :, ,$(1))),$(TOP_PARTITION_LIB)) SDC=$(STA_SDC) \
  OUT=$(STA_OUT)/skew_windows/$(subst :,_,$(1)).tsv $(STA_OPENROAD) scripts/sta/skew_windows.tcl

.PHONY: skew-windows
skew-windows: $(foreach corner,SS TT FF,$(STA_LIB)/$(corner)/liberty.stamp)
	@mkdir -p $(STA_OUT)/skew_windows
	$(foreach session,$(SKEW_SESSIONS),$(call skew_windows,$(session)) > $(STA_OUT)/skew_windows/$(subst :,_,$(session)).log 2>&1 &) wait
	@failed=0; for session in $(subst :,_,$(SKEW_SESSIONS)); do \
	  grep -q '^skew windows: ' $(STA_OUT)/skew_windows/$$session.log || { echo "$$session gave no table"; failed=1; }; \
	done; test $$failed -eq 0
