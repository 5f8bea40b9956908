source flow/staysail_top/open.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# DETAILED ROUTE
# Bounded passes from the global route, for a development database while the full route runs. The rules that
# are still broken stay in the report.
detailed_route -output_drc $reports/6_route_drc.rpt -verbose 1 -droute_end_iter $::env(DETAIL_ITERATIONS)
check_antennas -report_file $reports/6_antenna.rpt

# FILL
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
