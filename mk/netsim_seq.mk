# VDDS SEQUENCING AND IDLE POWER ON THE NETLISTS
TOP_NETLIST ?= $(BUILD)/signoff/staysail_top/layout/final.v
PART_NETLIST ?= $(BUILD)/signoff/staysail_part/layout/final.v
NETSIM_SEQ := $(BUILD)/netsim_seq
NETSIM_SEQ_CORES ?= 10-11
NETSIM_KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SEQ_CORRUPT := staysail_seq_tb.vdds_corrupt
SEQ_PARTS := $(foreach part,0 1 2 3 4 5 6 7,dut.u_part$(part))
SEQ_REPLAY := $(NETSIM_SEQ)/replay/obj/seq_replay

.PHONY: own-sequencing own-sequencing-case own-idle-power own-idle-power-case netsim-top-placed netsim-power-bench \
  netsim-power-workload-bench

# The placed top stands in for the routed one while that does not exist: make netsim-top-placed, then
# TOP_NETLIST=$(NETSIM_SEQ)/top_placed.v. The database is read as it stands; naming it as a prerequisite would
# let make rebuild the top's flow stages from here.
TOP_PLACED_DB ?= $(BUILD)/staysail_top/4_place.odb

netsim-top-placed:
	@mkdir -p $(NETSIM_SEQ)
	@test -f $(TOP_PLACED_DB) || { echo "FAIL netsim-top-placed: no database $(TOP_PLACED_DB)"; exit 1; }
	echo 'read_db $(TOP_PLACED_DB); write_verilog $(NETSIM_SEQ)/top_placed.v' > $(NETSIM_SEQ)/top_placed.tcl
	taskset -c $(NETSIM_SEQ_CORES) openroad -no_init -no_splash -exit -threads 1 $(NETSIM_SEQ)/top_placed.tcl \
	  > $(NETSIM_SEQ)/top_placed.log 2>&1 || { tail $(NETSIM_SEQ)/top_placed.log; exit 1; }
	sha256sum $(TOP_PLACED_DB) $(NETSIM_SEQ)/top_placed.v > $(NETSIM_SEQ)/top_placed.sha256

$(SEQ_REPLAY): rtl/staysail_pkg.sv model/staysail_model.sv tests/netsim/seq_replay.sv
	@mkdir -p $(NETSIM_SEQ)/replay
	taskset -c $(NETSIM_SEQ_CORES) verilator --binary -j 2 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module staysail_seq_replay -Mdir $(NETSIM_SEQ)/replay/obj -o seq_replay $^ \
	  > $(NETSIM_SEQ)/replay/build.log 2>&1 || { tail -30 $(NETSIM_SEQ)/replay/build.log; exit 1; }

# Four-state run of the power sequence: (1) run folder, (2) top netlist. The run writes sim.log and its trace.
define seq_simulate
	rm -rf $(1)
	mkdir -p $(1)
	@test -f $(2) || { echo "FAIL sequencing: no top netlist $(2)"; exit 1; }
	@test -f $(PART_NETLIST) || { echo "FAIL sequencing: no partition netlist $(PART_NETLIST)"; exit 1; }
	tclsh scripts/netsim/sequencing_netlist.tcl $(PART_NETLIST) model $(1) $(SEQ_CORRUPT) $(SEQ_PARTS)
	tclsh scripts/netsim/seq_cells.tcl $(NETSIM_KIT_VERILOG) $(1)/cells.v $(SEQ_CORRUPT) $(2) $(1)/part_vdds.v
	taskset -c $(NETSIM_SEQ_CORES) iverilog -g2012 -o $(1)/seq.vvp -I $(1) -I tests/netsim -s staysail_seq_tb \
	  $(1)/cells.v $(2) $(1)/part_vdds.v $(1)/fakeregfile_*_vdds.v tests/netsim/seq_tb.sv > $(1)/compile.log 2>&1 \
	  || { grep -v inherit $(1)/compile.log | tail -30; exit 1; }
	cd $(1) && timeout 1800 taskset -c $(firstword $(subst -, ,$(NETSIM_SEQ_CORES))) vvp -n seq.vvp +trace=seq_trace.txt \
	  > sim.log 2>&1; echo "vvp exit $$?" >> sim.log
	grep -q '^SEQUENCING \(PASS\|FAIL\)' $(1)/sim.log || { tail -20 $(1)/sim.log; echo "FAIL sequencing: the run did not finish"; exit 1; }
endef

