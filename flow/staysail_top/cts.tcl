source flow/staysail_top/open.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# PARTITION GATES
# Each partition gate drives one partition clock pin across the channel, and ICGx1 gave it a 124 ps slew there.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match {gen_part_gate*u_icg} [$inst getName]]} {
    replace_cell [get_cells [$inst getName]] ICGx3_ASAP7_75t_L
  }
}

# CLOCK TREE
# One tree from the clk pin at the south edge through the partition and unit clock gates, which sit near the
# root, to the top's flops and the eight partition clock pins. The tree balances each partition pin by the
# insertion delay of its view, so the views must come from the partition's clock-tree database.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter 40 \
  -dont_use_dummy_load
set_propagated_clock [all_clocks]
repair_clock_nets
join_fences
write_db $results/5_1_tree.odb

# The spine's foot is full once the tree is in, and the filter fence under it is closed to other cells, so
# legalization may search past the fence to either side.
detailed_placement -max_displacement {2000 200}

# ROOT SINK BALANCING
# Stage delays differ with the wire to each pin, so the first round takes only part of each sink's shortfall at
# an assumed delay, and later rounds use the delay measured at that sink. The rounds run on unlegalized chains,
# and one more round follows legalization.
source flow/staysail_top/clock_balance.tcl
estimate_parasitics -placement
set before [report_root_sinks tree]
set target [lindex [lsort -real -index 1 $before] end 1]
set tolerance $::env(CLOCK_BALANCE_TOLERANCE_PS)
set stage_delays {}
set share 0.6
for {set round 1} {$round <= 8} {incr round} {
  if {$round == 6} {
    join_fences
    detailed_placement -max_displacement {2000 200}
    estimate_parasitics -placement
  }
  set old [root_sink_arrivals]
  set added [balance_root_sinks $target $tolerance $share $stage_delays 25.0 $::env(CLOCK_BALANCE_BUFFER)]
  estimate_parasitics -placement
  set new [root_sink_arrivals]
  dict for {name buffers} $added {
    set measured [expr {([dict get $new $name] - [dict get $old $name]) / [llength $buffers]}]
    dict set stage_delays $name [expr {max($::env(CLOCK_BALANCE_MIN_STAGE_PS), $measured)}]
  }
  set trimmed [trim_root_sinks $target $tolerance $added $stage_delays]
  estimate_parasitics -placement
  puts "balance round $round: [dict size $added] sinks lengthened, $trimmed buffers trimmed, toward $target ps"
  set share 0.8
}
join_fences
detailed_placement -max_displacement {2000 200}
estimate_parasitics -placement
report_root_sinks balanced
write_db $results/5_2_balanced.odb
