# Hold is repaired at TT as well. The drain request's input path met hold at SS and FF and missed it by 3.5 ps at
# TT (top-r21), because its delay cells and the register's clock chain scale differently between corners.
set corners {ss tt ff}
source flow/staysail_top/open.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/staysail_top/clamps.tcl
source flow/staysail_top/clock_padding.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source flow/staysail_top/routing.tcl
source flow/staysail_top/hold_repair.tcl

# ROUTE ESTIMATES FOR REPAIR
# The platform's layer values put 40% too little capacitance on the long M3, M5 and M7 nets, so repair at global
# route saw -31.5 ps where extraction gave -100.8 ps (top-r21). Its clock arrivals, though, agree with extraction
# within 13 ps, so the tree was balanced on them and repair runs on values fitted to the extraction. Repair starts
# in a session of its own, since the balancing's edits leave the estimator in a state that the resizer refuses
# (EST-0104).
source flow/common/estimate_rc.tcl
estimate_parasitics -global_routing
# The port delays count from the register at the mean clock arrival (the constraints' at_mean_arrival), which
# the constraints pick when they are read. Read above, before the parasitics, they picked
# u_home_port.skid_write[100] on top-r24, where sign-off, reading its parasitics first, picks
# gen_clamp[4].u_clamp_spine.iso; with the flow's pick 7 partition request pins read under 5 ps of hold at FF, with
# sign-off's 172. The constraints are read again here so that repair works on sign-off's reference.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_stage 6_1_rebalanced

# ANTENNAS AND TIMING REPAIR ON ROUTE ESTIMATES
# Repair runs on two threads and with -verbose, as after the tree.
global_route -start_incremental
repair_antennas -iterations 5 -ratio_margin 20
set_thread_count 2

# Routed nets are longer than the tree stage's estimates, and the scan enable tree broke the slew limit at SS and FF
# (top-r21). repair_design passes over a net that case analysis holds constant, so scan_mode is freed for it.
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 20 -cap_margin 10 -verbose
set_case_analysis 0 [get_ports scan_mode]
# Setup repair takes one worst path an iteration, and on top-r28 its 150 iterations ended at -50.3 ps, nearly all
# of the failing endpoints the counting filter's counters behind the sample index's buffer trees, which then
# missed setup by -47.3 ps at sign-off of the routed top. The first ECO round's threshold-voltage swap of the
# failing paths (eco_vt_swap.tcl) took that routed top from -35.1 to -16.8 ps on its own extraction. Made here,
# before the detailed route, it is timed by the repair below and routed with every other net: each cell that
# drives a net on the worst path of an endpoint within the repair's margin becomes SLVT, eight passes, unless
# its output keeps under 20 ps of hold slack.
source flow/staysail_top/eco_vt_swap.tcl
eco_vt_swap_failing 10 3000 8 20
report_stage 6_1_vt_swapped
repair_timing -setup -setup_margin 10 -repair_tns 0 -skip_gate_cloning -skip_pin_swap -verbose \
  -max_iterations 150

# The buffers of repair_design and the resized cells are legal before hold repair, whose own legalization
# then deals with its buffers alone. Hold repair runs in bounded calls, 3% of cells in all.
join_fences
legalize_with_clock_padding
repair_hold_in_calls 6 5 0.5 {join_fences; legalize_with_clock_padding}
set_thread_count $::env(THREADS)
global_connect
join_fences
legalize_with_clock_padding
global_route -end_incremental -allow_congestion

# UPPER LAYERS FOR LONG NETS ON FAILING PATHS
# The reason is in flow/staysail_top/upper_layers.tcl: nets of at least 60 um on paths under 20 ps of setup
# slack at SS, the 200 worst.
source flow/staysail_top/upper_layers.tcl
estimate_parasitics -global_routing
lift_to_upper_layers [long_failing_nets 60 20 200]
estimate_parasitics -global_routing
# That route moves every net, so the paths that fail after it are not all those that setup repair saw (on
# top-r29, setup repair ended at -43.2 ps). A swap keeps each cell's place and metal, so the cells of the paths
# that still fail are swapped once more, with the same hold guard.
report_stage 6_1_long_nets
eco_vt_swap_failing 0 3000 4 20
report_stage 6_1_global_route
write_db $results/6_1_global_route.odb
