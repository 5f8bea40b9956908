# PARASITICS OF AN ECO ROUND
# A round times each net of the routed database from the extraction that eco_extract.tcl wrote, and each net that
# the round makes from placement. The placement estimate of the whole design comes first, so that the resizer's
# commands estimate from placement each net that they make or change. read_spef then replaces the parasitics of
# every net, and leaves a net that the extraction does not hold without any, so each net made since the first
# call is estimated from placement again after it.
#
# Once the estimate has run, OpenROAD's estimator records every net that the database changes, and the next
# resizer command (repair_design, repair_timing) stops with EST-0104 while a change made outside the resizer is
# recorded. After its first command has ended, the estimator records no further change made outside it. Every
# edit made in the database directly before the round's first repair (fillers removed, a round's listed edits,
# clock-pin slew and port-register buffers) is therefore followed by this procedure before that repair.
# `make eco-parasitics-case` runs both orders on the placed partition: a direct edit followed by this procedure
# must let repair_design run and leave the edit's new net with a wire, and the same edit without it must stop
# repair_design with EST-0104.
proc eco_read_parasitics {spef corners} {
  if {![file exists $spef]} { error "ECO: no extraction $spef" }
  set block [ord::get_db_block]
  if {![info exists ::eco_extracted_nets]} {
    set ::eco_extracted_nets [dict create]
    foreach net [$block getNets] {
      dict set ::eco_extracted_nets [$net getName] 1
    }
  }
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  set estimated 0
  foreach net [$block getNets] {
    if {[dict exists $::eco_extracted_nets [$net getName]] || [$net isSpecial]
        || [$net getSigType] in {POWER GROUND}} continue
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL" || $sta_net eq ""} { error "ECO: the timer has no net [$net getName]" }
    est::estimate_parasitic_net $sta_net
    incr estimated
  }
  puts "ECO parasitics: $spef read at [llength $corners] corners; $estimated nets made since the first read\
 estimated from placement"
}
