source flow/staysail_top/open.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# GLOBAL PLACEMENT
# A first pass without the south pins lets them follow the band's logic, then the placement is redone.
global_placement -skip_io -density $::env(PLACE_DENSITY)
set south {}
foreach port [get_ports *] {
  if {![string match sp* [get_name $port]]} {
    lappend south [get_name $port]
  }
}
set_io_pin_constraint -pin_names $south -region bottom:*
place_pins -hor_layers $::env(PIN_LAYER) -ver_layers M5 -min_distance 0.4
global_placement -density $::env(PLACE_DENSITY) -timing_driven

# SCAN CHAINS
source flow/common/scan_stitch.tcl
global_connect

# CHECKS
check_macros
check_supplies
check_constraints $reports/4_1_check_setup.rpt

estimate_parasitics -placement
report_stage 4_1_global
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/4_1_setup.rpt
write_db $results/4_1_global.odb
