# Copy of the top netlist in which one scan flop of the top's own chains has its scan enable tied low.
# The chain is unbroken in structure, but that flop takes its functional input in shift.
lassign $argv source target
if {$target eq ""} { error "usage: scan_enable_low.tcl TOP_NETLIST TARGET" }
source [file join [file dirname [info script]] .. .. scripts netsim cells_netlist.tcl]

set modules [read_netlist $source]
set top [partition_parent $modules $source]
set drivers [net_drivers $top]
set instances [dict get $modules $top instances]

# The flop's D must come from logic rather than a tie cell, so that it differs from the shifted data.
foreach flop [lsort -dictionary [dict keys $instances]] {
  if {![string match SDFH* [lindex [dict get $instances $flop] 0]]} { continue }
  set data_net [instance_pin $top $flop D]
  if {![dict exists $drivers $data_net]} { continue }
  set source_cell [lindex [dict get $instances [lindex [dict get $drivers $data_net] 0]] 0]
  if {[string match TIE* $source_cell]} { continue }
  set enable_net [instance_pin $top $flop SE]
  write_text $target [reconnect_pin [read_text $source] $flop SE $enable_net 1'b0]
  puts "scan case: SE of $flop tied low (was $enable_net)"
  exit 0
}
error "no scan flop of $top has a driven D"
