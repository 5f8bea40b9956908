# EDITS OF THE SECOND ECO ROUND (8_eco, from 7_eco)
# None. The first round's repairs timed the nets that it made without their wires, since its extraction
# predates them. This round repairs on an extraction of the first round's routed database, which holds them. It
# names this file, rather than none, so that it reads the SDC again after its parasitics, as sign-off picks the
# port budgets' reference register from its own parasitics.
set eco_chain_taps {}
set eco_clock_skew {}
set eco_clock_stage_ps 20
# Hold repair gets eight calls, as in the first round (flow/staysail_top/eco_round1.tcl).
set eco_hold_calls 8
# The route stops with the cell to name where it meets a pin without access point (eco_route_retry.tcl).
set eco_route_clear_cells {}
source flow/staysail_top/eco_route_retry.tcl

# MARKERS OF THE FIRST ROUND
# Top-r26's first round left two spacing markers on M3 between a sample-merge net and the VDD via stack of the
# spine's strap at x 102.9 um. A round's route works on the markers near the wires that it makes, and this round
# may touch no net there. Before the route, each signal net that the first round's marker report names loses its
# wires as well, so that the route makes it anew from its guides.
proc eco_marker_nets {report} {
  if {![file exists $report]} { error "ECO: no marker report $report" }
  set names {}
  set stream [open $report]
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*srcs:} $line]} {
      foreach {- name} [regexp -all -inline {net:(\S+)} $line] { dict set names $name 1 }
    }
  }
  close $stream
  set nets {}
  foreach name [dict keys $names] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "ECO: the marker report names $name, which is no net of this database" }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    lappend nets $net
  }
  return $nets
}

rename detailed_route eco_detailed_route_with_retry
proc detailed_route {args} {
  set cleared {}
  foreach net [eco_marker_nets $::env(ECO_INPUT_DRC)] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend cleared [$net getName]
    }
  }
  puts "marker nets: [llength $cleared] nets named by $::env(ECO_INPUT_DRC) lose their wires: $cleared"
  # The route writes its markers after every pass, so that a pass that runs long names the nets it works on.
  eco_detailed_route_with_retry {*}$args -drc_report_iter_step 1
}
