# Reads the flat design for one corner and mode: both netlists, every partition copy's parasitics under its instance
# path, and the constraints. Sourced by flat_timing.tcl and boundary_paths.tcl, with the environment that
# flat_timing.tcl names.
set started [clock seconds]
set faults {}
proc fail {text} { lappend ::faults $text }
proc elapsed {step} { puts "  ($step done at [expr {[clock seconds] - $::started}] s)" }
proc ps {seconds} { format %.1f [sta::time_sta_ui $seconds] }

# INPUTS
set corner $::env(CORNER)
set mode $::env(MODE)
set checks $::env(CHECKS)
set partitions {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7}
set libraries [lsort [glob -nocomplain $::env(LIB_DIR)/asap7sc7p5t_*_${corner}_nldm_*.lib]]
set files [list $::env(TOP_NETLIST) $::env(PART_NETLIST) $::env(PART_SPEF) $::env(MACRO_LIB) $::env(SDC)]
if {$::env(TOP_SPEF) ne ""} { lappend files $::env(TOP_SPEF) }
if {[info exists ::env(SDC_OVERLAY)] && $::env(SDC_OVERLAY) ne ""} { lappend files $::env(SDC_OVERLAY) }
if {[llength $libraries] != 15} { fail "found [llength $libraries] cell libraries for $corner in $::env(LIB_DIR), not 15" }
foreach file $files {
  if {![file isfile $file] || [file size $file] == 0} { fail "missing file $file" }
}
puts "flat timing: corner $corner, mode $mode, checks $checks"
if {[info exists ::env(INPUT_NOTE)] && $::env(INPUT_NOTE) ne ""} { puts "inputs: $::env(INPUT_NOTE)" }
foreach file $files { puts "  read $file" }
if {[llength $faults]} {
  puts "FLAT TIMING FAIL: [join $faults {; }]"
  exit 1
}

# DESIGN
suppress_msg 1212
foreach library $libraries { read_liberty $library }
read_liberty $::env(MACRO_LIB)
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design staysail_top
foreach partition $partitions {
  if {[get_cells -quiet $partition] eq "" || ![get_property [get_cells $partition] is_hierarchical]} {
    fail "$partition is not a hierarchical instance of the partition netlist"
  }
}

elapsed "design read"

# PARASITICS
# The top's file first, then the partition's once for each copy under its instance path.
if {$::env(TOP_SPEF) ne ""} { read_spef $::env(TOP_SPEF) }
foreach partition $partitions { read_spef -path $partition $::env(PART_SPEF) }

elapsed "parasitics read"

# CONSTRAINTS
# The register file has only a typical view, so it carries twice the derate of the cells at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
# The top's port budgets count from the register nearest the mean clock arrival of the top's own registers, as
# its sign-off run picks it with each partition as a macro. Read with both netlists, the SDC would take that mean
# over the partitions' registers too and pick one of theirs, which moves every port path by the difference of the
# two means (top-r26's 8_eco: u_part5/u_queue/entry_data[126] at FF, where sign-off took
# u_drain_engine/pass_parts[1]). With SDC_UNITS=ns, SDC is the sign-off run's own constraints for this mode and
# corner (its timing/MODE/CORNER/effective.sdc, written in ns), which keep sign-off's reference register.
if {[info exists ::env(SDC_UNITS)] && $::env(SDC_UNITS) eq "ns"} {
  set_cmd_units -time ns -capacitance fF -resistance kohm
  source $::env(SDC)
  set_cmd_units -time ps -capacitance fF -resistance kohm
  set channel [open $::env(SDC)]
  set references [lsort -unique [lmap {- pin} [regexp -all -inline {reference_pin \[get_pins \{([^\}]+)\}} \
    [read $channel]] { set pin }]]
  close $channel
  puts "port budgets: the sign-off run's constraints, [llength $references] reference register(s): [join $references {, }]"
  if {![llength $references]} { fail "$::env(SDC) names no reference register for the port budgets" }
} else {
  source $::env(SDC)
}
if {[info exists ::env(SDC_OVERLAY)] && $::env(SDC_OVERLAY) ne ""} { source $::env(SDC_OVERLAY) }
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} { set_propagated_clock $clock }
}


elapsed "constraints read"
