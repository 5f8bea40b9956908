# MODE
# func, func_iso and shift are the sign-off modes. The flow times "implement", which is func with scan_en left
# free, so that shift paths get hold repair at the functional period.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::sdc_mode]} { set mode $::sdc_mode }
if {$mode ni {func func_iso shift implement}} { error "unknown mode $mode" }

# CLOCK
if {$mode eq "shift"} { set period 10000 } else { set period 1000 }
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TEST PINS
# scan_en and scan_mode are static within a mode. Shift holds the clock-gate test enables open, passes the raw
# resets around their synchronizers and holds isolation off. The flow keeps scan_mode low as in func, because
# the reset bypass would otherwise put scan_mode in front of every synchronous reset at the functional period.
if {$mode in {func func_iso}} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
} elseif {$mode eq "implement"} {
  set_case_analysis 0 [get_ports scan_mode]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports scan_mode]
}

# ISOLATION
# With VDDS off, every isolation flop holds 1, so each clamp output is constant and no partition output is timed.
# The flops keep only QN, which is 0 for a stored 1.
if {$mode eq "func_iso"} {
  set_case_analysis 0 [get_pins -of_objects [get_cells {gen_clamp*.u_clamp_*.iso$_DFF_P_}] -filter "direction == output"]
}

# No sign-off mode times setup from scan_en at the functional period: func holds it at 0 and shift at 1. The
# flow's mode drops that setup check only, so repair leaves the scan enable tree alone and shift keeps its hold.
if {$mode eq "implement"} {
  set_false_path -setup -from [get_ports scan_en]
}

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# SUBPARTITION STREAMS
set subpartition_inputs [get_ports {sp*_req_valid sp*_req_addr[*] sp*_req_op[*] sp*_req_chunk[*] sp*_req_data[*] sp*_req_mask[*]}]
set subpartition_outputs [get_ports {sp*_req_ready sp*_dec_accept sp*_dec_wait sp*_release}]
set_input_delay {*}$outside -max 400 $subpartition_inputs
set_input_delay {*}$outside -min 0 $subpartition_inputs
set_output_delay {*}$outside -max 400 $subpartition_outputs
set_output_delay {*}$outside -min 0 $subpartition_outputs

# HOME BANK
set home_inputs [get_ports {home_wr_ready home_ack}]
set home_outputs [get_ports {home_wr_valid home_wr_addr[*] home_wr_chunk[*] home_wr_data[*] home_wr_mask[*] home_wr_fp}]
set_input_delay {*}$outside -max 550 $home_inputs
set_input_delay {*}$outside -min 0 $home_inputs
set_output_delay {*}$outside -max 550 $home_outputs
set_output_delay {*}$outside -min 0 $home_outputs

# POWER CONTROLLER
set controller_inputs [get_ports {pc_drain_req pc_iso_en}]
set_input_delay {*}$outside -max 500 $controller_inputs
set_input_delay {*}$outside -min 0 $controller_inputs
set_output_delay {*}$outside -max 500 [get_ports pc_drain_done]
set_output_delay {*}$outside -min 0 [get_ports pc_drain_done]

# SCAN
# The tester gives the scan pins half of the shift period. At the functional period they carry no data, and a
# 200 ps budget outside leaves the crossing from the south edge to the northern partitions its 800 ps.
if {$mode eq "shift"} { set scan_budget [expr {$period / 2}] } else { set scan_budget 200 }
set scan_inputs [get_ports {scan_in[*] scan_en scan_mode}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]

# RESETS
# Both resets assert asynchronously and are released through two-stage synchronizers, in the top and inside each
# partition, so they have no hold check. Their delay to the synchronizers and, in shift, to every register is
# bounded by one period from the pin. The zero input delay counts from the mean clock arrival like every other
# port's, so the bound adds that arrival back, the slow corner's in a session with two.
set_input_delay {*}$outside 0 [get_ports {rst_n vdds_rst_n}]
if {[info exists ::corners] && [llength $::corners] > 1} {
  set reset_arrival [mean_clock_arrival clk [lindex $::corners 0]]
} else {
  set reset_arrival [mean_clock_arrival clk]
}
set_max_delay -ignore_clock_latency [expr {$period + $reset_arrival}] -from [get_ports {rst_n vdds_rst_n}]
set_false_path -hold -from [get_ports {rst_n vdds_rst_n}]
