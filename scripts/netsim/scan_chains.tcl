# Scan chains of the top and partition netlists, traced from every scan_out back to its scan_in.
# Writes the chain lengths and polarities for the shift testbench, and fails on a chain that breaks, crosses a
# domain or leaves a scan flop out.
lassign $argv top_netlist part_netlist report header
if {$header eq ""} { error "usage: scan_chains.tcl TOP_NETLIST PART_NETLIST REPORT HEADER" }

set chains 36
set chains_per_level 4
set part_module staysail_part

source [file join [file dirname [info script]] cells_netlist.tcl]

# NETLISTS
# The partition netlist supplies staysail_part, which the top netlist holds as a black box.
set top [read_netlist $top_netlist]
set part [read_netlist $part_netlist]
if {![dict exists $part $part_module]} { error "$part_netlist has no module $part_module" }
set modules [dict create]
dict for {name body} $top {
  if {$name ne $part_module} { dict set modules $name $body }
}
dict set modules $part_module [dict get $part $part_module]
set top_module ""
dict for {name body} $modules {
  dict for {instance entry} [dict get $body instances] {
    if {[lindex $entry 0] eq $part_module} { set top_module $name }
  }
}
if {$top_module eq ""} { error "$top_netlist instantiates no $part_module" }

# SCAN FLOPS
set scan_flops [dict create]
foreach module [list $top_module $part_module] {
  set driver_map($module) [net_drivers $module]
  set count 0
  dict for {instance entry} [dict get $modules $module instances] {
    if {[string match SDFH* [lindex $entry 0]]} { incr count }
  }
  dict set scan_flops $module $count
}

# TRACE
# Walk from scan_out back through buffers, inverters, clamps and the partition boundary to scan_in. Each SDFH
# inverts (only QN), and so does each inverter on the way.
set failures {}
set on_chain [dict create]
set part_instances {}
dict for {instance entry} [dict get $modules $top_module instances] {
  if {[lindex $entry 0] eq $part_module} { lappend part_instances $instance }
}
set part_instances [lsort -dictionary $part_instances]

# The data pin of an AND2 whose other input comes from the scan_mode port through buffers, or nothing.
proc scan_gate_data_pin {module instance} {
  global modules driver_map
  if {![dict exists $modules $module ports scan_mode]
      || [lindex [dict get $modules $module ports scan_mode] 0] ne "input"} { return "" }
  foreach {pin other} {A B B A} {
    set source [through_buffers $module $driver_map($module) [instance_pin $module $instance $pin]]
    if {$source eq {net scan_mode}} { return $other }
  }
  return ""
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set module $top_module
  set path ""
  set net "scan_out\[$chain\]"
  set inverts 0
  set flops {}
  set levels {}
  set seen [dict create]
  set status ok
  while 1 {
    if {[dict exists $seen "$path/$net"]} { set status "loops at net $net"; break }
    dict set seen "$path/$net" 1
    if {[dict exists $modules $module ports $net] && [lindex [dict get $modules $module ports $net] 0] eq "input"} {
      if {$module eq $top_module} {
        if {$net ne "scan_in\[$chain\]"} { set status "ends at input $net, not at scan_in\[$chain\]" }
        break
      }
      if {![regexp {^scan_in\[(\d+)\]$} $net -> bit]} { set status "leaves $path at its input $net"; break }
      set net [instance_bit $top_module $path scan_in $bit]
      set module $top_module
      set path ""
      continue
    }
    if {![dict exists $driver_map($module) $net]} { set status "net $path/$net has no driver"; break }
    lassign [dict get $driver_map($module) $net] instance pin
    set cell [lindex [dict get $modules $module instances $instance] 0]
    set where [expr {$path eq "" ? $instance : "$path/$instance"}]
    if {[string match SDFH* $cell]} {
      lappend flops $where
      set level [expr {$path eq "" ? "top" : $path}]
      if {$level ni $levels} { lappend levels $level }
      dict set on_chain $where $chain
      set inverts [expr {!$inverts}]
      set net [instance_pin $module $instance SI]
    } elseif {[regexp {^(BUF|HB)} $cell]} {
      set net [instance_pin $module $instance A]
    } elseif {[string match INV* $cell]} {
      set inverts [expr {!$inverts}]
      set net [instance_pin $module $instance A]
    } elseif {[string match AND2* $cell] && [string match *u_clamp_* $instance]} {
      set net [instance_pin $module $instance A]
    } elseif {[string match AND2* $cell] && $module eq $top_module
              && [set data_pin [scan_gate_data_pin $module $instance]] ne ""} {
      # The gate that shows the chain at scan_out only in scan mode
      set net [instance_pin $module $instance $data_pin]
    } elseif {$cell eq $part_module && [regexp {^scan_out\[(\d+)\]$} $pin -> bit]} {
      set module $part_module
      set path $instance
      set net "scan_out\[$bit\]"
    } else {
      set status "passes through $cell $where (pin $pin)"
      break
    }
  }

  # Chains 0 to 3 belong to the top, chain 4p+4+k to partition p, and no chain holds flops of two domains.
  if {$chain < $chains_per_level} {
    set owner top
  } else {
    set owner [lindex $part_instances [expr {($chain - $chains_per_level) / $chains_per_level}]]
  }
  if {$status eq "ok" && $levels ne $owner} {
    set status "holds flops of [join $levels {, }], expected $owner only"
  }
  if {$status ne "ok"} {
    lappend failures "chain $chain: $status"
  }
  set length($chain) [llength $flops]
  set polarity($chain) $inverts
  set first($chain) [lindex $flops end]
  set last($chain) [lindex $flops 0]
}