own-sequencing: $(SEQ_REPLAY)
	$(call seq_simulate,$(NETSIM_SEQ)/run,$(TOP_NETLIST))
	$(SEQ_REPLAY) +trace=$(NETSIM_SEQ)/run/seq_trace.txt > $(NETSIM_SEQ)/run/replay.log 2>&1 || true
	@grep -h '^\(SEQUENCING\|sequencing:\)' $(NETSIM_SEQ)/run/sim.log
	@grep -h '^\(REPLAY\|replay:\|BENCH ERROR\|errors:\)' $(NETSIM_SEQ)/run/replay.log
	@grep -q '^REPLAY \(PASS\|FAIL\)' $(NETSIM_SEQ)/run/replay.log || { echo "FAIL sequencing: the replay did not finish"; exit 1; }
	@grep -q '^SEQUENCING PASS' $(NETSIM_SEQ)/run/sim.log && grep -q '^REPLAY PASS' $(NETSIM_SEQ)/run/replay.log \
	  && echo "own-sequencing: PASS ($(TOP_NETLIST), $(PART_NETLIST))" \
	  || { echo "own-sequencing: FAIL ($(TOP_NETLIST), $(PART_NETLIST))"; exit 1; }

# The clamp bypass must be caught while VDDS is off and named. A home write with one changed bit must not
# match the reference model in the replay.
own-sequencing-case: $(SEQ_REPLAY)
	@mkdir -p $(NETSIM_SEQ)
	@test -f $(TOP_NETLIST) || { echo "FAIL sequencing case: no top netlist $(TOP_NETLIST)"; exit 1; }
	tclsh tests/cases/seq_clamp_bypass.tcl $(TOP_NETLIST) $(NETSIM_SEQ)/case_top.v
	$(call seq_simulate,$(NETSIM_SEQ)/case,$(NETSIM_SEQ)/case_top.v)
	grep -m 3 'sp3_dec_accept \(goes unknown while VDDS is off\|accepts while VDDS is off\)' $(NETSIM_SEQ)/case/sim.log
	! grep -q '^SEQUENCING PASS' $(NETSIM_SEQ)/case/sim.log
	$(SEQ_REPLAY) +trace=$(NETSIM_SEQ)/case/seq_trace.txt > $(NETSIM_SEQ)/case/replay.log 2>&1 || true
	grep -q '^REPLAY PASS' $(NETSIM_SEQ)/case/replay.log
	tclsh tests/cases/seq_bad_write.tcl $(NETSIM_SEQ)/case/seq_trace.txt $(NETSIM_SEQ)/case/bad_trace.txt
	$(SEQ_REPLAY) +trace=$(NETSIM_SEQ)/case/bad_trace.txt > $(NETSIM_SEQ)/case/bad_replay.log 2>&1 || true
	grep -m 1 'matches no partial' $(NETSIM_SEQ)/case/bad_replay.log
	grep -q '^REPLAY FAIL' $(NETSIM_SEQ)/case/bad_replay.log
	@echo "own-sequencing-case: PASS (the bypassed clamp and the changed write both fail)"

# IDLE POWER
# Two-state runs in Verilator give the activity, OpenSTA the power at the typical corner. The limit is the
# specification's. The activity file is cut to its window before OpenSTA reads it.
# Full load is the testbench's workload run over its whole length, which is the run and the span that
# sign-off's power check takes, so that both read the same workload at the same corner.
IDLE_POWER_LIMIT := 15
POWER_TOP_SPEF ?= $(BUILD)/signoff/staysail_top/parasitics/TT.spef
POWER_PART_SPEF ?= $(BUILD)/signoff/staysail_part/parasitics/TT.spef
IDLE_STIMULUS ?= tests/netsim/idle_stimulus.args
LOAD_STIMULUS := tests/netsim/workload.args
NETSIM_POWER := $(NETSIM_SEQ)/power
POWER_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
POWER_LIBS := $(foreach vt,R L SL,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
  $(filter-out %_250407.lib.gz,$(wildcard $(POWER_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_TT_nldm_*.lib*))))
POWER_MACRO_LIBS := $(POWER_LIB_DIR)/fakeregfile_64x64.lib
POWER_BENCH := $(NETSIM_POWER)/obj/idle_tb
WORKLOAD_BENCH := $(NETSIM_POWER)/workload_obj/workload_tb

# The bench is compiled again only when the content of its inputs changes. The netlists are no prerequisites,
# so that make never tries to build them from here.
POWER_BENCH_INPUTS = $(TOP_NETLIST) $(PART_NETLIST) scripts/netsim/seq_cells.tcl tests/netsim/idle_tb.sv \
  tests/netsim/seq_dut.svh tests/netsim/idle_verilator.vlt model/fakeregfile_64x64.v

