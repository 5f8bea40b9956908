# Copy of the top netlist in which one scan flop of the top's own chains is skipped.
# The first flop (by name) that shifts straight from another flop takes that flop's SI instead.
lassign $argv source target
if {$target eq ""} { error "usage: scan_skip_flop.tcl TOP_NETLIST TARGET" }
source [file join [file dirname [info script]] .. .. scripts netsim cells_netlist.tcl]

set modules [read_netlist $source]
set top [partition_parent $modules $source]
set drivers [net_drivers $top]
set instances [dict get $modules $top instances]

foreach flop [lsort -dictionary [dict keys $instances]] {
  if {![string match SDFH* [lindex [dict get $instances $flop] 0]]} { continue }
  set shift_net [instance_pin $top $flop SI]
  if {![dict exists $drivers $shift_net]} { continue }
  set previous [lindex [dict get $drivers $shift_net] 0]
  if {![string match SDFH* [lindex [dict get $instances $previous] 0]]} { continue }
  set bypass [instance_pin $top $previous SI]
  write_text $target [reconnect_pin [read_text $source] $flop SI $shift_net $bypass]
  puts "scan case: $flop shifts from the SI of $previous ($bypass), so $previous is skipped"
  exit 0
}
error "no scan flop of $top shifts straight from another flop"
