# PIN WITHOUT ACCESS POINT IN AN ECO ROUTE
# An ECO's detailed route can stop with DRT-1231, a pin without access point, on a net that the round did not
# touch: a cell that the round placed beside that pin's cell leaves it no access that the net's old wire fits.
# The first version of top-r23's fifth round stopped so in its third pass, at the scan enable pin of a merge-stage
# register beside a new hold buffer. Sourced by a round's file of edits, this wraps the router: before the route
# every signal net of the cells in eco_route_clear_cells loses its wires. When the route stops on DRT-1231, the
# round stops with an error that names the pin's cell, to be added to that list. The router cannot run again in
# the same session: its second call reuses the first call's design, half routed, and top-r28's first round, which
# ran it so after its first call stopped in pass 0, read 20,057 markers after pass 0 (the full route's first pass
# read 23,336) where the call that stopped had read 6,981 at 60% of it.
proc eco_clear_cell_nets {inst} {
  set cleared {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      lappend cleared [$net getName]
    }
  }
  return $cleared
}

if {[info commands eco_detailed_route_once] eq ""} {
  rename detailed_route eco_detailed_route_once
}

proc detailed_route {args} {
  foreach name $::eco_route_clear_cells {
    set cleared [eco_clear_cell_nets [eco_find_inst $name]]
    puts "route: before the route, [llength $cleared] nets of $name lose their wires: $cleared"
  }
  utl::teeStringBegin
  set failed [catch {eco_detailed_route_once {*}$args} message options]
  set output [utl::teeStringEnd]
  if {!$failed} { return }
  if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin]} {
    set cell [string map {\\ {}} [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    error "ECO route: the route stopped at $pin without access point; name its cell $cell in eco_route_clear_cells\
 and run the round again"
  }
  return -options $options $message
}
