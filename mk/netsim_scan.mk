# SCAN SHIFT AND FOUR-STATE RESET ON THE NETLISTS
TOP_NETLIST ?= $(BUILD)/signoff/staysail_top/layout/final.v
PART_NETLIST ?= $(BUILD)/signoff/staysail_part/layout/final.v
NETSIM_SCAN := $(BUILD)/netsim_scan
NETSIM_SCAN_CORES ?= 8-9
NETSIM_SCAN_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
NETSIM_SCAN_MACROS := $(wildcard model/fakeregfile_*.v)
SCAN_SEED ?= 1

.PHONY: own-scan-shift own-scan-shift-case own-reset-four-state own-reset-four-state-case netsim-scan-top-placed

# The placed top stands in for the routed one while that does not exist: make netsim-scan-top-placed, then
# TOP_NETLIST=$(NETSIM_SCAN)/top_placed.v. TOP_DATABASE can name a later stage of the top.
TOP_DATABASE ?= $(BUILD)/staysail_top/4_place.odb
netsim-scan-top-placed:
	@mkdir -p $(NETSIM_SCAN)
	@test -f $(TOP_DATABASE) || { echo "FAIL: no top database $(TOP_DATABASE)"; exit 1; }
	env DATABASE=$(TOP_DATABASE) NETLIST=$(NETSIM_SCAN)/top_placed.v taskset -c $(NETSIM_SCAN_CORES) \
	  openroad -no_init -no_splash -exit -threads 1 scripts/netsim/scan_top_netlist.tcl
	md5sum $(TOP_DATABASE) > $(NETSIM_SCAN)/top_placed.source

# CELL MODELS
$(NETSIM_SCAN)/cells_%.v: scripts/netsim/cells.tcl $(wildcard $(NETSIM_SCAN_CELLS)/asap7sc7p5t_*.v)
	@mkdir -p $(@D)
	tclsh scripts/netsim/cells.tcl $(NETSIM_SCAN_CELLS) $@ $*

# SCAN SHIFT
# Trace the chains, build the two-state bench and shift: (1) run folder, (2) top netlist. A chain that the
# trace rejects stops the run before the build.
define scan_shift
	rm -rf $(1)
	mkdir -p $(1)
	@test -f $(2) || { echo "FAIL scan shift: no top netlist $(2)"; exit 1; }
	@test -f $(PART_NETLIST) || { echo "FAIL scan shift: no partition netlist $(PART_NETLIST)"; exit 1; }
	taskset -c $(NETSIM_SCAN_CORES) tclsh scripts/netsim/scan_chains.tcl $(2) $(PART_NETLIST) \
	  $(1)/scan_chains.rpt $(1)/scan_chains.svh > $(1)/trace.log 2>&1 || { cat $(1)/trace.log; exit 1; }
	taskset -c $(NETSIM_SCAN_CORES) verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-MULTIDRIVEN --top-module scan_shift_tb -I$(1) -Mdir $(1)/obj -o scan_shift \
	  $(NETSIM_SCAN)/cells_two_state.v $(NETSIM_SCAN_MACROS) $(2) $(PART_NETLIST) tests/netsim/scan_shift_tb.sv \
	  > $(1)/build.log 2>&1 || { tail -30 $(1)/build.log; exit 1; }
	timeout 600 taskset -c $(firstword $(subst -, ,$(NETSIM_SCAN_CORES))) $(1)/obj/scan_shift +seed=$(SCAN_SEED) \
	  > $(1)/shift.log 2>&1; echo "simulator exit $$?" >> $(1)/shift.log
	timeout 600 taskset -c $(firstword $(subst -, ,$(NETSIM_SCAN_CORES))) $(1)/obj/scan_shift \
	  +seed=$$(($(SCAN_SEED) + 1)) +resets_asserted >> $(1)/shift.log 2>&1; echo "simulator exit $$?" >> $(1)/shift.log
	test $$(grep -c '^scan shift: \(PASS\|FAIL\)' $(1)/shift.log) -eq 2 \
	  || { tail -20 $(1)/shift.log; echo "FAIL scan shift: a run did not finish"; exit 1; }
