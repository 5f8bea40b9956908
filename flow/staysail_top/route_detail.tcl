source flow/staysail_top/open.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/common/fill.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# DETAILED ROUTE
# From the global-route database, whose guides end at MAX_ROUTING_LAYER. On top-r21 the router went from
# 24,770 violations to 236 in passes 0 to 16, five to ten minutes a pass on eight threads, and the rip-up pass 17
# raised them to 1,630, nearly all in the spine's south end. The route therefore ends after pass 16
# (-droute_end_iter names the last pass that runs); what is left stays in the database and in the report, and the
# sign-off run counts it.
source flow/staysail_top/routing.tcl
set detailed_route_passes 16
# The router writes its markers after every pass (6_route_drc.rpt-N), so that where each pass spends its time can be
# read after the run.
detailed_route -output_drc $reports/6_route_drc.rpt -verbose 1 -droute_end_iter $detailed_route_passes \
  -drc_report_iter_step 1
write_db $results/6_2_detail_route.odb
check_antennas -report_file $reports/6_antenna.rpt

# FILL
place_fill
check_supplies

check_placement -verbose
check_macros

# The stage's figures use placement estimates, since the routed top is extracted by sign-off. With no parasitics
# at all, top-r21 read +84.2 ps setup and -50.4 ps hold here.
estimate_parasitics -placement
report_stage 6_final
write_db $results/6_final.odb
write_def $results/6_final.def
