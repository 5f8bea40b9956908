# MODE
# func and shift are the sign-off modes. The flow times "implement", which is func with scan_en left free, so
# that shift paths get hold repair at the functional period.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::sdc_mode]} { set mode $::sdc_mode }
if {$mode ni {func shift implement}} { error "unknown mode $mode" }

# CLOCK
if {$mode eq "shift"} { set period 10000 } else { set period 1000 }
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TEST PINS
# scan_en and scan_mode are static within a mode. Shift holds the clock-gate test enables open and passes the raw
# reset around its synchronizer.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
} elseif {$mode eq "implement"} {
  set_case_analysis 0 [get_ports scan_mode]
  # scan_en is static in both sign-off modes, so its own setup paths are left out while the flow repairs hold on
  # the shift paths that it opens.
  set_false_path -setup -from [get_ports scan_en]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports scan_mode]
}

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The register file has only a typical view, so it carries twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# DRIVERS AND LOADS
# Abstract views are written without the driving cell, which write_timing_model would count into every arc.
if {![info exists ::sdc_no_driver] || !$::sdc_no_driver} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# SUBPARTITION STREAM
# The top keeps 400 ps outside plus 150 ps for its strip buffers and clamps.
set subpartition_inputs [get_ports {sp_req_valid sp_req_addr[*] sp_req_op[*] sp_req_chunk[*] sp_req_data[*] sp_req_mask[*]}]
set subpartition_outputs [get_ports {sp_req_ready sp_dec_accept sp_dec_wait sp_release}]
set_input_delay {*}$outside -max 550 $subpartition_inputs
set_input_delay {*}$outside -min 0 $subpartition_inputs
set_output_delay {*}$outside -max 550 $subpartition_outputs
set_output_delay {*}$outside -min 0 $subpartition_outputs

# TABLE BUS AND FENCES
set table_inputs [get_ports {tbl_cmd[*] tbl_slot[*] tbl_line[*] tbl_clear fnc_release}]
set table_outputs [get_ports {hrq_valid hrq_slot[*] fnc_req}]
set_input_delay {*}$outside -max 600 $table_inputs
set_input_delay {*}$outside -min 0 $table_inputs
set_output_delay {*}$outside -max 600 $table_outputs
set_output_delay {*}$outside -min 0 $table_outputs

# DRAIN
set drain_outputs [get_ports {drn_valid drn_chunk[*] drn_data[*] drn_mask[*] drn_fp drn_last}]
set_input_delay {*}$outside -max 600 [get_ports drn_ready]
set_input_delay {*}$outside -min 0 [get_ports drn_ready]
set_output_delay {*}$outside -max 600 $drain_outputs
set_output_delay {*}$outside -min 0 $drain_outputs

# SAMPLES, CONFIGURATION AND BUSY
set sample_inputs [get_ports {smp_interval[*] cfg_port_en}]
set sample_outputs [get_ports {smp_valid smp_line[*] smp_hit smp_slot[*] cfg_valid cfg_index[*] cfg_data[*] part_busy}]
set_input_delay {*}$outside -max 600 $sample_inputs
set_input_delay {*}$outside -min 0 $sample_inputs
set_output_delay {*}$outside -max 600 $sample_outputs
set_output_delay {*}$outside -min 0 $sample_outputs

# SCAN
set scan_inputs [get_ports {scan_in[*] scan_en scan_mode}]
set_input_delay {*}$outside -max [expr {$period / 2}] $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max [expr {$period / 2}] [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]

# RESET
# rst_n asserts asynchronously and is released through the two-stage synchronizer, so it has no hold check and
# its delay to the synchronizer and, in shift, to every register, is bounded by one period.
set_input_delay {*}$outside -max 600 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency $period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