netsim-power-bench:
	@mkdir -p $(NETSIM_POWER)
	@for file in $(POWER_BENCH_INPUTS); do \
	  test -f $$file || { echo "FAIL idle power: no $$file"; exit 1; }; done
	@sha256sum $(POWER_BENCH_INPUTS) > $(NETSIM_POWER)/bench.sha256.new
	@if test -x $(POWER_BENCH) && cmp -s $(NETSIM_POWER)/bench.sha256.new $(NETSIM_POWER)/bench.sha256; then \
	  echo "idle power bench is up to date"; rm $(NETSIM_POWER)/bench.sha256.new; exit 0; fi; \
	rm -rf $(NETSIM_POWER)/obj && \
	tclsh scripts/netsim/seq_cells.tcl -two_state $(NETSIM_KIT_VERILOG) $(NETSIM_POWER)/cells.v - $(TOP_NETLIST) $(PART_NETLIST) && \
	taskset -c $(NETSIM_SEQ_CORES) verilator --binary --timing --trace-saif -j 2 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module staysail_idle_tb -Itests/netsim -Mdir $(NETSIM_POWER)/obj -o idle_tb tests/netsim/idle_verilator.vlt \
	  $(NETSIM_POWER)/cells.v $(TOP_NETLIST) $(PART_NETLIST) model/fakeregfile_64x64.v tests/netsim/idle_tb.sv \
	  > $(NETSIM_POWER)/build.log 2>&1 || { tail -30 $(NETSIM_POWER)/build.log; exit 1; }; \
	mv $(NETSIM_POWER)/bench.sha256.new $(NETSIM_POWER)/bench.sha256

WORKLOAD_BENCH_INPUTS = $(TOP_NETLIST) $(PART_NETLIST) scripts/netsim/seq_cells.tcl tests/netsim/idle_verilator.vlt \
  model/fakeregfile_64x64.v rtl/staysail_pkg.sv model/staysail_model.sv tb/staysail_tb_pkg.sv tb/staysail_tb_home.sv \
  tb/staysail_tb.sv tests/netsim/workload_dump.sv

# Initial values and X assignments are random from the run's seed, as in sign-off's activity run.
netsim-power-workload-bench:
	@mkdir -p $(NETSIM_POWER)
	@for file in $(WORKLOAD_BENCH_INPUTS); do \
	  test -f $$file || { echo "FAIL idle power: no $$file"; exit 1; }; done
	@sha256sum $(WORKLOAD_BENCH_INPUTS) > $(NETSIM_POWER)/workload.sha256.new
	@if test -x $(WORKLOAD_BENCH) && cmp -s $(NETSIM_POWER)/workload.sha256.new $(NETSIM_POWER)/workload.sha256; then \
	  echo "workload power bench is up to date"; rm $(NETSIM_POWER)/workload.sha256.new; exit 0; fi; \
	rm -rf $(NETSIM_POWER)/workload_obj && \
	tclsh scripts/netsim/seq_cells.tcl -two_state $(NETSIM_KIT_VERILOG) $(NETSIM_POWER)/workload_cells.v - $(TOP_NETLIST) $(PART_NETLIST) && \
	taskset -c $(NETSIM_SEQ_CORES) verilator --binary --timing --trace-saif -j 2 -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --x-initial unique --x-assign unique --top-module staysail_tb -Itests/netsim -Itb -Imodel \
	  -Mdir $(NETSIM_POWER)/workload_obj -o workload_tb tests/netsim/idle_verilator.vlt $(NETSIM_POWER)/workload_cells.v \
	  $(TOP_NETLIST) $(PART_NETLIST) model/fakeregfile_64x64.v rtl/staysail_pkg.sv model/staysail_model.sv \
	  tb/staysail_tb_pkg.sv tb/staysail_tb_home.sv tb/staysail_tb.sv tests/netsim/workload_dump.sv \
	  > $(NETSIM_POWER)/workload_build.log 2>&1 || { tail -30 $(NETSIM_POWER)/workload_build.log; exit 1; }; \
	mv $(NETSIM_POWER)/workload.sha256.new $(NETSIM_POWER)/workload.sha256

