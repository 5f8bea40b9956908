# ECO PARASITICS CASE
# An ECO round's order of parasitics and direct edits (flow/staysail_top/eco_parasitics.tcl), on the placed
# partition. The placement estimate's SPEF, with every capacitance doubled (its *C_UNIT set to 2 FF), stands in
# for the round's extraction, so that a net timed from it differs from the estimate. The first register's clock
# pin (by name) gets a buffer, made in the database as the round makes its clock buffers (insert_clock_buffer),
# then the parasitics are read again unless ECO_CASE is skip_reread, and repair_design runs. The session prints
# ECO PARASITICS PASS when, after the read, the buffer's new net carries a wire estimate and the net that the
# register drives carries the stand-in extraction's wire (twice its estimate), and repair_design has run; it
# prints ECO PARASITICS FAIL with the reason otherwise.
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

proc wire_cap {net_name} {
  sta::with_output_to_variable report [list report_net -digits 4 $net_name]
  if {![regexp {Wire capacitance: *([0-9]+(\.[0-9]+)?)} $report -> cap]} {
    puts $report
    case_fail "no wire capacitance reported for $net_name"
  }
  return $cap
}

set clock_pins {}
foreach pin [all_registers -clock_pins] { lappend clock_pins [get_full_name $pin] }
set clock_pins [lsort $clock_pins]
if {[llength $clock_pins] == 0} { case_fail "no register clock pin" }
set iterm [sta::sta_to_db_pin [get_pins [lindex $clock_pins 0]]]
set output [[$iterm getInst] findITerm QN]
if {$output eq "NULL"} { set output [[$iterm getInst] findITerm Q] }
if {$output eq "NULL" || [$output getNet] eq "NULL"} { case_fail "the first register drives no net" }
set reference [[$output getNet] getName]

estimate_parasitics -placement -spef_file $results/eco_case.spef
set estimated_cap [wire_cap $reference]
if {$estimated_cap <= 0} { case_fail "the reference net $reference has no estimated wire" }
set stream [open $results/eco_case_ss.spef]
set text [read $stream]
close $stream
if {![regsub -line {^\*C_UNIT 1 FF$} $text {*C_UNIT 2 FF} text]} { case_fail "the estimate's SPEF has no *C_UNIT 1 FF line" }
set spef $results/eco_case_doubled.spef
set stream [open $spef w]
puts -nonewline $stream $text
close $stream
eco_read_parasitics $spef $corners

set ::clock_balance_count 0
lassign [[$iterm getInst] getLocation] x y
set buffer [insert_clock_buffer $iterm BUFx4_ASAP7_75t_L $x $y eco_case]
# The buffer stands two rows above the register, so that its output net has a wire to estimate.
set row_height [[[$iterm getInst] getMaster] getHeight]
[[ord::get_db_block] findInst $buffer] setLocation $x [expr {$y + 2 * $row_height}]
set net_name [[[[ord::get_db_block] findInst $buffer] findITerm Y] getNet]
set net_name [$net_name getName]
puts "case: buffer $buffer on [lindex $clock_pins 0], new net $net_name, reference net $reference"

# After the read, the new net carries a placement estimate and the reference net the stand-in extraction's wire.
# Both are read before repair_design, which may buffer either and estimate it anew.
if {$::env(ECO_CASE) eq "reread"} {
  eco_read_parasitics $spef $corners
  set new_cap [wire_cap $net_name]
  if {$new_cap <= 0} { case_fail "the new net $net_name carries no wire estimate" }
  set read_cap [wire_cap $reference]
  if {abs($read_cap - 2.0 * $estimated_cap) > 0.01 * $estimated_cap} {
    case_fail "the reference net $reference carries $read_cap of wire, not the stand-in extraction's\
 [expr {2.0 * $estimated_cap}] (twice its estimate, $estimated_cap)"
  }
} elseif {$::env(ECO_CASE) ne "skip_reread"} {
  case_fail "unknown ECO_CASE $::env(ECO_CASE)"
}
if {[catch {repair_design -slew_margin 10 -cap_margin 10} message]} {
  case_fail "repair_design stopped: $message"
}
puts "ECO PARASITICS PASS: repair_design ran after the direct edit; $net_name carried $new_cap of estimated wire\
 capacitance, and $reference the stand-in extraction's $read_cap (its estimate $estimated_cap)"
