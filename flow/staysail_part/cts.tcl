source flow/common/open.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl

read_db $results/4_place.odb
source flow/common/design_setup.tcl
read_sdc $::env(SDC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# CLOCK TREE
# One tree from the clk pin through the lane and table clock gates. Sinks are clustered by 20 so that leaf
# buffers stay small, and the tree buffers are LVT, as are the flops.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter 40
set_propagated_clock [all_clocks]
repair_clock_nets
detailed_placement

# Port budgets now count from the tree's mean arrival at the registers, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage 5_before_repair

# TIMING REPAIR
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
global_connect
detailed_placement
check_placement -verbose

# CHECKS
check_macros
check_supplies
check_constraints $reports/5_cts_check_setup.rpt

estimate_parasitics -placement
report_stage 5_cts
report_clock_skew > $reports/5_cts_skew.rpt
report_checks -path_delay max -scenes ss -group_path_count 20 -format end > $reports/5_cts_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -format end > $reports/5_cts_hold.rpt
write_db $results/5_cts.odb
