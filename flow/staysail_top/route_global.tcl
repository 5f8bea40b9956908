# Hold is repaired at TT as well. The drain request's input path met hold at SS and FF and missed it by 3.5 ps at
# TT (top-r21), because its delay cells and the register's clock chain scale differently between corners.
set corners {ss tt ff}
source flow/staysail_top/open.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/staysail_top/clamps.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# The partitions keep M1 to M6 to themselves, so the top's wires over them run on M7 and around them in the
# strips, the spine and the channels. The tree was built for M5 wires. On M2 and M3, with about twice
# the resistance, its long root nets took up to 250 ps more (top-r19), so clock nets start at M4. The
# router's resistance-aware assignment puts the other long nets on the upper layers as well.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

# The spine's vertical layers are its bottleneck: 561 nets cross its middle on about 770 tracks. M5 and M7,
# which no cell pin reaches, are not held back, and M3 by half as much. What overflow is left after 30 rounds
# goes on to the detailed router (top-r21 stopped at 281 gcell edges after 100 rounds).
set_global_routing_layer_adjustment M3 [expr {$::env(ROUTING_ADJUSTMENT) / 2}]
set_global_routing_layer_adjustment M5 0.0
set_global_routing_layer_adjustment M7 0.0
global_route -congestion_report_file $reports/6_congestion.rpt -verbose -resistance_aware \
  -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing
report_stage 6_1_before_repair

# CLOCK REBALANCING ON ROUTE ESTIMATES
# The tree was balanced on placement estimates. Routed, its root sinks spread from 618 to 710 ps (top-r21), so
# the chains are trimmed and lengthened again on the route estimate before timing repair. Each round is
# legalized and routed, because a chain buffer's own wire moves its sink by as much as the buffer.
source flow/staysail_top/clock_balance.tcl
report_root_sinks routed
set target ""
for {set round 1} {$round <= 3} {incr round} {
  global_route -start_incremental
  lassign [rebalance_root_sinks $::env(CLOCK_BALANCE_TOLERANCE_PS) $::env(CLOCK_BALANCE_BUFFER) $target] \
    target stage_delays
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  global_route -start_incremental
  set added [balance_root_sinks $target $::env(CLOCK_BALANCE_TOLERANCE_PS) 0.8 $stage_delays 25.0 \
    $::env(CLOCK_BALANCE_BUFFER) 1]
  global_connect
  join_fences
  legalize_with_clamps
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  puts "rebalance round $round: [dict size $added] sinks lengthened toward $target ps"
}
report_root_sinks rebalanced

write_db $results/6_1_balanced.odb
