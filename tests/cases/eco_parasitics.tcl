# ECO PARASITICS CASE
# An ECO round's order of parasitics and direct edits (flow/staysail_top/eco_parasitics.tcl), on the placed
# partition. A SPEF written from the placement estimate stands in for the round's extraction. The first
# register's clock pin (by name) gets a buffer, made in the database as the round makes its clock buffers
# (insert_clock_buffer), then the parasitics are read again unless ECO_CASE is skip_reread, and repair_design
# runs. The session prints ECO PARASITICS PASS when repair_design has run and the buffer's new net carries a wire
# estimate, and ECO PARASITICS FAIL with the reason otherwise.
set corners {ss tt ff}
source flow/common/open.tcl
read_db $::env(CASE_DB)
source flow/common/design_setup.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source flow/staysail_top/clock_balance.tcl
source flow/staysail_top/eco_parasitics.tcl

proc case_fail {reason} {
  puts "ECO PARASITICS FAIL: $reason"
  exit 1
}

estimate_parasitics -placement -spef_file $results/eco_case.spef
set spef $results/eco_case_ss.spef
if {![file exists $spef]} { case_fail "the estimate wrote no $spef" }
eco_read_parasitics $spef $corners

set clock_pins {}
foreach pin [all_registers -clock_pins] { lappend clock_pins [get_full_name $pin] }
set clock_pins [lsort $clock_pins]
if {[llength $clock_pins] == 0} { case_fail "no register clock pin" }
set iterm [sta::sta_to_db_pin [get_pins [lindex $clock_pins 0]]]
set ::clock_balance_count 0
lassign [[$iterm getInst] getLocation] x y
set buffer [insert_clock_buffer $iterm BUFx4_ASAP7_75t_L $x $y eco_case]
# The buffer stands one row above the register, so that its output net has a wire to estimate.
set row_height [[[$iterm getInst] getMaster] getHeight]
[[ord::get_db_block] findInst $buffer] setLocation $x [expr {$y + 2 * $row_height}]
set net [[[ord::get_db_block] findInst $buffer] findITerm Y]
set net_name [[$net getNet] getName]
puts "case: buffer $buffer on [lindex $clock_pins 0], new net $net_name"

if {$::env(ECO_CASE) eq "reread"} {
  eco_read_parasitics $spef $corners
} elseif {$::env(ECO_CASE) ne "skip_reread"} {
  case_fail "unknown ECO_CASE $::env(ECO_CASE)"
}
if {[catch {repair_design -slew_margin 10 -cap_margin 10} message]} {
  case_fail "repair_design stopped: $message"
}
sta::with_output_to_variable report [list report_net -digits 4 $net_name]
if {![regexp {Wire capacitance: *([0-9.eE+-]+)} $report -> wire_cap] || $wire_cap <= 0} {
  puts $report
  case_fail "the new net $net_name carries no wire estimate"
}
puts "ECO PARASITICS PASS: repair_design ran after the direct edit; $net_name carries $wire_cap of wire capacitance"
