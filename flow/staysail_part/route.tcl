source flow/common/open.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl

read_db $results/5_cts.odb
source flow/common/design_setup.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# Signals and clocks stay at M6 and below, so the top keeps M7 for its own wires over the partition.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -congestion_report_file $reports/6_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 6_1_before_repair

# TIMING REPAIR ON ROUTE ESTIMATES
# Routed wires are longer than the placement estimates, so setup and hold are repaired again and the changed nets
# are routed incrementally.
global_route -start_incremental
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 5
global_connect
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage 6_1_global_route
write_db $results/6_1_global_route.odb

# DETAILED ROUTE
detailed_route -output_drc $reports/6_route_drc.rpt -verbose 1
write_db $results/6_2_detail_route.odb

# FILL
# Each Vt flavour in use needs fill of its own implant.
set fill_cells {}
foreach tag $::env(VT_TAGS) {
  foreach cell $::env(FILL_CELLS) {
    lappend fill_cells [regsub {_L$} $cell _$tag]
  }
}
filler_placement $fill_cells
global_connect
check_supplies

check_placement -verbose
check_macros
report_stage 6_final
write_db $results/6_final.odb
write_def $results/6_final.def
