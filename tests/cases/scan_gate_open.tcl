# Copy of the top netlist in which the gate in front of scan_out[0] takes a constant 1 in place of scan_mode.
# The chain still shifts, but scan_out no longer depends on the mode, and the trace must refuse the gate.
lassign $argv source target
if {$target eq ""} { error "usage: scan_gate_open.tcl TOP_NETLIST TARGET" }
source [file join [file dirname [info script]] .. .. scripts netsim cells_netlist.tcl]

set modules [read_netlist $source]
set top [partition_parent $modules $source]
set drivers [net_drivers $top]
set instances [dict get $modules $top instances]

# Back from the port through buffers to the gate, then find the pin that scan_mode reaches through buffers.
lassign [through_buffers $top $drivers "scan_out\[0\]"] kind gate
if {$kind ne "instance" || ![string match AND2* [lindex [dict get $instances $gate] 0]]} {
  error "scan_out\[0\] is not driven by an AND2 gate"
}
foreach pin {A B} {
  set net [instance_pin $top $gate $pin]
  if {[through_buffers $top $drivers $net] eq {net scan_mode}} {
    write_text $target [reconnect_pin [read_text $source] $gate $pin $net 1'b1]
    puts "scan case: pin $pin of $gate tied high (was $net)"
    exit 0
  }
}
error "no input of $gate comes from scan_mode"
