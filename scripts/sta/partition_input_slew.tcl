# Usage: env LIB_DIR=.. MACRO_LIB=.. PARTITION_LIB=.. TOP_NETLIST=.. TOP_SPEF=.. SDC=.. LIMIT_PS=320
#   sta -no_init -exit scripts/sta/partition_input_slew.tcl
# Slew at every input pin of every partition copy, at SS in func, on the top's sign-off netlist and parasitics.
# The partition's Liberty model carries no slew limit on its inputs and the top's SDC sets none, so neither the
# top's flow nor sign-off's electrical check reads these pins; the first cell inside the partition allows the
# library's 320 ps, which LIMIT_PS names.
set faults {}
set libraries [lsort [glob -nocomplain $::env(LIB_DIR)/asap7sc7p5t_*_SS_nldm_*.lib]]
if {[llength $libraries] != 15} { lappend faults "found [llength $libraries] cell libraries for SS, not 15" }
foreach name {MACRO_LIB PARTITION_LIB TOP_NETLIST TOP_SPEF SDC} {
  if {![file isfile $::env($name)] || [file size $::env($name)] == 0} { lappend faults "missing file $::env($name)" }
}
if {[llength $faults]} {
  puts "PARTITION SLEW FAIL: [join $faults {; }]"
  exit 1
}
suppress_msg 1212
foreach library $libraries { read_liberty $library }
read_liberty $::env(MACRO_LIB)
read_liberty $::env(PARTITION_LIB)
read_verilog $::env(TOP_NETLIST)
link_design staysail_top
read_spef $::env(TOP_SPEF)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $::env(SDC)
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} { set_propagated_clock $clock }
}
set limit $::env(LIMIT_PS)
set pins 0
set over {}
foreach partition [get_cells u_part*] {
  foreach pin [get_pins -of_objects $partition -filter "direction==input"] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew eq "INF"} {
      lappend faults "no slew at [get_full_name $pin]"
      continue
    }
    incr pins
    if {$slew > $limit} { lappend over [list $slew [get_full_name $pin]] }
  }
}
if {$pins == 0} { lappend faults "no partition input pin found" }
set over [lsort -real -decreasing -index 0 $over]
puts "partition input pins at SS: $pins, over $limit ps: [llength $over]"
foreach entry [lrange $over 0 19] { puts [format "  %8.1f ps  %s" {*}$entry] }
if {[llength $faults]} {
  puts "PARTITION SLEW FAIL: [join [lrange $faults 0 4] {; }]"
  exit 1
}
if {[llength $over]} {
  puts [format "PARTITION SLEW FAIL: %d of %d partition inputs over %s ps at SS, worst %.1f ps at %s" \
    [llength $over] $pins $limit {*}[lindex $over 0]]
  exit 1
}
puts "PARTITION SLEW PASS: $pins partition inputs within $limit ps at SS"
