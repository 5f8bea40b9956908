source flow/common/open.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl

read_db $results/4_1_global.odb
source flow/common/design_setup.tcl
read_sdc $::env(SDC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement
report_stage 4_2_before_repair

# PORT BUFFERS
# Every switching port gets its own buffer next to the pin.
buffer_ports -inputs -outputs

# ELECTRICAL REPAIR
repair_design

# TIMING REPAIR
# Setup at the slow corner with some margin for the tree and routing. LVT cells may become SLVT here.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
global_connect

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS
check_macros
check_supplies
check_constraints $reports/4_place_check_setup.rpt

estimate_parasitics -placement
report_stage 4_place
report_checks -path_delay max -scenes ss -group_path_count 20 -format end > $reports/4_place_setup.rpt
report_checks -path_delay max -scenes ss -fields {fanout cap slew} -digits 1 >> $reports/4_place_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -format end > $reports/4_place_hold.rpt
write_db $results/4_place.odb