endef

own-scan-shift: $(NETSIM_SCAN)/cells_two_state.v
	$(call scan_shift,$(NETSIM_SCAN)/shift,$(TOP_NETLIST))
	@grep -h '^\(scan flops\|lengths\)' $(NETSIM_SCAN)/shift/scan_chains.rpt
	@grep -h '^\(scan shift\|chain\|FAIL\)' $(NETSIM_SCAN)/shift/shift.log
	@test $$(grep -c '^scan shift: PASS' $(NETSIM_SCAN)/shift/shift.log) -eq 2 \
	  && ! grep -q '^FAIL' $(NETSIM_SCAN)/shift/shift.log \
	  && echo "own-scan-shift: PASS ($(TOP_NETLIST), $(PART_NETLIST))" \
	  || { echo "own-scan-shift: FAIL ($(TOP_NETLIST), $(PART_NETLIST))"; exit 1; }

# The trace must refuse the netlist case_NAME_top.v: (1) case_NAME
define scan_trace_refuses
	rm -rf $(NETSIM_SCAN)/$(1)
	mkdir -p $(NETSIM_SCAN)/$(1)
	! taskset -c $(NETSIM_SCAN_CORES) tclsh scripts/netsim/scan_chains.tcl $(NETSIM_SCAN)/$(1)_top.v \
	  $(PART_NETLIST) $(NETSIM_SCAN)/$(1)/scan_chains.rpt $(NETSIM_SCAN)/$(1)/scan_chains.svh \
	  > $(NETSIM_SCAN)/$(1)/trace.log 2>&1
endef

# A skipped flop must stop the trace, naming its chain, and so must a scan_out gate that no longer takes
# scan_mode. A flop whose scan enable is tied low keeps the chain's structure, so the shift itself must catch it,
# naming the chain.
own-scan-shift-case: $(NETSIM_SCAN)/cells_two_state.v
	@mkdir -p $(NETSIM_SCAN)
	@test -f $(TOP_NETLIST) || { echo "FAIL scan shift case: no top netlist $(TOP_NETLIST)"; exit 1; }
	tclsh tests/cases/scan_skip_flop.tcl $(TOP_NETLIST) $(NETSIM_SCAN)/case_skip_top.v
	$(call scan_trace_refuses,case_skip)
	grep -h '^FAIL' $(NETSIM_SCAN)/case_skip/scan_chains.rpt
	grep -q '^FAIL chain [0-3]: scan flop .* but is not on it' $(NETSIM_SCAN)/case_skip/scan_chains.rpt
	grep -q '^FAIL lengths add up to' $(NETSIM_SCAN)/case_skip/scan_chains.rpt
	tclsh tests/cases/scan_gate_open.tcl $(TOP_NETLIST) $(NETSIM_SCAN)/case_gate_top.v
	$(call scan_trace_refuses,case_gate)
	grep -q '^FAIL chain 0: passes through AND2' $(NETSIM_SCAN)/case_gate/scan_chains.rpt
	tclsh tests/cases/scan_enable_low.tcl $(TOP_NETLIST) $(NETSIM_SCAN)/case_enable_top.v
	$(call scan_shift,$(NETSIM_SCAN)/case_enable,$(NETSIM_SCAN)/case_enable_top.v)
	grep -h '^\(FAIL\|scan shift\)' $(NETSIM_SCAN)/case_enable/shift.log | head -8
	grep -q '^scan shift: FAIL' $(NETSIM_SCAN)/case_enable/shift.log
	grep -q '^FAIL chain [0-3]: bit ' $(NETSIM_SCAN)/case_enable/shift.log
	! grep -q '^FAIL chain \([4-9]\|[1-3][0-9]\)' $(NETSIM_SCAN)/case_enable/shift.log