# COUNT
# Every scan flop of the netlists must sit on exactly one chain. A flop left out is named with the chain that
# its own SI leads back to, where there is one.
set total_flops [expr {[dict get $scan_flops $top_module] + [llength $part_instances] * [dict get $scan_flops $part_module]}]
set total_length 0
for {set chain 0} {$chain < $chains} {incr chain} { incr total_length $length($chain) }
if {$total_length != $total_flops} {
  lappend failures "lengths add up to $total_length, the netlists hold $total_flops scan flops"
}
set orphans 0
foreach {module prefixes} [list $top_module {{}} $part_module $part_instances] {
  dict for {instance entry} [dict get $modules $module instances] {
    if {![string match SDFH* [lindex $entry 0]]} { continue }
    foreach path $prefixes {
      set where [expr {$path eq "" ? $instance : "$path/$instance"}]
      if {[dict exists $on_chain $where]} { continue }
      incr orphans
      if {$orphans > 10} { continue }
      set net [instance_pin $module $instance SI]
      set failure "scan flop $where is on no chain"
      for {set step 0} {$step < 50 && [dict exists $driver_map($module) $net]} {incr step} {
        lassign [dict get $driver_map($module) $net] source -
        set source_path [expr {$path eq "" ? $source : "$path/$source"}]
        if {[dict exists $on_chain $source_path]} {
          set failure "chain [dict get $on_chain $source_path]: scan flop $where shifts from $source_path\
            of this chain but is not on it"
          break
        }
        set source_cell [lindex [dict get $modules $module instances $source] 0]
        if {![regexp {^(BUF|HB|INV)} $source_cell]} { break }
        set net [instance_pin $module $source A]
      }
      lappend failures $failure
    }
  }
}
if {$orphans > 10} { lappend failures "[expr {$orphans - 10}] more scan flops are on no chain" }

# RESULTS
set channel [open $report w]
puts $channel "netlists: $top_netlist $part_netlist"
puts $channel "scan flops: $total_flops ([dict get $scan_flops $top_module] in the top,\
  [dict get $scan_flops $part_module] in each of [llength $part_instances] partitions)"
for {set chain 0} {$chain < $chains} {incr chain} {
  puts $channel [format "chain %2d: length %4d, %s, scan_in to %s, %s to scan_out" $chain $length($chain) \
    [expr {$polarity($chain) ? "inverting" : "non-inverting"}] $first($chain) $last($chain)]
}
puts $channel "lengths add up to $total_length"
foreach failure $failures { puts $channel "FAIL $failure" }
close $channel

set lengths {}
set polarities {}
for {set chain [expr {$chains - 1}]} {$chain >= 0} {incr chain -1} {
  lappend lengths "16'd$length($chain)"
  append polarities $polarity($chain)
}
set channel [open $header w]
puts $channel "localparam int CHAINS = $chains;"
puts $channel "localparam int SCAN_FLOPS = $total_flops;"
puts $channel "localparam logic \[CHAINS*16-1:0\] CHAIN_LENGTHS = \{[join $lengths {, }]\};"
puts $channel "localparam logic \[CHAINS-1:0\] CHAIN_INVERTS = $chains'b$polarities;"
close $channel

set channel [open $report]
puts -nonewline [read $channel]
close $channel
if {[llength $failures] > 0} { exit 1 }