# One activity run and its power, as one shell command: (1) name, (2) stimulus arguments, (3) core, (4) bench
# (idle or workload)
power_bench_idle := obj/idle_tb
power_bench_workload := workload_obj/workload_tb
power_scope_idle := staysail_idle_tb/dut
power_scope_workload := staysail_tb/dut
power_run = ( rm -rf $(NETSIM_POWER)/$(1) && mkdir -p $(NETSIM_POWER)/$(1) && \
  ( cd $(NETSIM_POWER)/$(1) && timeout 1800 taskset -c $(3) ../$(power_bench_$(4)) $$(cat $(CURDIR)/$(2)) > bench.log 2>&1; \
    echo "bench exit $$?" >> bench.log ) && \
  tclsh scripts/netsim/power_saif_window.tcl $(NETSIM_POWER)/$(1)/activity.saif $(NETSIM_POWER)/$(1)/window.saif \
    $(NETSIM_POWER)/$(1)/bench.log > $(NETSIM_POWER)/$(1)/window.log 2>&1; \
  env POWER_NAME=$(1) POWER_LIBS="$(POWER_LIBS)" POWER_MACRO_LIBS="$(POWER_MACRO_LIBS)" \
    POWER_TOP_NETLIST=$(TOP_NETLIST) POWER_PART_NETLIST=$(PART_NETLIST) POWER_TOP_SPEF="$(POWER_TOP_SPEF)" \
    POWER_PART_SPEF=$(POWER_PART_SPEF) POWER_SAIF=$(NETSIM_POWER)/$(1)/window.saif POWER_SCOPE=$(power_scope_$(4)) \
    timeout 3600 taskset -c $(3) sta -no_init -no_splash -threads 1 -exit scripts/netsim/power.tcl \
    > $(NETSIM_POWER)/$(1)/power.log 2>&1; echo "sta exit $$?" >> $(NETSIM_POWER)/$(1)/power.log )

POWER_CORE_A := $(firstword $(subst -, ,$(NETSIM_SEQ_CORES)))
POWER_CORE_B := $(lastword $(subst -, ,$(NETSIM_SEQ_CORES)))
power_ratio = tclsh scripts/netsim/power_ratio.tcl $(IDLE_POWER_LIMIT) $(NETSIM_POWER)/$(1)/bench.log \
  $(NETSIM_POWER)/$(1)/power.log $(NETSIM_POWER)/load/bench.log $(NETSIM_POWER)/load/power.log

own-idle-power: netsim-power-bench netsim-power-workload-bench
	$(call power_run,idle,$(IDLE_STIMULUS),$(POWER_CORE_A),idle) & \
	  $(call power_run,load,$(LOAD_STIMULUS),$(POWER_CORE_B),workload) & wait
	$(call power_ratio,idle)

# An idle window that keeps requests running must fail on the limit and on its requests, a workload run
# that failed its own checks must not stand as full load, and a missing activity file must stop the power run.
# The full-load run of own-idle-power is reused when it exists.
own-idle-power-case: netsim-power-bench netsim-power-workload-bench
	test -f $(NETSIM_POWER)/load/power.log || $(call power_run,load,$(LOAD_STIMULUS),$(POWER_CORE_B),workload)
	$(call power_run,case_busy,tests/cases/idle_busy_stimulus.args,$(POWER_CORE_A),idle)
	! $(call power_ratio,case_busy) > $(NETSIM_POWER)/case_busy/ratio.log
	cat $(NETSIM_POWER)/case_busy/ratio.log
	grep -q '^FAIL idle power: idle power is .* of full load, above $(IDLE_POWER_LIMIT)%' $(NETSIM_POWER)/case_busy/ratio.log
	grep -q '^FAIL idle power: the idle window offers [1-9][0-9]* requests' $(NETSIM_POWER)/case_busy/ratio.log
	sed 's/^BENCH PASS$$/BENCH FAIL: 1 errors/' $(NETSIM_POWER)/load/bench.log > $(NETSIM_POWER)/case_busy/load_failed.log
	! tclsh scripts/netsim/power_ratio.tcl $(IDLE_POWER_LIMIT) $(NETSIM_POWER)/case_busy/bench.log \
	  $(NETSIM_POWER)/case_busy/power.log $(NETSIM_POWER)/case_busy/load_failed.log $(NETSIM_POWER)/load/power.log \
	  > $(NETSIM_POWER)/case_busy/ratio_failed.log
	grep 'FAIL idle power: the workload run in .* did not pass' $(NETSIM_POWER)/case_busy/ratio_failed.log
	! env POWER_NAME=case_missing POWER_LIBS="$(POWER_LIBS)" POWER_MACRO_LIBS="$(POWER_MACRO_LIBS)" \
	  POWER_TOP_NETLIST=$(TOP_NETLIST) POWER_PART_NETLIST=$(PART_NETLIST) POWER_TOP_SPEF="$(POWER_TOP_SPEF)" \
	  POWER_PART_SPEF=$(POWER_PART_SPEF) POWER_SAIF=$(NETSIM_POWER)/case_missing/activity.saif \
	  POWER_SCOPE=staysail_idle_tb/dut sta -no_init -no_splash -threads 1 -exit scripts/netsim/power.tcl \
	  > $(NETSIM_POWER)/case_missing.log 2>&1
	grep 'POWER ERROR: case_missing: cannot read .*case_missing/activity.saif' $(NETSIM_POWER)/case_missing.log
	@echo "own-idle-power-case: PASS (a busy idle window, a failed workload run and a missing activity file all fail)"
