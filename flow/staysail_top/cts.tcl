source flow/staysail_top/open.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# CLOCK TREE
# One tree from the clk pin at the south edge through the partition and unit clock gates, which sit near the
# root, to the top's flops and the eight partition clock pins. The tree balances each partition pin by the
# insertion delay of its view, so the views must come from the partition's clock-tree database.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter 40 \
  -dont_use_dummy_load
set_propagated_clock [all_clocks]
repair_clock_nets
join_filter_fence
write_db $results/5_1_tree.odb

# The spine's foot is full once the tree is in, and the filter fence under it is closed to other cells, so
# legalization may search past the fence to either side.
detailed_placement -max_displacement {2000 200}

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

join_filter_fence
detailed_placement -max_displacement {2000 200}
check_placement -verbose

# CHECKS
check_macros
check_supplies
check_constraints $reports/5_cts_check_setup.rpt

estimate_parasitics -placement
report_stage 5_cts
report_clock_skew > $reports/5_cts_skew.rpt
report_clock_latency > $reports/5_cts_latency.rpt
report_checks -path_delay max -scenes ss -group_path_count 20 -format end > $reports/5_cts_setup.rpt
report_checks -path_delay max -scenes ss -fields {fanout cap slew} -digits 1 >> $reports/5_cts_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -format end > $reports/5_cts_hold.rpt
write_db $results/5_cts.odb
