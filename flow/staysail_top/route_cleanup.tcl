source flow/staysail_top/open.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/common/fill.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ROUTE CLEAN-UP
# An ECO round's route ends after a fixed number of passes. Where it leaves markers, the router runs again on
# the round's database with the guides that the round stored. The fill comes out first and goes back after.
# The nets that the round's report names at its markers lose their wires, so that the first passes route them
# again around the others; rerouting on the old wires alone went from 58 markers to 11 in six passes and stalled.
source flow/staysail_top/routing.tcl
remove_fillers
set block [ord::get_db_block]
set marker_nets [dict create]
set report [open $::env(MARKER_REPORT)]
foreach line [split [read $report] \n] {
  foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
    dict set marker_nets [string map {\\ {}} $name] 1
  }
}
close $report
if {[dict size $marker_nets] == 0} { error "no net named in $::env(MARKER_REPORT)" }
set destroyed 0
foreach net [$block getNets] {
  if {![dict exists $marker_nets [string map {\\ {}} [$net getName]]]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "route clean-up: [dict size $marker_nets] nets at the markers, $destroyed wires destroyed"
if {$destroyed == 0} { error "no wire of the marker nets found" }
detailed_route -output_drc $reports/$::env(STAGE)_drc.rpt -verbose 1 -droute_end_iter $::env(CLEANUP_PASSES)
check_antennas -report_file $reports/$::env(STAGE)_antenna.rpt

# FILL
place_fill
check_supplies
check_placement -verbose
check_macros
estimate_parasitics -placement
report_stage $::env(STAGE)
write_db $results/$::env(STAGE).odb
write_def $results/$::env(STAGE).def
