source flow/common/open.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl

read_db $results/3_pdn.odb
source flow/common/design_setup.tcl
read_sdc $::env(SDC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# GLOBAL PLACEMENT
global_placement -density $::env(PLACE_DENSITY) -timing_driven

# SCAN CHAINS
source flow/common/scan_stitch.tcl

# Timing-driven placement adds buffers, which take their supplies here.
global_connect

# CHECKS
check_macros
check_supplies
check_constraints $reports/4_1_check_setup.rpt

estimate_parasitics -placement
report_stage 4_1_global
write_db $results/4_1_global.odb