# FOUR-STATE RESET
# Compile the four-state bench in Icarus and run both reset sequences: (1) run folder, (2) top netlist.
define reset_four_state
	rm -rf $(1)
	mkdir -p $(1)
	@test -f $(2) || { echo "FAIL reset four-state: no top netlist $(2)"; exit 1; }
	@test -f $(PART_NETLIST) || { echo "FAIL reset four-state: no partition netlist $(PART_NETLIST)"; exit 1; }
	taskset -c $(NETSIM_SCAN_CORES) iverilog -g2012 -o $(1)/reset.vvp -s reset_four_state_tb \
	  $(NETSIM_SCAN)/cells_four_state.v $(NETSIM_SCAN_MACROS) $(2) $(PART_NETLIST) tests/netsim/reset_four_state_tb.sv \
	  > $(1)/compile.log 2>&1 || { grep -v 'sorry: ifnone' $(1)/compile.log | tail -30; exit 1; }
	for run in clamps_off power_up; do \
	  plusargs=; test $$run = power_up && plusargs=+iso_in_reset; \
	  timeout 900 taskset -c $(firstword $(subst -, ,$(NETSIM_SCAN_CORES))) vvp -n $(1)/reset.vvp $$plusargs \
	    > $(1)/$$run.log 2>&1; echo "vvp exit $$?" >> $(1)/$$run.log; \
	  grep -q '^reset four-state: \(PASS\|FAIL\)' $(1)/$$run.log \
	    || { tail -20 $(1)/$$run.log; echo "FAIL reset four-state: the $$run run did not finish"; exit 1; }; \
	done
endef

own-reset-four-state: $(NETSIM_SCAN)/cells_four_state.v
	$(call reset_four_state,$(NETSIM_SCAN)/reset,$(TOP_NETLIST))
	@grep -h '^\(reset four-state\|partition outputs\|before the first edge\|FAIL\)' $(NETSIM_SCAN)/reset/clamps_off.log $(NETSIM_SCAN)/reset/power_up.log
	@grep -q '^reset four-state: PASS' $(NETSIM_SCAN)/reset/clamps_off.log \
	  && grep -q '^reset four-state: PASS' $(NETSIM_SCAN)/reset/power_up.log \
	  && ! grep -q '^FAIL' $(NETSIM_SCAN)/reset/clamps_off.log $(NETSIM_SCAN)/reset/power_up.log \
	  && echo "own-reset-four-state: PASS ($(TOP_NETLIST), $(PART_NETLIST))" \
	  || { echo "own-reset-four-state: FAIL ($(TOP_NETLIST), $(PART_NETLIST))"; exit 1; }

# Without the rst_n term in its clock-gate enable, the home port is never clocked in reset, and
# home_wr_valid must be reported unknown.
own-reset-four-state-case: $(NETSIM_SCAN)/cells_four_state.v
	@mkdir -p $(NETSIM_SCAN)
	@test -f $(TOP_NETLIST) || { echo "FAIL reset four-state case: no top netlist $(TOP_NETLIST)"; exit 1; }
	tclsh tests/cases/reset_gate_term.tcl $(TOP_NETLIST) $(NETSIM_SCAN)/case_reset_top.v
	$(call reset_four_state,$(NETSIM_SCAN)/case_reset,$(NETSIM_SCAN)/case_reset_top.v)
	grep -h '^\(FAIL\|reset four-state\)' $(NETSIM_SCAN)/case_reset/clamps_off.log $(NETSIM_SCAN)/case_reset/power_up.log
	grep -q '^FAIL home_wr_valid is x at cycle' $(NETSIM_SCAN)/case_reset/clamps_off.log
	grep -q '^FAIL home_wr_valid is x at cycle' $(NETSIM_SCAN)/case_reset/power_up.log
	grep -q '^reset four-state: FAIL' $(NETSIM_SCAN)/case_reset/clamps_off.log
