# ROUTING LAYERS AND GLOBAL-ROUTE CAPACITY
# Every stage that routes, globally or in detail, sources this file, so that the repair session's incremental
# route and the timing ECO's work on the capacity that global route had.
#
# The partitions keep M1 to M6 to themselves, so the top's wires over them run on M7 and around them in the
# strips, the spine and the channels. The tree was built for M5 wires. On M2 and M3, with about twice
# the resistance, its long root nets took up to 250 ps more (top-r19), so clock nets start at M4. The
# router's resistance-aware assignment puts the other long nets on the upper layers as well.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

# The spine's vertical layers are its bottleneck: 561 nets cross its middle on about 770 tracks. M5 and M7,
# which no cell pin reaches, are not held back, and M3 by half as much.
set_global_routing_layer_adjustment M3 [expr {$::env(ROUTING_ADJUSTMENT) / 2}]
set_global_routing_layer_adjustment M5 0.0
set_global_routing_layer_adjustment M7 0.0
